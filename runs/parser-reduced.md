# Reduced header parser through the tool's flow

The reduced parser (`params_reduced.txt`: 32-bit line words, IPv4 without
options, FIFO depths 4 and 2) was taken from RTL to a routed database
through the tool's flow, with the place stage at the stitching point and the
cts stage after the tree, as CI does for the reduced packet buffer:

    make ci-start CI_BLOCK=parser CI_BUILD=build/ci-parser CI_CORES=4
    make ci-tool CI_BLOCK=parser CI_BUILD=build/ci-parser CI_CORES=4
    make ci-checks CI_BLOCK=parser CI_BUILD=build/ci-parser

## Run 2, on the frozen files

Built from the files of c14c144, the full-size start's frozen RTL and
constraints (clk_core 1.15 ns, clk_line 0.75 ns), on 4 cores while the
machine was shared with the release run and another block's flow.

| Step | Result |
|---|---|
| start (synthesis, floorplan, global placement without IOs) | 134 s; 11,042 cells, 2,865 scan flops, 1,780 um2 with taps, 50% of the 64 um die's core |
| place stage | 2.4 s; 4 chains of 716 or 717 bits (0.10% largest deviation), 1 lockup latch (DLLx1, clk_core to clk_line), 37 added cells, 2.84 um2 |
| stock placement after stitching | 80 s |
| tree, cts stage, post-tree repair | 190 s; the cts stage took 18.2 s |
| global route, detailed route, fill | 878 s; 0 violations after the last iteration, 277 hold buffers (214 after the tree, 63 at global route) |
| final report and GDS | 60 s |
| `check` on `6_final.v` | PASS (4 chains, 2865 bits, 1 latches) |
| `check --structure` on the place result against the start | PASS (37 added instances, 11091 base nets) |
| `measure` on `6_final.odb` | 2,695.7 um of scan-connection wire on 3,183 nets, 716 to 717 bits, 1 group change, none without a latch |
| `shiftsim` on `6_final.v` | PASS (4 chains, 2865 bits, 14 loads, 10755 clocks) |

The whole flow took 22 minutes. The cts stage's own figures, from its
report:

    input_order:  2870 links, 5 below zero, worst -1.72 ps, 4276.0 um
    reordered:    2870 links, 0 below zero, worst +0.27 ps, 3346.7 um
    after hold cells, below 0: 0, below the estimation error: 0
    lulua_chain2_cts_lockup0 DLLx1_ASAP7_75t_R from u_desc_fifo.memory\[1\]\[66\]$_DFFE_PP_ to u_egress.out_data\[67\]$_DFFE_PP_, clock clknet_leaf_48_core_clock (polarity 0), transparent while the root is low

Neither stage failed on the parser, and neither needed a setting that the
packet buffer does not use. The reduced parser has two rising-edge groups
and 18 two-stage synchronizers, so the chains carry one latch and 18
segments, each behind its entry buffer.

## Run 1, on the earlier RTL

Built from the files of d2d53a8, whose constraints had clk_core at 1.0 ns
and clk_line at 0.7 ns and whose frame buffer took words straight from the
line FIFO (10,925 cells, 2,829 scan flops, 49% utilization). It gave the
same picture: 4 chains of 707 or 708 bits with one latch, 11 predicted
failing links cut to 0 by the cts stage's reorder (3,906.5 to 3,209.9 um),
no hold cells, 0 routing violations, and `check`, `check --structure`,
`measure` (2,664.9 um on 3,162 nets) and `shiftsim` passing. The flow took
21 minutes.

## Not run

No baseline was built for the reduced parser, so the scan wirelength has
nothing to be compared with here, and the route stage was not run. The
reduced flow reports no timing (`SKIP_REPORT_METRICS = 1`) and signoff was
not run on it.
