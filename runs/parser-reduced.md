# Reduced header parser through the tool's flow

The reduced parser (`params_reduced.txt`: 32-bit line words, IPv4 without
options, FIFO depths 4 and 2) was taken from RTL to a routed database
through the tool's flow, with the place stage at the stitching point and the
cts stage after the tree, as CI does for the reduced packet buffer:

    make ci-start CI_BLOCK=parser CI_BUILD=build/ci-parser CI_CORES=4
    make ci-tool CI_BLOCK=parser CI_BUILD=build/ci-parser CI_CORES=4
    make ci-checks CI_BLOCK=parser CI_BUILD=build/ci-parser

It was built from the files of d2d53a8, whose constraints had clk_core at
1.0 ns and clk_line at 0.7 ns and whose frame buffer took words straight
from the line FIFO. Both changed before the full-size start (see
`runs/parser-start.md`). The machine was shared with the release run and
another block's flow at a load of 15 to 24 on 15 cores.

| Step | Result |
|---|---|
| start (synthesis, floorplan, global placement without IOs) | 104 s; 10,925 cells, 2,829 scan flops, 1,755 um2 with taps, 49% of the 64 um die's core |
| place stage | 2.8 s; 4 chains of 707 or 708 bits (0.106% largest deviation), 1 lockup latch (DLLx1, clk_core to clk_line), 37 added cells, 2.84 um2 |
| stock placement after stitching | 93 s |
| tree, cts stage, post-tree repair | 78 s; the cts stage took 15.5 s |
| global route, detailed route, fill | 929 s; 0 violations after the last iteration, 296 hold buffers (239 after the tree, 57 at global route) |
| final report and GDS | 67 s |
| `check` on `6_final.v` | PASS (4 chains, 2829 bits, 1 latches) |
| `check --structure` on the place result against the start | PASS (37 added instances, 10974 base nets) |
| `measure` on `6_final.odb` | 2,664.9 um of scan-connection wire on 3,162 nets, 707 to 708 bits, 1 group change, none without a latch |
| `shiftsim` on `6_final.v` | PASS (4 chains, 2829 bits, 14 loads, 10620 clocks) |

The cts stage's own figures, from its report:

    input_order:  2834 links, 11 below zero, worst -2.518 ps, 3906.5 um
    reordered:    2834 links, 0 below zero, worst +0.015 ps, 3209.9 um
    after hold cells, below 0: 0, below the estimation error: 0
    lulua_chain2_cts_lockup0 DLLx1_ASAP7_75t_R from u_l4.desc\[57\]$_DFF_P_ to u_egress.out_data\[40\]$_DFFE_PP_, clock clknet_leaf_55_core_clock (polarity 0), transparent while the root is low

Neither stage failed on the parser, and neither needed a setting that the
packet buffer does not use. The reduced parser has two rising-edge groups
and 18 two-stage synchronizers, so the chains carry one latch and 18
segments, each behind its entry buffer.

## Not run

No baseline was built for the reduced parser, so the scan wirelength has
nothing to be compared with here, and the route stage was not run. The
reduced flow reports no timing (`SKIP_REPORT_METRICS = 1`) and signoff was
not run on it. The run has not been repeated on the RTL with the word
register.
