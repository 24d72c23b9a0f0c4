# Packet buffer: traces of the crossings group and of the new functional hold misses

These traces read the databases of a repeat of the release run (run
"repeat at 9489e4d" in `runs/pktbuf-release.md`), whose figures match the
release run's to the digit: the route stage's result (`tool/route_stage/result.odb`)
and the reference, the no-edit rerun on the baseline's routed database
(`baseline/noedit_stage/result.odb`). Both are timed with sign-off's own
parasitics and the functional SDC that sign-off reads for each (the tool's
adds `pktbuf_scan_crossings.sdc`). The tables were written by
`flow/path_trace.tcl` and `flow/path_trace.py` (`make pktbuf-trace-crossings`
for the crossings group; the same scripts with `PATH_TRACE_TO`, `PATH_TRACE_DELAY=min`
and `PATH_TRACE_CORNER=FF` for the hold misses); the tables below are cut
from their output. "Tool cells on path" counts cells with the tool's prefix
on the data path. "Scan loads beside" counts SI pins, tool cells and latch
clock pins on the output nets of the data path and on the nets of both clock
paths. "Largest move" is the largest distance that a cell of the path moved
between the two layouts.

## Crossings group, slow corner

The group holds the set_max_delay paths between the clocks
(`-ignore_clock_latency`), so clock arrival does not enter the slack. Every
one of the 20 worst paths in both results starts at bit 32 of an ingress
FIFO word (`g_ingress[*].u_fifo.memory[*][32]`, launched by clk_in and read
in the clk_core domain under the qualified crossing) and runs through the
writer's table request, the arbiter and a reader's deficit or page register
(`g_egress[*].u_reader.*`) or an SRAM address register, 18 to 21 cells deep.

Tool result:

