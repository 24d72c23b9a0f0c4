module parser_l2
  import parser_pkg::*;
#(
  parameter int HEADER_BYTES = 96,
  parameter int L3_WINDOW    = 74
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   frame_take,
  input  logic [7:0]             header [HEADER_BYTES],
  input  logic [LENGTH_BITS-1:0] frame_length,
  input  logic                   frame_oversize,

  output logic                   l2_valid,
  output logic [LENGTH_BITS-1:0] l2_length,
  output logic                   l2_oversize,
  output logic [47:0]            l2_destination,
  output logic [47:0]            l2_source,
  output logic [1:0]             l2_vlans,
  output logic [15:0]            l2_outer_tag,
  output logic [15:0]            l2_inner_tag,
  output logic [15:0]            l2_ethertype,
  output logic [7:0]             l2_window [L3_WINDOW]
);

  logic [15:0] type_outer;
  logic [15:0] type_inner;
  logic [15:0] type_last;
  logic        outer_tagged;
  logic        inner_tagged;
  logic [1:0]  vlans;

  assign type_outer   = {header[12], header[13]};
  assign type_inner   = {header[16], header[17]};
  assign type_last    = {header[20], header[21]};
  assign outer_tagged = type_outer == TYPE_VLAN || type_outer == TYPE_QINQ;
  assign inner_tagged = outer_tagged && type_inner == TYPE_VLAN;
  assign vlans        = inner_tagged ? 2'd2 : outer_tagged ? 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= frame_take;
    end
  end

  // fields load every cycle, and only the valid bit says whether they hold a frame
  always_ff @(posedge clk) begin
    l2_length      <= frame_length;
    l2_oversize    <= frame_oversize;
    l2_destination <= {header[0], header[1], header[2], header[3], header[4], header[5]};
    l2_source      <= {header[6], header[7], header[8], header[9], header[10], header[11]};
    l2_vlans       <= vlans;
    l2_outer_tag   <= outer_tagged ? {header[14], header[15]} : 16'h0000;
    l2_inner_tag   <= inner_tagged ? {header[18], header[19]} : 16'h0000;
    l2_ethertype   <= inner_tagged ? type_last : outer_tagged ? type_inner : type_outer;
    for (int k = 0; k < L3_WINDOW; k++) begin
      case (vlans)
        2'd0:    l2_window[k] <= header[14 + k];
        2'd1:    l2_window[k] <= header[18 + k];
        default: l2_window[k] <= header[22 + k];
      endcase
    end
  end

endmodule
