module tiny (clk, scan_en, scan_in, scan_out, d, q);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input [1:0] d;
  output q;

  wire clk_leaf;
  wire n_data;
  wire qn_first;
  wire qn_second;
  wire qn_sync;
  wire n_fan;
  wire \n_mux[0] ;

  BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_leaf));
  NAND2xp33_ASAP7_75t_R \u_core.nand_q[3]  (.A(d[0]), .B(d[1]), .Y(n_data));
  SDFHx1_ASAP7_75t_R \u_core.state_q[0]  (.CLK(clk_leaf), .D(n_data), .SE(scan_en), .QN(qn_first));
  SDFHx1_ASAP7_75t_R \odd"name\x  (.CLK(clk_leaf), .D(qn_first), .SE(scan_en), .QN(qn_second));
  SDFHx1_ASAP7_75t_R sync_stage (.CLK(clk_leaf), .D(qn_second), .SE(scan_en), .QN(qn_sync));
  BUFx2_ASAP7_75t_R fan_buffer (.A(qn_first), .Y(n_fan));
  AND2x2_ASAP7_75t_R fan_and (.A(n_fan), .B(qn_sync), .Y(\n_mux[0] ));
  INVx1_ASAP7_75t_R out_inverter (.A(\n_mux[0] ), .Y(q));
  TIELOx1_ASAP7_75t_R scan_tie (.L(scan_out));
  fakeram7_64x21 ram ();
endmodule
