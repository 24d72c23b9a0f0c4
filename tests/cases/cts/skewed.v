module skewed (clk_core, scan_clk, test_mode, scan_en, gate_en, d, scan_in, scan_out, q);
  input clk_core;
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
  wire clk_root;
  wire clk_early;
  wire clk_late0;
  wire clk_late1;
  wire clk_late;
  wire clk_gated;
  wire gate_low;
  wire qn0;
  wire qn1;
  wire qn2;
  wire qn3;
  wire qn4;
  wire qn5;
  wire qn6;
  wire qn7;
  wire qn8;
  wire qn9;
  wire qn10;
  wire qn11;
  wire qn12;
  wire qn13;
  wire qn14;
  wire qn15;

  // clock mux, a short and a long leaf, and a gated leaf
  INVx1_ASAP7_75t_R tm_inv (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R core_mux (.A1(clk_core), .A2(test_mode_n), .B1(scan_clk), .B2(test_mode), .Y(core_clock));
  BUFx2_ASAP7_75t_R root_buffer (.A(core_clock), .Y(clk_root));
  BUFx2_ASAP7_75t_R early_buffer (.A(clk_root), .Y(clk_early));
  HB4xp67_ASAP7_75t_R late_delay0 (.A(clk_root), .Y(clk_late0));
  HB4xp67_ASAP7_75t_R late_delay1 (.A(clk_late0), .Y(clk_late1));
  BUFx2_ASAP7_75t_R late_buffer (.A(clk_late1), .Y(clk_late));
  TIELOx1_ASAP7_75t_R gate_tie (.L(gate_low));
  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_root), .ENA(gate_en), .SE(gate_low), .GCLK(clk_gated));

  // a shift register whose stages alternate between the two leaves, two of
  // them behind the clock gate
  SDFHx1_ASAP7_75t_R \u_shift.stage[0]  (.CLK(clk_early), .D(d), .SE(scan_en), .QN(qn0));
  SDFHx1_ASAP7_75t_R \u_shift.stage[1]  (.CLK(clk_late), .D(qn0), .SE(scan_en), .QN(qn1));
  SDFHx1_ASAP7_75t_R \u_shift.stage[2]  (.CLK(clk_early), .D(qn1), .SE(scan_en), .QN(qn2));
  SDFHx1_ASAP7_75t_R \u_shift.stage[3]  (.CLK(clk_late), .D(qn2), .SE(scan_en), .QN(qn3));
  SDFHx1_ASAP7_75t_R \u_shift.stage[4]  (.CLK(clk_early), .D(qn3), .SE(scan_en), .QN(qn4));
  SDFHx1_ASAP7_75t_R \u_shift.stage[5]  (.CLK(clk_late), .D(qn4), .SE(scan_en), .QN(qn5));
  SDFHx1_ASAP7_75t_R \u_shift.stage[6]  (.CLK(clk_early), .D(qn5), .SE(scan_en), .QN(qn6));
  SDFHx1_ASAP7_75t_R \u_shift.stage[7]  (.CLK(clk_gated), .D(qn6), .SE(scan_en), .QN(qn7));
  SDFHx1_ASAP7_75t_R \u_shift.stage[8]  (.CLK(clk_early), .D(qn7), .SE(scan_en), .QN(qn8));
  SDFHx1_ASAP7_75t_R \u_shift.stage[9]  (.CLK(clk_late), .D(qn8), .SE(scan_en), .QN(qn9));
  SDFHx1_ASAP7_75t_R \u_shift.stage[10]  (.CLK(clk_early), .D(qn9), .SE(scan_en), .QN(qn10));
  SDFHx1_ASAP7_75t_R \u_shift.stage[11]  (.CLK(clk_late), .D(qn10), .SE(scan_en), .QN(qn11));
  SDFHx1_ASAP7_75t_R \u_shift.stage[12]  (.CLK(clk_early), .D(qn11), .SE(scan_en), .QN(qn12));
  SDFHx1_ASAP7_75t_R \u_shift.stage[13]  (.CLK(clk_late), .D(qn12), .SE(scan_en), .QN(qn13));
  SDFHx1_ASAP7_75t_R \u_shift.stage[14]  (.CLK(clk_early), .D(qn13), .SE(scan_en), .QN(qn14));
  SDFHx1_ASAP7_75t_R \u_shift.stage[15]  (.CLK(clk_gated), .D(qn14), .SE(scan_en), .QN(qn15));
  INVx1_ASAP7_75t_R out_inverter (.A(qn15), .Y(q));
  TIELOx1_ASAP7_75t_R so_tie0 (.L(scan_out[0]));
  TIELOx1_ASAP7_75t_R so_tie1 (.L(scan_out[1]));
endmodule