| # | Endpoint | Startpoint | Launch, capture | Slack ps | Cells, cell ps, wire ps | Tool cells on path | Scan loads beside | Largest move um |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | g_egress[2].u_reader.deficit[1][4]$_SDFFCE_PN0P_/D | g_ingress[1].u_fifo.memory[0][32]$_DFFE_PP_/QN | clk_in, clk_core | +99.8 | 19, 860.4, 25.7 | 0 | 0 | 105.9 |
| 2 | g_egress[3].u_reader.table_page[3]$_DFFE_PP_/D | g_ingress[0].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +100.5 | 18, 840.9, 35.5 | 0 | 1 | 92.8 |
| 3 | _106068_/D | g_ingress[0].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +100.8 | 21, 831.1, 45.3 | 0 | 1 | 100.5 |
| 4 | g_egress[1].u_reader.deficit[1][5]$_SDFFCE_PN0P_/D | g_ingress[0].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +101.4 | 20, 843.1, 44.3 | 0 | 1 | 100.5 |
| 5 | g_egress[3].u_reader.deficit[1][5]$_SDFFCE_PN0P_/D | g_ingress[0].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +101.6 | 18, 847.9, 39.5 | 0 | 1 | 119.9 |
| 6 | g_egress[1].u_reader.table_page[1]$_DFFE_PP_/D | g_ingress[0].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +101.8 | 21, 831.1, 44.3 | 0 | 1 | 100.5 |
| 7 | g_egress[1].u_reader.deficit[0][5]$_SDFFCE_PN0P_/D | g_ingress[0].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +101.9 | 20, 842.1, 44.3 | 0 | 1 | 100.5 |
| 8 | g_egress[3].u_reader.deficit[0][5]$_SDFFCE_PN0P_/D | g_ingress[0].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +102.2 | 18, 847.9, 38.5 | 0 | 1 | 120.0 |
| 9 | g_ingress[1].u_writer.page[7]$_DFFE_PP_/D | g_ingress[1].u_fifo.memory[0][32]$_DFFE_PP_/QN | clk_in, clk_core | +102.4 | 19, 849.8, 31.3 | 0 | 0 | 105.9 |
| 10 | g_egress[2].u_reader.deficit[0][4]$_SDFFCE_PN0P_/D | g_ingress[1].u_fifo.memory[0][32]$_DFFE_PP_/QN | clk_in, clk_core | +102.9 | 19, 857.4, 25.7 | 0 | 0 | 105.9 |
| 11 | _106074_/D | g_ingress[0].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +103.9 | 21, 829.1, 45.3 | 0 | 1 | 100.5 |
| 12 | g_egress[1].u_reader.table_page[7]$_DFFE_PP_/D | g_ingress[0].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +104.0 | 21, 829.1, 45.3 | 0 | 1 | 100.5 |
| 13 | u_banks.g_bank[7].ram_address[2]$_DFF_P_/D | g_ingress[1].u_fifo.memory[0][32]$_DFFE_PP_/QN | clk_in, clk_core | +105.2 | 18, 843.3, 34.8 | 0 | 0 | 105.9 |
| 14 | _106072_/D | g_ingress[0].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +105.4 | 21, 827.1, 44.3 | 0 | 1 | 100.5 |
| 15 | g_egress[1].u_reader.table_page[5]$_DFFE_PP_/D | g_ingress[0].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +105.5 | 21, 827.1, 44.3 | 0 | 1 | 100.5 |
| 16 | g_ingress[1].u_writer.spare_valid$_SDFF_PN0_/D | g_ingress[1].u_fifo.memory[0][32]$_DFFE_PP_/QN | clk_in, clk_core | +106.7 | 19, 848.8, 30.3 | 0 | 0 | 105.9 |
| 17 | g_ingress[1].u_writer.op_first[2]$_DFFE_PP_/D | g_ingress[1].u_fifo.memory[0][32]$_DFFE_PP_/QN | clk_in, clk_core | +107.7 | 18, 845.8, 35.3 | 0 | 0 | 105.9 |
| 18 | _106078_/D | g_ingress[0].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +108.0 | 18, 847.9, 34.5 | 0 | 1 | 92.8 |
| 19 | g_ingress[1].u_writer.op_first[3]$_DFFE_PP_/D | g_ingress[1].u_fifo.memory[0][32]$_DFFE_PP_/QN | clk_in, clk_core | +108.9 | 18, 845.8, 35.3 | 0 | 0 | 105.9 |
| 20 | g_ingress[1].u_writer.op_first[1]$_DFFE_PP_/D | g_ingress[1].u_fifo.memory[0][32]$_DFFE_PP_/QN | clk_in, clk_core | +109.1 | 18, 844.8, 35.3 | 0 | 0 | 105.9 |

Reference:

