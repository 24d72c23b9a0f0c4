module parser_l3
  import parser_pkg::*;
#(
  parameter bit  IPV6         = 1'b1,
  parameter int  OPTION_WORDS = 10,
  parameter int  L3_WINDOW    = 74,
  localparam int IP_BITS      = IPV6 ? 128 : 32,
  localparam int MAX_IHL      = 5 + OPTION_WORDS
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   l2_valid,
  input  logic [LENGTH_BITS-1:0] l2_length,
  input  logic                   l2_oversize,
  input  logic [47:0]            l2_destination,
  input  logic [47:0]            l2_source,
  input  logic [1:0]             l2_vlans,
  input  logic [15:0]            l2_outer_tag,
  input  logic [15:0]            l2_inner_tag,
  input  logic [15:0]            l2_ethertype,
  input  logic [7:0]             l2_window [L3_WINDOW],

  output logic                   l3_valid,
  output logic [LENGTH_BITS-1:0] l3_length,
  output logic                   l3_oversize,
  output logic [47:0]            l3_mac_destination,
  output logic [47:0]            l3_mac_source,
  output logic [1:0]             l3_vlans,
  output logic [15:0]            l3_outer_tag,
  output logic [15:0]            l3_inner_tag,
  output logic [15:0]            l3_ethertype,
  output l3_kind_t               l3_kind,
  output logic                   l3_header_bad,
  output logic [5:0]             l3_header_bytes,
  output logic [16:0]            l3_ip_length,
  output logic [7:0]             l3_protocol,
  output logic                   l3_fragment,
  output logic [IP_BITS-1:0]     l3_source,
  output logic [IP_BITS-1:0]     l3_destination,
  output logic [7:0]             l3_l4_window [L4_WINDOW],
  output logic [18:0]            l3_checksum_part [4]
);

  logic [3:0]  version;
  logic [3:0]  ihl;
  logic        ipv4;
  logic        ipv6;
  logic [3:0]  header_words;
  logic [15:0] checksum_word [2 * MAX_IHL];
  logic [16:0] checksum_pair [MAX_IHL];
  logic [17:0] checksum_quad [8];
  logic [18:0] checksum_part [4];
  logic [7:0]  l4_bytes [L4_WINDOW];

  assign version      = l2_window[0][7:4];
  assign ihl          = l2_window[0][3:0];
  assign ipv4         = l2_ethertype == TYPE_IPV4 && version == 4'd4;
  assign ipv6         = IPV6 && l2_ethertype == TYPE_IPV6 && version == 4'd6;
  assign header_words = ipv4 ? ihl : 4'd10;

  // header checksum over the IHL words, summed in three levels here and
  // folded in the next stage
  always_comb begin
    for (int n = 0; n < 2 * MAX_IHL; n++) begin
      checksum_word[n] = (ipv4 && n < 2 * int'(ihl)) ? {l2_window[2 * n], l2_window[2 * n + 1]} : 16'h0000;
    end
    for (int n = 0; n < MAX_IHL; n++) begin
      checksum_pair[n] = 17'(checksum_word[2 * n]) + 17'(checksum_word[2 * n + 1]);
    end
    for (int n = 0; n < 8; n++) begin
      checksum_quad[n] = '0;
      if (2 * n < MAX_IHL) checksum_quad[n] += 18'(checksum_pair[2 * n]);
      if (2 * n + 1 < MAX_IHL) checksum_quad[n] += 18'(checksum_pair[2 * n + 1]);
    end
    for (int n = 0; n < 4; n++) begin
      checksum_part[n] = 19'(checksum_quad[2 * n]) + 19'(checksum_quad[2 * n + 1]);
    end
  end

  // the L4 fields follow the L3 header, at one of the header lengths that the window holds
  logic [7:0] l4_choice [16][L4_WINDOW];

  for (genvar words = 0; words < 16; words++) begin : g_l4
    for (genvar k = 0; k < L4_WINDOW; k++) begin : g_byte
      if ((words >= 5 && words <= MAX_IHL) || (IPV6 && words == 10)) begin : g_held
        assign l4_choice[words][k] = l2_window[4 * words + k];
      end else begin : g_none
        assign l4_choice[words][k] = 8'h00;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < L4_WINDOW; k++) l4_bytes[k] = 8'h00;
    for (int words = 5; words < 16; words++) begin
      if (header_words == 4'(words)) l4_bytes = l4_choice[words];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= l2_valid;
    end
  end

  always_ff @(posedge clk) begin
    l3_length          <= l2_length;
    l3_oversize        <= l2_oversize;
    l3_mac_destination <= l2_destination;
    l3_mac_source      <= l2_source;
    l3_vlans           <= l2_vlans;
    l3_outer_tag       <= l2_outer_tag;
    l3_inner_tag       <= l2_inner_tag;
    l3_ethertype       <= l2_ethertype;
    l3_header_bad      <= ipv4 && (ihl < 4'd5 || int'(ihl) > MAX_IHL);
    l3_header_bytes    <= {header_words, 2'b00};
    l3_l4_window       <= l4_bytes;
    l3_checksum_part   <= checksum_part;
    if (ipv4) begin
      l3_kind        <= L3_IPV4;
      l3_ip_length   <= {1'b0, l2_window[2], l2_window[3]};
      l3_protocol    <= l2_window[9];
      l3_fragment    <= {l2_window[6][4:0], l2_window[7]} != 13'd0;
      l3_source      <= IP_BITS'({l2_window[12], l2_window[13], l2_window[14], l2_window[15]});
      l3_destination <= IP_BITS'({l2_window[16], l2_window[17], l2_window[18], l2_window[19]});
    end else if (ipv6) begin
      l3_kind        <= L3_IPV6;
      l3_ip_length   <= 17'd40 + {1'b0, l2_window[4], l2_window[5]};
      l3_protocol    <= l2_window[6];
      l3_fragment    <= 1'b0;
      for (int k = 0; k < IP_BITS / 8; k++) begin
        l3_source[IP_BITS - 8 - 8 * k +: 8]      <= l2_window[8 + k];
        l3_destination[IP_BITS - 8 - 8 * k +: 8] <= l2_window[24 + k];
      end
    end else begin
      l3_kind        <= L3_NONE;
      l3_ip_length   <= '0;
      l3_protocol    <= '0;
      l3_fragment    <= 1'b0;
      l3_source      <= '0;
      l3_destination <= '0;
    end
  end

endmodule
