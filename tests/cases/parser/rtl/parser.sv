module parser
  import parser_pkg::*;
#(
  parameter int  WORD_BYTES = 8,
  parameter int  IN_DEPTH   = 8,
  parameter int  DESC_DEPTH = 4,
  parameter bit  IPV6         = 1'b1,
  parameter int  OPTION_WORDS = 10,
  localparam int WORD_BITS    = 8 * WORD_BYTES,
  localparam int EMPTY_BITS   = $clog2(WORD_BYTES),
  localparam int IP_BITS      = IPV6 ? 128 : 32
) (
  input  logic                   clk_line,
  input  logic                   clk_core,
  input  logic                   rst_line_n,
  input  logic                   rst_core_n,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [WORD_BITS-1:0]   in_data,
  input  logic                   in_last,
  input  logic [EMPTY_BITS-1:0]  in_empty,

  output logic                   desc_valid,
  input  logic                   desc_ready,
  output logic [LENGTH_BITS-1:0] desc_length,
  output logic [47:0]            desc_mac_destination,
  output logic [47:0]            desc_mac_source,
  output logic [1:0]             desc_vlans,
  output logic [15:0]            desc_outer_tag,
  output logic [15:0]            desc_inner_tag,
  output logic [15:0]            desc_ethertype,
  output logic [1:0]             desc_l3,
  output logic [1:0]             desc_l4,
  output logic [7:0]             desc_protocol,
  output logic [IP_BITS-1:0]     desc_ip_source,
  output logic [IP_BITS-1:0]     desc_ip_destination,
  output logic [15:0]            desc_source_port,
  output logic [15:0]            desc_destination_port,
  output logic [7:0]             desc_tcp_flags,
  output logic [6:0]             desc_l4_offset,
  output logic                   desc_length_error,
  output logic                   desc_checksum_error,

  input  logic                   scan_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [3:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]             scan_out
);

  localparam int IN_WIDTH   = WORD_BITS + 1 + EMPTY_BITS;
  localparam int DESC_BITS  = DESC_FIXED_BITS + 2 * IP_BITS;
  localparam int DESC_SPACE = $clog2(DESC_DEPTH) + 1;
  // the longest L3 header read, with the L4 fields after it, and the frame
  // bytes kept up to the end of that window behind two VLAN tags
  localparam int L3_HEADER    = (IPV6 && OPTION_WORDS < 5) ? 40 : 20 + 4 * OPTION_WORDS;
  localparam int L3_WINDOW    = L3_HEADER + L4_WINDOW;
  localparam int HEADER_BYTES = (22 + L3_WINDOW + WORD_BYTES - 1) / WORD_BYTES * WORD_BYTES;

  // scan is stitched after placement
  assign scan_out = '0;

  logic line_clock;
  logic core_clock;

  clock_mux u_clock_mux_line (
    .clk      (clk_line),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (line_clock)
  );

  clock_mux u_clock_mux_core (
    .clk      (clk_core),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (core_clock)
  );

  logic line_reset;
  logic core_reset;

  reset_sync u_reset_line (
    .clk    (line_clock),
    .reset_n(rst_line_n),
    .reset  (line_reset)
  );

  reset_sync u_reset_core (
    .clk    (core_clock),
    .reset_n(rst_core_n),
    .reset  (core_reset)
  );

  // line side in
  logic                  in_write;
  logic                  in_fifo_ready;
  logic                  in_fifo_active;
  logic                  word_active;
  logic                  word_valid;
  logic                  word_pop;
  logic [IN_WIDTH-1:0]   word;

  pktbuf_ingress u_ingress (
    .clk        (line_clock),
    .reset      (line_reset),
    .in_valid   (in_valid),
    .in_last    (in_last),
    .in_ready   (in_ready),
    .fifo_active(in_fifo_active),
    .fifo_ready (in_fifo_ready),
    .fifo_write (in_write)
  );

  cdc_fifo #(
    .WIDTH(IN_WIDTH),
    .DEPTH(IN_DEPTH)
  ) u_in_fifo (
    .clk_write   (line_clock),
    .write_reset (line_reset),
    .write_valid (in_write),
    .write_data  ({in_last, in_empty, in_data}),
    .write_ready (in_fifo_ready),
    .write_active(in_fifo_active),
    /* verilator lint_off PINCONNECTEMPTY */
    .write_space (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk_read    (core_clock),
    .read_reset  (core_reset),
    .read_pop    (word_pop),
    .read_valid  (word_valid),
    .read_active (word_active),
    .read_data   (word)
  );

  // core: frame buffer and parser pipeline
  logic                   frame_valid;
  logic                   frame_take;
  logic [7:0]             header [HEADER_BYTES];
  logic [LENGTH_BITS-1:0] frame_length;
  logic                   frame_oversize;

  parser_capture #(
    .WORD_BYTES  (WORD_BYTES),
    .HEADER_BYTES(HEADER_BYTES)
  ) u_capture (
    .clk           (core_clock),
    .reset         (core_reset),
    .fifo_active   (word_active),
    .fifo_valid    (word_valid),
    .fifo_data     (word[WORD_BITS-1:0]),
    .fifo_last     (word[IN_WIDTH-1]),
    .fifo_empty    (word[WORD_BITS +: EMPTY_BITS]),
    .fifo_pop      (word_pop),
    .frame_valid   (frame_valid),
    .frame_take    (frame_take),
    .header        (header),
    .frame_length  (frame_length),
    .frame_oversize(frame_oversize)
  );

  logic                   l2_valid;
  logic [LENGTH_BITS-1:0] l2_length;
  logic                   l2_oversize;
  logic [47:0]            l2_destination;
  logic [47:0]            l2_source;
  logic [1:0]             l2_vlans;
  logic [15:0]            l2_outer_tag;
  logic [15:0]            l2_inner_tag;
  logic [15:0]            l2_ethertype;
  logic [7:0]             l2_window [L3_WINDOW];

  parser_l2 #(
    .HEADER_BYTES(HEADER_BYTES),
    .L3_WINDOW   (L3_WINDOW)
  ) u_l2 (
    .clk           (core_clock),
    .reset         (core_reset),
    .frame_take    (frame_take),
    .header        (header),
    .frame_length  (frame_length),
    .frame_oversize(frame_oversize),
    .l2_valid      (l2_valid),
    .l2_length     (l2_length),
    .l2_oversize   (l2_oversize),
    .l2_destination(l2_destination),
    .l2_source     (l2_source),
    .l2_vlans      (l2_vlans),
    .l2_outer_tag  (l2_outer_tag),
    .l2_inner_tag  (l2_inner_tag),
    .l2_ethertype  (l2_ethertype),
    .l2_window     (l2_window)
  );

  logic                   l3_valid;
  logic [LENGTH_BITS-1:0] l3_length;
  logic                   l3_oversize;
  logic [47:0]            l3_mac_destination;
  logic [47:0]            l3_mac_source;
  logic [1:0]             l3_vlans;
  logic [15:0]            l3_outer_tag;
  logic [15:0]            l3_inner_tag;
  logic [15:0]            l3_ethertype;
  l3_kind_t               l3_kind;
  logic                   l3_header_bad;
  logic [5:0]             l3_header_bytes;
  logic [16:0]            l3_ip_length;
  logic [7:0]             l3_protocol;
  logic                   l3_fragment;
  logic [IP_BITS-1:0]     l3_source;
  logic [IP_BITS-1:0]     l3_destination;
  logic [7:0]             l3_l4_window [L4_WINDOW];
  logic [18:0]            l3_checksum_part [4];

  parser_l3 #(
    .IPV6        (IPV6),
    .OPTION_WORDS(OPTION_WORDS),
    .L3_WINDOW   (L3_WINDOW)
  ) u_l3 (
    .clk               (core_clock),
    .reset             (core_reset),
    .l2_valid          (l2_valid),
    .l2_length         (l2_length),
    .l2_oversize       (l2_oversize),
    .l2_destination    (l2_destination),
    .l2_source         (l2_source),
    .l2_vlans          (l2_vlans),
    .l2_outer_tag      (l2_outer_tag),
    .l2_inner_tag      (l2_inner_tag),
    .l2_ethertype      (l2_ethertype),
    .l2_window         (l2_window),
    .l3_valid          (l3_valid),
    .l3_length         (l3_length),
    .l3_oversize       (l3_oversize),
    .l3_mac_destination(l3_mac_destination),
    .l3_mac_source     (l3_mac_source),
    .l3_vlans          (l3_vlans),
    .l3_outer_tag      (l3_outer_tag),
    .l3_inner_tag      (l3_inner_tag),
    .l3_ethertype      (l3_ethertype),
    .l3_kind           (l3_kind),
    .l3_header_bad     (l3_header_bad),
    .l3_header_bytes   (l3_header_bytes),
    .l3_ip_length      (l3_ip_length),
    .l3_protocol       (l3_protocol),
    .l3_fragment       (l3_fragment),
    .l3_source         (l3_source),
    .l3_destination    (l3_destination),
    .l3_l4_window      (l3_l4_window),
    .l3_checksum_part  (l3_checksum_part)
  );

  logic                 l4_valid;
  logic                 parsed_valid;
  logic [DESC_BITS-1:0] parsed;

  parser_l4 #(
    .IPV6(IPV6)
  ) u_l4 (
    .clk               (core_clock),
    .reset             (core_reset),
    .l3_valid          (l3_valid),
    .l3_length         (l3_length),
    .l3_oversize       (l3_oversize),
    .l3_mac_destination(l3_mac_destination),
    .l3_mac_source     (l3_mac_source),
    .l3_vlans          (l3_vlans),
    .l3_outer_tag      (l3_outer_tag),
    .l3_inner_tag      (l3_inner_tag),
    .l3_ethertype      (l3_ethertype),
    .l3_kind           (l3_kind),
    .l3_header_bad     (l3_header_bad),
    .l3_header_bytes   (l3_header_bytes),
    .l3_ip_length      (l3_ip_length),
    .l3_protocol       (l3_protocol),
    .l3_fragment       (l3_fragment),
    .l3_source         (l3_source),
    .l3_destination    (l3_destination),
    .l3_l4_window      (l3_l4_window),
    .l3_checksum_part  (l3_checksum_part),
    .l4_valid          (l4_valid),
    .desc_valid        (parsed_valid),
    .desc              (parsed)
  );

  // A frame enters the pipeline only while the descriptor FIFO has room for
  // it and for every descriptor still in the pipeline, so the pipeline never
  // stalls. A descriptor that meets a flush is dropped.
  logic                  desc_active;
  logic [DESC_SPACE-1:0] desc_space;
  logic [2:0]            in_flight;

  assign in_flight  = 3'(l2_valid) + 3'(l3_valid) + 3'(l4_valid) + 3'(parsed_valid);
  assign frame_take = frame_valid && desc_active && 32'(desc_space) > 32'(in_flight);

  // line side out
  logic                 out_active;
  logic                 out_valid;
  logic                 out_pop;
  logic [DESC_BITS-1:0] out_word;
  logic [DESC_BITS-1:0] out_desc;

  cdc_fifo #(
    .WIDTH(DESC_BITS),
    .DEPTH(DESC_DEPTH)
  ) u_desc_fifo (
    .clk_write   (core_clock),
    .write_reset (core_reset),
    .write_valid (parsed_valid),
    .write_data  (parsed),
    /* verilator lint_off PINCONNECTEMPTY */
    .write_ready (),
    /* verilator lint_on PINCONNECTEMPTY */
    .write_active(desc_active),
    .write_space (desc_space),
    .clk_read    (line_clock),
    .read_reset  (line_reset),
    .read_pop    (out_pop),
    .read_valid  (out_valid),
    .read_active (out_active),
    .read_data   (out_word)
  );

  parser_egress #(
    .WIDTH(DESC_BITS)
  ) u_egress (
    .clk        (line_clock),
    .reset      (line_reset),
    .fifo_active(out_active),
    .fifo_valid (out_valid),
    .fifo_data  (out_word),
    .fifo_pop   (out_pop),
    .out_valid  (desc_valid),
    .out_ready  (desc_ready),
    .out_data   (out_desc)
  );

  assign {desc_length, desc_mac_destination, desc_mac_source, desc_vlans, desc_outer_tag,
          desc_inner_tag, desc_ethertype, desc_l3, desc_l4, desc_protocol, desc_ip_source,
          desc_ip_destination, desc_source_port, desc_destination_port, desc_tcp_flags,
          desc_l4_offset, desc_length_error, desc_checksum_error} = out_desc;

endmodule