| # | Endpoint | Startpoint | Launch, capture | Slack ps | Cells, cell ps, wire ps | Tool cells on path | Scan loads beside | Largest move um |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | g_egress[1].u_reader.table_page[5]$_DFFE_PP_/D | g_ingress[2].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +104.7 | 20, 840.4, 33.3 | 0 | 1 | 95.7 |
| 2 | _106072_/D | g_ingress[2].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +104.7 | 20, 840.4, 33.3 | 0 | 1 | 95.7 |
| 3 | g_egress[3].u_reader.deficit[0][5]$_SDFFCE_PN0P_/D | g_ingress[1].u_fifo.memory[1][32]$_DFFE_PP_/QN | clk_in, clk_core | +110.0 | 19, 828.9, 56.0 | 0 | 1 | 155.2 |
| 4 | g_egress[1].u_reader.table_page[2]$_DFFE_PP_/D | g_ingress[2].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +110.1 | 20, 837.4, 33.3 | 0 | 1 | 95.7 |
| 5 | _106069_/D | g_ingress[2].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +110.1 | 20, 837.4, 33.3 | 0 | 1 | 95.7 |
| 6 | g_egress[1].u_reader.table_page[4]$_DFFE_PP_/D | g_ingress[2].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +110.3 | 20, 837.4, 33.3 | 0 | 1 | 95.7 |
| 7 | _106071_/D | g_ingress[2].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +110.3 | 20, 837.4, 33.3 | 0 | 1 | 95.7 |
| 8 | g_egress[3].u_reader.deficit[1][5]$_SDFFCE_PN0P_/D | g_ingress[1].u_fifo.memory[1][32]$_DFFE_PP_/QN | clk_in, clk_core | +110.7 | 19, 827.9, 56.0 | 0 | 1 | 155.2 |
| 9 | g_egress[1].u_reader.table_page[3]$_DFFE_PP_/D | g_ingress[2].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +111.0 | 20, 837.4, 33.3 | 0 | 1 | 95.7 |
| 10 | _106070_/D | g_ingress[2].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +111.0 | 20, 837.4, 33.3 | 0 | 1 | 95.7 |
| 11 | _106059_/D | g_ingress[1].u_fifo.memory[1][32]$_DFFE_PP_/QN | clk_in, clk_core | +112.3 | 21, 848.4, 27.5 | 0 | 1 | 105.9 |
| 12 | g_egress[3].u_reader.deficit[1][0]$_SDFFCE_PN0P_/D | g_ingress[1].u_fifo.memory[1][32]$_DFFE_PP_/QN | clk_in, clk_core | +114.5 | 19, 819.9, 55.0 | 0 | 1 | 155.2 |
| 13 | _106081_/D | g_ingress[1].u_fifo.memory[1][32]$_DFFE_PP_/QN | clk_in, clk_core | +115.0 | 19, 819.9, 45.0 | 0 | 1 | 106.2 |
| 14 | g_egress[3].u_reader.deficit[0][0]$_SDFFCE_PN0P_/D | g_ingress[1].u_fifo.memory[1][32]$_DFFE_PP_/QN | clk_in, clk_core | +115.3 | 19, 818.9, 55.0 | 0 | 1 | 155.2 |
| 15 | g_egress[3].u_reader.table_page[6]$_DFFE_PP_/D | g_ingress[1].u_fifo.memory[1][32]$_DFFE_PP_/QN | clk_in, clk_core | +115.7 | 19, 819.9, 45.0 | 0 | 1 | 106.2 |
| 16 | g_egress[1].u_reader.deficit[0][5]$_SDFFCE_PN0P_/D | g_ingress[2].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +115.9 | 19, 835.4, 43.3 | 0 | 1 | 96.3 |
| 17 | _106067_/D | g_ingress[2].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +116.3 | 20, 837.4, 35.3 | 0 | 1 | 95.7 |
| 18 | g_egress[1].u_reader.table_page[0]$_DFFE_PP_/D | g_ingress[2].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +116.8 | 20, 837.4, 35.3 | 0 | 1 | 95.7 |
| 19 | _106075_/D | g_ingress[1].u_fifo.memory[1][32]$_DFFE_PP_/QN | clk_in, clk_core | +116.9 | 19, 817.9, 45.0 | 0 | 1 | 106.2 |
| 20 | _106073_/D | g_ingress[2].u_fifo.memory[4][32]$_DFFE_PP_/QN | clk_in, clk_core | +117.4 | 20, 836.4, 35.3 | 0 | 1 | 95.7 |

| Over the 20 worst paths | Tool result | Reference |
|---|---|---|
| slack | +99.8 to +109.1 ps | +104.7 to +117.4 ps |
| data arrival (mean) | 1,238.3 ps | 1,254.3 ps |
| cell delay (mean) | 842.0 ps | 832.7 ps |
| wire delay (mean) | 38.0 ps | 40.0 ps |
| cells on the path (mean) | 19.3 | 19.6 |
| distinct cells by flavor (SLVT, LVT, RVT) | 52, 14, 29 of 95 | 47, 16, 17 of 80 |
| tool cells on a path | 0 | 0 |
| lockup latch clock pins beside a path | 0 | 0 |

Findings:

- No cell that the tool added lies on any of the 40 paths or on a net of
  them, and no lockup latch loads their clock nets. The scan loads beside
  them are the SI pins that the chains hang on the FIFO words' QN nets, one
  on most paths in either result.
- The cells of the paths moved 35 to 155 um between the two layouts. Global
  placement runs after stitching, with the scan nets in the netlist, so the
  tool's chains (34% less scan wire than the stock stitcher's) lead it to a
  different placement of the whole block, and the repair works on that.
