module recovery (clk_core, clk_eg, scan_clk, test_mode, scan_en, gate_en, d, scan_in, scan_out, q);
  input clk_core;
  input clk_eg;
  input scan_clk;
  input test_mode;
  input scan_en;
  input gate_en;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output q;

  wire test_mode_n;
  wire core_clock;
  wire eg_clock;
  wire clk_c;
  wire clk_e;
  wire clk_g;
  wire gate_low;
  wire a0qn;
  wire a1qn;
  wire a2qn;
  wire e0qn;
  wire e1qn;
  wire e2qn;
  wire p0;
  wire p1;
  wire p2;
  wire p3;
  wire p4;
  wire p5;
  wire p6;
  wire p7;
  wire p8;
  wire p9;
  wire p10;
  wire p11;
  wire x0;
  wire x1;
  wire x2;
  wire x3;
  wire k0;
  wire k1;

  // clock muxes, roots and a gated leaf
  INVx1_ASAP7_75t_R tm_inv (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R core_mux (.A1(clk_core), .A2(test_mode_n), .B1(scan_clk), .B2(test_mode), .Y(core_clock));
  AO22x1_ASAP7_75t_R eg_mux (.A1(clk_eg), .A2(test_mode_n), .B1(scan_clk), .B2(test_mode), .Y(eg_clock));
  BUFx2_ASAP7_75t_R core_root (.A(core_clock), .Y(clk_c));
  BUFx2_ASAP7_75t_R eg_root (.A(eg_clock), .Y(clk_e));
  TIELOx1_ASAP7_75t_R gate_tie (.L(gate_low));
  ICGx1_ASAP7_75t_R core_gate (.CLK(clk_c), .ENA(gate_en), .SE(gate_low), .GCLK(clk_g));

  // chain 0 in clk_core; a0 to a1 is the group's worst path, with a
  // dont-touch inverter and a prefixed buffer among free cells
  SDFHx1_ASAP7_75t_R a0 (.CLK(clk_g), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a0qn));
  INVxp33_ASAP7_75t_R path_inv0 (.A(a0qn), .Y(p0));
  NAND2xp33_ASAP7_75t_R path_nand1 (.A(p0), .B(a2qn), .Y(p1));
  INVxp33_ASAP7_75t_R path_keep (.A(p1), .Y(p2));
  BUFx2_ASAP7_75t_R lulua_path_buf (.A(p2), .Y(p3));
  NOR2xp33_ASAP7_75t_R path_nor4 (.A(p3), .B(a2qn), .Y(p4));
  INVxp33_ASAP7_75t_R path_inv5 (.A(p4), .Y(p5));
  XOR2xp5_ASAP7_75t_R path_xor6 (.A(p5), .B(a2qn), .Y(p6));
  INVxp33_ASAP7_75t_R path_inv7 (.A(p6), .Y(p7));
  BUFx2_ASAP7_75t_R path_buf8 (.A(p7), .Y(p8));
  INVxp33_ASAP7_75t_R path_inv9 (.A(p8), .Y(p9));
  NAND2xp33_ASAP7_75t_R path_nand10 (.A(p9), .B(a2qn), .Y(p10));
  INVxp33_ASAP7_75t_R path_inv11 (.A(p10), .Y(p11));
  SDFHx1_ASAP7_75t_R a1 (.CLK(clk_c), .D(p11), .SE(scan_en), .SI(a0qn), .QN(a1qn));
  SDFHx1_ASAP7_75t_R a2 (.CLK(clk_c), .D(a1qn), .SE(scan_en), .SI(a1qn), .QN(a2qn));
  INVx1_ASAP7_75t_R out_inverter (.A(a1qn), .Y(q));

  // the crossing into clk_eg, held by a maximum delay; cross_xor2 takes
  // the clock as data, so it and cross_inv3 are in the clock network
  BUFx2_ASAP7_75t_R cross_buf0 (.A(a2qn), .Y(x0));
  INVxp33_ASAP7_75t_R cross_inv1 (.A(x0), .Y(x1));
  XOR2xp5_ASAP7_75t_R cross_xor2 (.A(x1), .B(clk_c), .Y(x2));
  INVxp33_ASAP7_75t_R cross_inv3 (.A(x2), .Y(x3));

  // chain 1 in clk_eg; every path of the group holds only cells that may
  // not change
  SDFHx1_ASAP7_75t_R e0 (.CLK(clk_e), .D(e2qn), .SE(scan_en), .SI(scan_in[1]), .QN(e0qn));
  INVxp33_ASAP7_75t_R eg_keep (.A(e0qn), .Y(k0));
  BUFx2_ASAP7_75t_R lulua_eg_buf (.A(k0), .Y(k1));
  SDFHx1_ASAP7_75t_R e1 (.CLK(clk_e), .D(k1), .SE(scan_en), .SI(e0qn), .QN(e1qn));
  SDFHx1_ASAP7_75t_R e2 (.CLK(clk_e), .D(x3), .SE(scan_en), .SI(e1qn), .QN(e2qn));

  // the build script joins each scan-out port to its chain's last net
  TIELOx1_ASAP7_75t_R so_tie0 (.L(scan_out[0]));
  TIELOx1_ASAP7_75t_R so_tie1 (.L(scan_out[1]));
endmodule
