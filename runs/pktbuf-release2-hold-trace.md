# Packet buffer, release 2.0: traces of the functional hold misses at FF

The release run of 2.0.0 (`runs/release-2.0.md`, commit 9acd86d) ends the
packet buffer's bar 4b at the fast corner with 7 functional endpoints that
miss hold by 13.5 ps in all (worst -4.6 ps), against the reference's 4 by
81.3 ps (worst -35.2 ps). Worst slack and the total are better than the
reference's; the count is not, so `flow/bars.py` gives the bar as not met.
All seven pass in the reference.

## How the traces were made

`flow/path_trace.tcl` of the release clone ran through the ORFS `run`
target, as the trace targets of `flow/flow.mk` call it, on the route
stage's result (`tool/route_stage/result.odb`, with
`pktbuf_func.sdc` and `pktbuf_scan_crossings.sdc`) and on the reference
(`baseline/noedit_stage/result.odb`, with `pktbuf_func.sdc`), each with the
FF parasitics of its own sign-off run, `PATH_TRACE_TO` set to the seven
endpoints, `PATH_TRACE_DELAY=min`, `PATH_TRACE_CORNER=FF`,
`PATH_TRACE_COUNT=7`; `flow/path_trace.py --count 7 --all-loads` wrote the
tables. Both traces give sign-off's slacks to 0.1 ps. A small OpenROAD
script that is not committed listed the clock net, its driver and its
sinks at every SRAM's clock pin in both databases. The stock repair counts
are from the flow's `4_1_cts` and `5_1_grt` logs.

The route stage's own timing (`timing_before`, `timing_no_edit` and the
recovery's `timing1` under `tool/route_stage`) gives the same seven slacks,
to 0.001 ps, before any route-stage edit and after the recovery's 28
swaps: the misses are in the flow's routed database, and neither the
route stage's hold cells nor its setup recovery moved them.

## Figures

| Endpoint | Tool ps | Reference ps | Launch clock, tool / ref ps | Capture clock, tool / ref ps | Data path, tool / ref ps | Cells on the data path, tool / ref |
|---|---|---|---|---|---|---|
| g_ingress[2].u_fifo.u_sync_read.q[3] D | -4.6 | +21.0 | 174.5 / 184.8 | 214.9 / 218.4 | 7.0 / 7.0 | 1 / 1 |
| u_banks.g_bank[2].u_ram/wd_in[23] | -3.8 | +27.8 | 174.2 / 173.6 | 229.9 / 221.9 | 75.4 / 106.1 | 2 / 8 |
| u_banks.g_bank[2].u_ram/wd_in[1] | -2.1 | +25.0 | 176.9 / 173.8 | 229.9 / 221.9 | 70.3 / 105.1 | 2 / 8 |
| u_banks.g_bank[3].u_ram/wd_in[17] | -1.7 | +20.9 | 176.8 / 174.8 | 220.2 / 215.8 | 63.8 / 87.4 | 2 / 6 |
| u_banks.g_bank[2].u_ram/wd_in[28] | -1.0 | +24.9 | 177.0 / 176.1 | 229.9 / 221.9 | 76.5 / 103.0 | 2 / 8 |
| u_banks.g_bank[3].u_ram/wd_in[0] | -0.2 | +10.4 | 178.7 / 176.1 | 220.2 / 215.8 | 62.7 / 71.4 | 3 / 5 |
| u_banks.g_bank[2].u_ram/wd_in[11] | -0.1 | +26.2 | 174.2 / 173.0 | 229.9 / 221.9 | 78.0 / 105.1 | 2 / 8 |

Clock figures are the arrivals at the launching flop's and the capturing
pin's clock pin; the data path is the sum of cell and wire delay after the
launching flop's output.

## Causes

- The synchronizer pair (`u_sync_read.stage[3]` to `q[3]`): the same kind
  as release 1.0's miss at this endpoint (-5.1 ps) and the drop's
  synchronizer misses (`runs/pktbuf-drop-hold-trace.md`). The data path
  is one inverter of 7.0 ps in both results, and no repair may add to it
  (the stages are dont-touch). Clock reconvergence pessimism removal is
  -14.7 ps in the tool's result against -33.0 ps in the reference, so the
  two stages share 18.3 ps less of their clock path: the stock tree put
  them on different branches. The launching stage drives the tool's link
  buffer `lulua_sync69_link1` (a BUFx2 input) beside the inverter, where
  the reference's stock stitcher put the next stage's SI pin.
- The six SRAM data pins, in banks 2 and 3: every SRAM sits alone with
  three others on a BUFx24 leaf of the clk_core tree, the same leaves with
  the same sinks in both databases (banks 2 to 5 on
  `clkbuf_leaf_1_core_clock`). Their clock still arrives 8.0 ps later
  (banks 2) and 4.4 ps later (bank 3) in the tool's result, from the trunk
  that the stock tree builder laid over the tool's placement. The launching
  flops' clock arrives within 3 ps of the reference's. The larger term is
  the data path: the stock hold repair put one HB4xp67 after each
  launching flop in the tool's flow, 25 to 35 ps less delay than the four
  to seven BUFx2 hold buffers it put on the same paths in the baseline's
  flow, where four of them carry the numbers of the post-tree repair's
  later passes. The baseline's post-tree repair inserted 5,023 hold
  buffers for 2,221 failing endpoints, the tool's 1,840 for 1,564, and
  the repairs after global routing 152 and 100. No tool cell is on any of
  the six paths. Beside the hold buffer, two launching nets carry a tool
  buffer's input (`lulua_sync21_entry` on `ram_data[1]`,
  `lulua_chain3_iso852` on `ram_data[28]`), two an SI pin of the tool's
  order and two no scan load; in the reference four carry the stock
  stitcher's SI pin. A BUFx2 input is a lighter load than a long scan
  link, so such a launching flop is a little faster in the tool's
  result.
- Sign-off's timing views of the SRAM are typical only at every corner, so
  sign-off marks every path that touches `fakeram7_256x32` as an
  estimate; the same six pins also miss in shift mode at FF (by 8.9 ps in
  all, worst -3.8 ps), where they are not scan endpoints.

The trace shows which terms differ, not why the stock repair stopped at
one hold buffer in the tool's flow: its target is the flow's 10 ps hold
margin on its own estimates at the tree and at global routing, and the
routed slack of these six is 10.1 to 13.8 ps below that margin. Release
1.0's repeat at 9489e4d, without the isolation of long links, ended with
`wd_in[23]` at -0.7 ps and the other five at +1.2 to +30.0 ps in the
tool's result, so the SRAM data pins were already close to zero there.
The isolation changes the launching nets' loads and the placement that the
stock tree and repair work on; whether it is what moved the five pins
below zero was not run apart.

No fix was made: the route stage adds cells only on scan paths, and its
flavor swaps go to faster flavors only, while these paths' cells are RVT,
the slowest flavor the platform has, and minimum size. The miss is listed
in the known issues.