- The tool's worst paths have the same depth and wire delay as the
  reference's and 9 ps more cell delay, with more RVT cells. All of them
  sit above the flow's setup repair margin (`SETUP_SLACK_MARGIN` 85 ps), so
  the repair never worked them in either variant, and their slack is what
  synthesis's flavors and the placement give.
- The same group moved by 2.5 ps between run 5 and the release run, whose
  placements are identical and whose trees differ only by the cts stage's
  code. The difference of 4.9 ps is of that size.

No attempt to close the group has been made yet. The trace points at the
layout as a whole, not at a scan object that the tool could move, so a fix
must act on the paths themselves. The candidate is a route-stage step that
keeps every functional path group at or above the reference's figure by
swapping cells on the group's worst paths to a faster flavor of the same
footprint, within the setup margin and the area cap, which needs the
reference's figures as an input of the stage.

## New functional hold misses, fast corner

Sign-off fails `hold/func/FF` on the tool's result with 3 endpoints that all
pass in the reference (`flow/bars.py` lists them from the endpoint reports):

| Endpoint | Tool ps | Reference ps |
|---|---|---|
| g_ingress[2].u_fifo.u_sync_read.q[3]$_DFF_P_/D | -5.1 | +21.0 |
| u_banks.g_bank[3].u_ram/wd_in[9] | -1.8 | +16.6 |
| u_banks.g_bank[2].u_ram/wd_in[23] | -0.7 | +27.8 |

The reference fails four others (worst -35.2 ps), none of which fails in
the tool's result.

Synchronizer stage pair `g_ingress[2].u_fifo.u_sync_read.stage[3]` to
`q[3]` (the data path is one inverter, 6.2 ps in both):

| Term (ps) | Tool result | Reference | Effect on the tool's slack |
|---|---|---|---|
| launch clock arrival (early) | 175.4 | 184.8 | -9.4 |
| clock to output | 30.5 | 31.0 | -0.5 |
| capture clock arrival (late) | 216.2 | 218.4 | +2.2 |
| common path pessimism removed | 14.8 | 33.0 | -18.2 |
| hold time of the flop | 5.8 | 5.6 | -0.2 |
| hold uncertainty | 10.0 | 10.0 | 0 |
| slack | -5.1 | +21.0 | -26.1 in all |

Both flops sit 3.3 um apart in the tool's layout (at x = 70 um) and 0.7 um
apart in the reference's (at x = 3 um). In the reference they share the
clock leaf net `clknet_leaf_74_core_clock_regs`, in the tool's result they
hang on `clknet_leaf_82` and `clknet_leaf_120`, whose only common point is
the root buffer's net, so the tree's own skew between them is no longer
removed. No tool cell or latch clock pin is on either clock path. The
tool's inside link buffer `lulua_sync69_link1` is a load of the stage's QN
net, in place of the SI pin of `q[2]` in the reference, and slows that net,
which helps hold. The net into `q[3]`'s D pin lies between two stages and
is dont-touch, so neither the stock repair nor any stage of the tool may
put a hold cell on it. The miss comes from the clock tree's clustering of
the tool's layout, not from a cell or connection that the tool made.

SRAM write data `ram_data[9]` and `ram_data[23]` to `wd_in` (the
fakeram's hold check is 50 ps, 55 ps with the 10% derate): the clock terms
are within 3 ps of the reference's. In the reference the stock post-tree
repair put a string of three or four hold buffers on each path (arrival
287.9 and 305.2 ps), in the tool's flow none on `wd_in[9]` and one HB4 on
`wd_in[23]` (arrival 270.4 and 281.1 ps), because the estimated slack at
the repair was above its 10 ps margin. Routing then took 1.8 and 0.7 ps
more than the estimate. The tool added no cell on or beside these paths.
Its route stage closes scan links only, so it left them. Closing functional
hold misses that the stock repair leaves after routing, on nets that are
not dont-touch, is the route-stage step that would fix both, and it is
listed in the known issues.
