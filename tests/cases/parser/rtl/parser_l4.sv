module parser_l4
  import parser_pkg::*;
#(
  parameter bit  IPV6      = 1'b1,
  localparam int IP_BITS   = IPV6 ? 128 : 32,
  localparam int DESC_BITS = DESC_FIXED_BITS + 2 * IP_BITS
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   l3_valid,
  input  logic [LENGTH_BITS-1:0] l3_length,
  input  logic                   l3_oversize,
  input  logic [47:0]            l3_mac_destination,
  input  logic [47:0]            l3_mac_source,
  input  logic [1:0]             l3_vlans,
  input  logic [15:0]            l3_outer_tag,
  input  logic [15:0]            l3_inner_tag,
  input  logic [15:0]            l3_ethertype,
  input  l3_kind_t               l3_kind,
  input  logic                   l3_header_bad,
  input  logic [5:0]             l3_header_bytes,
  input  logic [16:0]            l3_ip_length,
  input  logic [7:0]             l3_protocol,
  input  logic                   l3_fragment,
  input  logic [IP_BITS-1:0]     l3_source,
  input  logic [IP_BITS-1:0]     l3_destination,
  input  logic [7:0]             l3_l4_window [L4_WINDOW],
  input  logic [18:0]            l3_checksum_part [4],

  output logic                   l4_valid,
  output logic                   desc_valid,
  output logic [DESC_BITS-1:0]   desc
);

  logic [4:0]             l3_offset;
  logic [20:0]            checksum_sum;
  logic [16:0]            checksum_carry;
  logic [15:0]            checksum_folded;
  l4_kind_t               l4_kind;

  // stage registers of the L4 fields and the checks that need them
  logic [LENGTH_BITS-1:0] l4_length;
  logic [47:0]            l4_mac_destination;
  logic [47:0]            l4_mac_source;
  logic [1:0]             l4_vlans;
  logic [15:0]            l4_outer_tag;
  logic [15:0]            l4_inner_tag;
  logic [15:0]            l4_ethertype;
  l3_kind_t               l4_l3_kind;
  l4_kind_t               l4_l4_kind;
  logic [7:0]             l4_protocol;
  logic [IP_BITS-1:0]     l4_source;
  logic [IP_BITS-1:0]     l4_destination;
  logic [15:0]            l4_source_port;
  logic [15:0]            l4_destination_port;
  logic [7:0]             l4_tcp_flags;
  logic [3:0]             l4_tcp_offset;
  logic [15:0]            l4_udp_length;
  logic [16:0]            l4_payload;
  logic [6:0]             l4_offset;
  logic                   l4_header_error;
  logic                   l4_checksum_error;

  logic                   segment_error;

  assign l3_offset = 5'd14 + {1'b0, l3_vlans, 2'b00};

  // ones' complement fold of the partial sums
  assign checksum_sum    = 21'(l3_checksum_part[0]) + 21'(l3_checksum_part[1])
                         + 21'(l3_checksum_part[2]) + 21'(l3_checksum_part[3]);
  assign checksum_carry  = 17'(checksum_sum[15:0]) + 17'(checksum_sum[20:16]);
  assign checksum_folded = checksum_carry[15:0] + 16'(checksum_carry[16]);

  // later fragments carry no L4 header
  always_comb begin
    l4_kind = L4_NONE;
    if (l3_kind != L3_NONE && !l3_header_bad && !l3_fragment) begin
      if (l3_protocol == PROTO_TCP) l4_kind = L4_TCP;
      if (l3_protocol == PROTO_UDP) l4_kind = L4_UDP;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      l4_valid   <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      l4_valid   <= l3_valid;
      desc_valid <= l4_valid;
    end
  end

  always_ff @(posedge clk) begin
    l4_length           <= l3_length;
    l4_mac_destination  <= l3_mac_destination;
    l4_mac_source       <= l3_mac_source;
    l4_vlans            <= l3_vlans;
    l4_outer_tag        <= l3_outer_tag;
    l4_inner_tag        <= l3_inner_tag;
    l4_ethertype        <= l3_ethertype;
    l4_l3_kind          <= l3_kind;
    l4_l4_kind          <= l4_kind;
    l4_protocol         <= l3_protocol;
    l4_source           <= l3_source;
    l4_destination      <= l3_destination;
    l4_payload          <= l3_ip_length - 17'(l3_header_bytes);
    l4_offset           <= (l3_kind == L3_NONE) ? 7'd0 : 7'(l3_offset) + 7'(l3_header_bytes);
    l4_checksum_error   <= l3_kind == L3_IPV4 && !l3_header_bad && checksum_folded != 16'hFFFF;
    // a frame too short for its own headers, or too long to count
    l4_header_error     <= l3_oversize || l3_length < LENGTH_BITS'(l3_offset)
                         || (l3_kind != L3_NONE && (l3_header_bad
                             || l3_ip_length < 17'(l3_header_bytes)
                             || 18'(l3_offset) + 18'(l3_ip_length) > 18'(l3_length)));
    if (l4_kind == L4_NONE) begin
      l4_source_port      <= '0;
      l4_destination_port <= '0;
    end else begin
      l4_source_port      <= {l3_l4_window[0], l3_l4_window[1]};
      l4_destination_port <= {l3_l4_window[2], l3_l4_window[3]};
    end
    l4_tcp_flags  <= (l4_kind == L4_TCP) ? l3_l4_window[13] : 8'h00;
    l4_tcp_offset <= l3_l4_window[12][7:4];
    l4_udp_length <= {l3_l4_window[4], l3_l4_window[5]};
  end

  // the L4 header must fit the L3 payload, and UDP must fill it exactly
  always_comb begin
    case (l4_l4_kind)
      L4_TCP:  segment_error = l4_tcp_offset < 4'd5 || 17'({l4_tcp_offset, 2'b00}) > l4_payload;
      L4_UDP:  segment_error = l4_udp_length < 16'd8 || 17'(l4_udp_length) != l4_payload;
      default: segment_error = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    desc <= {l4_length, l4_mac_destination, l4_mac_source, l4_vlans, l4_outer_tag, l4_inner_tag,
             l4_ethertype, l4_l3_kind, l4_l4_kind, l4_protocol, l4_source, l4_destination,
             l4_source_port, l4_destination_port, l4_tcp_flags, l4_offset,
             l4_header_error || segment_error, l4_checksum_error};
  end

endmodule
