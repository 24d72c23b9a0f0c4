module three_chains (scan_clk, test_mode, scan_en, clk_a, clk_b, en_a, din,
                     si0, si1, si2, so0, so1, so2, dout);
  input scan_clk, test_mode, scan_en, clk_a, clk_b, en_a;
  input [1:0] din;
  input si0, si1, si2;
  output so0, so1, so2;
  output [1:0] dout;

  wire tm_n, gclk_a, gclk_b, leaf_a, leaf_a_n, leaf_a_g, leaf_b, se;
  wire b0_q, b1_q, lock0_q, a0_q, hold0_q, a1_q, n0;
  wire c0_q, c1_q, lock1_q, d0_q, d0_n, d1_q, entry0_q, sync1_q;
  wire g0_q, lock2_q, g1_q, lock3_q, e0_q, lock4_q;
  wire [31:0] ram_q;

  // clock muxes and trees
  INVx1_ASAP7_75t_R u_tm_inv (.A(test_mode), .Y(tm_n));
  AO22x1_ASAP7_75t_R u_cmux_a (.A1(clk_a), .A2(tm_n), .B1(scan_clk), .B2(test_mode), .Y(gclk_a));
  AO22x1_ASAP7_75t_R u_cmux_b (.A1(clk_b), .A2(tm_n), .B1(scan_clk), .B2(test_mode), .Y(gclk_b));
  BUFx2_ASAP7_75t_R u_ctree_a (.A(gclk_a), .Y(leaf_a));
  INVx1_ASAP7_75t_R u_ctree_an (.A(gclk_a), .Y(leaf_a_n));
  ICGx1_ASAP7_75t_R u_cgate_a (.CLK(gclk_a), .ENA(en_a), .SE(test_mode), .GCLK(leaf_a_g));
  BUFx2_ASAP7_75t_R u_ctree_b (.A(gclk_b), .Y(leaf_b));
  BUFx2_ASAP7_75t_R u_se_buf (.A(scan_en), .Y(se));

  // chain0: clk_b_fall, then clk_a_rise
  SDFLx1_ASAP7_75t_R b0 (.CLK(leaf_b), .D(din[0]), .SE(se), .SI(si0), .QN(b0_q));
  SDFLx1_ASAP7_75t_R b1 (.CLK(leaf_b), .D(b0_q), .SE(se), .SI(b0_q), .QN(b1_q));
  SDFHx1_ASAP7_75t_R a0 (.CLK(leaf_a), .D(b1_q), .SE(se), .SI(b1_q), .QN(a0_q));
  NAND2xp5_ASAP7_75t_R u_logic0 (.A(a0_q), .B(din[1]), .Y(n0));
  HB1xp67_ASAP7_75t_R lulua_hold_0 (.A(a0_q), .Y(hold0_q));
  SDFHx1_ASAP7_75t_R a1 (.CLK(leaf_a_g), .D(n0), .SE(se), .SI(hold0_q), .QN(a1_q));
  BUFx2_ASAP7_75t_R u_so0_buf (.A(a1_q), .Y(so0));
  BUFx2_ASAP7_75t_R u_dout0_buf (.A(n0), .Y(dout[0]));

  // chain1: clk_a_fall (an SDFL, and an SDFH on the inverted leaf), then
  // clk_b_rise through an inverting link into the synchronizer
  SDFLx1_ASAP7_75t_R c0 (.CLK(leaf_a), .D(ram_q[0]), .SE(se), .SI(si1), .QN(c0_q));
  SDFHx1_ASAP7_75t_R c1 (.CLK(leaf_a_n), .D(c0_q), .SE(se), .SI(c0_q), .QN(c1_q));
  DHLx1_ASAP7_75t_R lulua_lockup_1 (.CLK(leaf_a_n), .D(c1_q), .Q(lock1_q));
  SDFHx1_ASAP7_75t_R d0 (.CLK(leaf_b), .D(c1_q), .SE(se), .SI(lock1_q), .QN(d0_q));
  INVx1_ASAP7_75t_R u_link_inv (.A(d0_q), .Y(d0_n));
  SDFHx1_ASAP7_75t_R d1 (.CLK(leaf_b), .D(d0_q), .SE(se), .SI(d0_n), .QN(d1_q));
  BUFx3_ASAP7_75t_R lulua_entry_0 (.A(d1_q), .Y(entry0_q));
  SDFHx1_ASAP7_75t_R u_sync_s1 (.CLK(leaf_b), .D(din[1]), .SE(se), .SI(entry0_q), .QN(sync1_q));
  SDFHx1_ASAP7_75t_R u_sync_s2 (.CLK(leaf_b), .D(sync1_q), .SE(se), .SI(sync1_q), .QN(so1));

  // chain2: clk_a_fall, clk_b_fall, clk_b_rise, clk_a_rise
  SDFLx1_ASAP7_75t_R g0 (.CLK(leaf_a), .D(d1_q), .SE(se), .SI(si2), .QN(g0_q));
  DHLx1_ASAP7_75t_R lulua_lockup_2 (.CLK(leaf_a), .D(g0_q), .Q(lock2_q));
  SDFLx1_ASAP7_75t_R g1 (.CLK(leaf_b), .D(g0_q), .SE(se), .SI(lock2_q), .QN(g1_q));
  DLLx1_ASAP7_75t_R lulua_lockup_3 (.CLK(leaf_b), .D(g1_q), .Q(lock3_q));
  SDFHx1_ASAP7_75t_R e0 (.CLK(leaf_b), .D(g1_q), .SE(se), .SI(lock3_q), .QN(e0_q));
  DLLx1_ASAP7_75t_R lulua_lockup_4 (.CLK(leaf_b), .D(e0_q), .Q(lock4_q));
  SDFHx1_ASAP7_75t_R f0 (.CLK(leaf_a), .D(ram_q[1]), .SE(se), .SI(lock4_q), .QN(so2));

  // functional memory
  fakeram7_256x32 u_ram (.clk(leaf_a), .ce_in(c0_q), .we_in(din[0]),
    .addr_in({a0_q, a1_q, b0_q, b1_q, 4'b0}),
    .wd_in({30'b0, e0_q, g1_q}),
    .rd_out(ram_q));
  assign dout[1] = ram_q[2];
endmodule
