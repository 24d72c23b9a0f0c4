module check_chains (scan_clk, test_mode, scan_en, clk_a, clk_b, din, async_in,
                     si0, si1, so0, so1, dout);
  input scan_clk, test_mode, scan_en, clk_a, clk_b, din, async_in, si0, si1;
  output so0, so1, dout;
  wire tm_n, gclk_a, gclk_b, leaf_a, leaf_a_n, leaf_b;
  wire b0_q, b1_q, lock0_q, a0_q, hold0_q;
  wire c1_q, c0_q, lock1_q, d0_q, d1_q, entry0_q, sync1_q;

  // clock muxes and leaf drivers
  INVx1_ASAP7_75t_R u_tm_inv (.A(test_mode), .Y(tm_n));
  AO22x1_ASAP7_75t_R u_cmux_a (.A1(clk_a), .A2(tm_n), .B1(scan_clk), .B2(test_mode), .Y(gclk_a));
  AO22x1_ASAP7_75t_R u_cmux_b (.A1(clk_b), .A2(tm_n), .B1(scan_clk), .B2(test_mode), .Y(gclk_b));
  BUFx2_ASAP7_75t_R u_cbuf_a (.A(gclk_a), .Y(leaf_a));
  INVx1_ASAP7_75t_R u_cinv_a (.A(gclk_a), .Y(leaf_a_n));
  BUFx2_ASAP7_75t_R u_cbuf_b (.A(gclk_b), .Y(leaf_b));

  // chain0: clk_b_fall, then clk_a_rise
  SDFLx1_ASAP7_75t_R b0 (.CLK(leaf_b), .D(din), .SE(scan_en), .SI(si0), .QN(b0_q));
  SDFLx1_ASAP7_75t_R b1 (.CLK(leaf_b), .D(b0_q), .SE(scan_en), .SI(b0_q), .QN(b1_q));
  DLLx1_ASAP7_75t_R lulua_lockup_0 (.CLK(leaf_b), .D(b1_q), .Q(lock0_q));
  SDFHx1_ASAP7_75t_R a0 (.CLK(leaf_a), .D(b1_q), .SE(scan_en), .SI(lock0_q), .QN(a0_q));
  NAND2xp5_ASAP7_75t_R u_logic (.A(a0_q), .B(din), .Y(dout));
  HB1xp67_ASAP7_75t_R lulua_hold_0 (.A(a0_q), .Y(hold0_q));
  SDFHx1_ASAP7_75t_R a1 (.CLK(leaf_a), .D(dout), .SE(scan_en), .SI(hold0_q), .QN(so0));

  // chain1: clk_a_fall (an SDFL and an SDFH on the inverted leaf), then
  // clk_b_rise ending in the synchronizer
  SDFLx1_ASAP7_75t_R c1 (.CLK(leaf_a), .D(din), .SE(scan_en), .SI(si1), .QN(c1_q));
  SDFHx1_ASAP7_75t_R c0 (.CLK(leaf_a_n), .D(c1_q), .SE(scan_en), .SI(c1_q), .QN(c0_q));
  DHLx1_ASAP7_75t_R lulua_lockup_1 (.CLK(leaf_a_n), .D(c0_q), .Q(lock1_q));
  SDFHx1_ASAP7_75t_R d0 (.CLK(leaf_b), .D(c0_q), .SE(scan_en), .SI(lock1_q), .QN(d0_q));
  SDFHx1_ASAP7_75t_R d1 (.CLK(leaf_b), .D(d0_q), .SE(scan_en), .SI(d0_q), .QN(d1_q));
  BUFx3_ASAP7_75t_R lulua_entry_0 (.A(d1_q), .Y(entry0_q));
  SDFHx1_ASAP7_75t_R u_sync_s1 (.CLK(leaf_b), .D(async_in), .SE(scan_en), .SI(entry0_q), .QN(sync1_q));
  SDFHx1_ASAP7_75t_R u_sync_s2 (.CLK(leaf_b), .D(sync1_q), .SE(scan_en), .SI(sync1_q), .QN(so1));
endmodule
