module links (clk, scan_en, si, din, so, dout);
  input clk, scan_en, si, din;
  output so, dout;
  wire q0, h0, h1, q1, b1, q2, q3, n1, n2;

  // QN to two hold cells to SI
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(din), .SE(scan_en), .SI(si), .QN(q0));
  HB1xp67_ASAP7_75t_R u_hold_a (.A(q0), .Y(h0));
  HB1xp67_ASAP7_75t_R u_hold_b (.A(h0), .Y(h1));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(din), .SE(scan_en), .SI(h1), .QN(q1));

  // a mid-link buffer whose driver also feeds logic
  BUFx2_ASAP7_75t_R u_mid (.A(q1), .Y(b1));
  NAND2xp5_ASAP7_75t_R u_logic1 (.A(q1), .B(din), .Y(n1));
  SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(n1), .SE(scan_en), .SI(b1), .QN(q2));

  // one SI and one functional load on the same net
  NAND2xp5_ASAP7_75t_R u_logic2 (.A(q2), .B(din), .Y(n2));
  SDFHx1_ASAP7_75t_R f3 (.CLK(clk), .D(n2), .SE(scan_en), .SI(q2), .QN(q3));
  BUFx2_ASAP7_75t_R u_out (.A(q3), .Y(so));
  INVx1_ASAP7_75t_R u_dout (.A(n2), .Y(dout));
endmodule
