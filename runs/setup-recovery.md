# Functional setup recovery at the route stage: first runs

The trace of the crossings group (`runs/pktbuf-crossings-trace.md`) found no
tool cell, latch clock pin or changed scan load on or beside the group's
worst paths. They sit above the flow's 85 ps setup repair margin in both
layouts, so no repair works them, and they came out 4.9 ps apart because
global placement ran again on the stitched netlist. The header parser's
first bar table (the reports of its first `make parser-all`, read again at
7bbaf4b once `shiftsim` and the endpoint report ran on the parser) showed
the same on its core clock: +75.5 ps against +79.7 ps in the reference,
with every other bar met except the `shiftsim` rows that had not run. The
worst clk_core path there held four RVT and four LVT cells among 46 SLVT
ones.

The fix is in the tool: `route --setup-reference` (specification,
"Functional setup recovery") swaps combinational cells on a short path
group's worst path to the next faster flavor, same footprint, no new cell
and no new wire, until the group is 2 ps above the reference's worst slack
in the stage's own timing. The flow passes the report of the baseline's
no-edit rerun. Both runs below rerun only the route stage on databases of
earlier full-size runs, from the stage's input (`tool/6_final.odb` with the
cts stage's SCANDEF); the reference report is a fresh `route --no-edit` on
the same run's `baseline/6_final.odb`. The figures "as sign-off reads them"
come from `flow/clock_report.tcl` on sign-off's own parasitics, as in the
bar tables.

## Packet buffer, start 5 (attempt 1 on the crossings group)

Databases of the repeat of the release run at 9489e4d. Route stage code of
c330eb6 (the recovery as first committed), run on a loaded machine:
reference no-edit 218 s, route stage 589.8 s of which recovery 121.7 s.

| Group, slow corner | Reference | Route stage before (release) | After recovery |
|---|---|---|---|
| crossings (`path delay`), sign-off parasitics | +104.7 ps | +99.8 ps | +118.7 ps |
| crossings, the stage's own timing | +104.7 ps | +99.8 ps | +118.7 ps |
| clk_core, sign-off parasitics | +87.0 ps | +102.1 ps | +102.1 ps |
| clk_in, sign-off parasitics | +110.7 ps | +152.9 ps | +152.9 ps |
| clk_eg to flops and ports, sign-off parasitics | +71.7 ps | +97.6 ps | +97.6 ps |

From `route_stage/report.txt`:

    Functional setup recovery (worst slack by path group, ps)
      group                 reference     before      after
      clk_core                   87.0      102.1      102.1
      clk_eg                     69.9        0.0        0.0
      clk_in                    123.3      138.5      138.5
      path delay                104.7       99.8      118.7
      49 cells swapped to a faster flavor (21 to _L, 28 to _SL), 0 swaps undone for hold, guard 2.0 ps

The 49 swaps lie on paths of the crossings group only (NAND2x1, OA211x2,
AND2x2 and OR3x1 six times each, BUFx2 four times). The worst paths share
the ingress FIFO's bit 32 and the writer's request logic, so the last swaps
lifted many endpoints at once and the group ended 12 ps above its target.
clk_eg read 0.0 ps here because its worst path end was a borrowing lockup
latch's data pin, and with no cell to change on that path the group was
reported stuck. The bar leaves latch data pins out, and so does the stage's
timing from 4a90d99 on.

Sign-off (`--only timing,equiv,structure,placement`) on the result:
placement, structure, equiv, electrical, parasitics, corners, exceptions,
constrained, clocks and sdc pass. Slack fails on the same functional hold
misses as the release run, unchanged by the swaps:

    fail hold/func/FF: -0.005114 ns (at least 0), g_ingress[2].u_fifo.u_sync_read.stage[3]$_DFF_P_/QN to g_ingress[2].u_fifo.u_sync_read.q[3]$_DFF_P_/D; 3 of 14847 endpoints miss, by 0.007655 ns in all
    fail hold/shift/FF: -0.001809 ns (at least 0), u_banks.g_bank[3].ram_data[9]$_DFF_P_/QN to u_banks.g_bank[3].u_ram/wd_in[9]; 2 of 9093 endpoints miss, by 0.002541 ns in all

Shift hold at the fast corner stays at 0 of 7,229 links failing (worst
+6.9 ps, the stage's own timing). The crossings bar is met on start 5 by
this attempt; the release run at 4a90d99 judges it again with every step.

## Header parser (trial)

Databases of the parser's first full-size `make parser-all` (start and
baseline as in `runs/parser-baseline.md`). Route stage code of c330eb6 and
again of 4a90d99 (the same swaps): reference no-edit 77 s, route stage
111 s and 158 s.

| Group, slow corner | Reference | Before | After recovery |
|---|---|---|---|
| clk_core, sign-off parasitics | +79.7 ps | +75.5 ps | +83.3 ps |
| clk_line, sign-off parasitics | +55.9 ps | +62.9 ps | +62.9 ps |
| crossings, sign-off parasitics | +132.7 ps | +160.2 ps | +160.2 ps |

Ten swaps (3 to LVT, 7 to SLVT) on seven cells: the clk_core path's AND3x1
and XNOR2x2 from RVT, and OR2x2, AND2x2 and three placement buffers. Sign-off
(`--only timing,equiv,structure,placement`) passes every check it ran, and
`check --structure` passes once it accepts a flavor change (it failed
first with seven "master changed" faults, which led to the rule in the
specification's Checks section).

## Packet buffer's drop (trial, and the route stage's I/O budgets)

Databases of drop run 1 (`runs/pktbuf-drop.md`, at feade4c). The first
rerun (code of 4a90d99, reference no-edit 204 s, route stage 409 s) brought
clk_core from +87.7 to +99.6 ps and the crossings group from +97.5 to
+118.0 ps with 113 swaps, but left clk_in at +112.8 ps against the
reference's +116.8 ps as sign-off reads them: the stage's own timing read
the reference's clk_in at +111.4 ps and the tool's at +118.3 ps, so it saw
no deficit there.

The cause was the order of the stage's timing sessions. They read the SDC
before the parasitics, and the test blocks' input budgets take their
reference pin from the clock arrival of the routed tree
(`at_mean_arrival`), which without the tree's wires picked another flop.
On start 5's reference the pin moved from
`g_ingress[2].u_fifo.memory[7][2]` CLK (286.1 ps) to
`g_ingress[3].u_fifo.memory[0][0]` CLK (273.5 ps), and the input path to
`g_ingress[1].u_fifo.memory[1][7]` D read +123.3 ps against sign-off's
+110.7 ps. From d44e523 the sessions read the SPEF first. The second rerun
(code of d44e523, reference no-edit 216 s, route stage 328 s) then reads
every group of the reference as sign-off does (clk_core +96.8, clk_in
+116.8, clk_eg +73.4, crossings +113.3 ps):

| Group, slow corner, sign-off parasitics | Reference | Drop run 1 | Rerun at d44e523 |
|---|---|---|---|
| clk_core | +96.8 ps | +87.7 ps | +99.6 ps |
| clk_in | +116.8 ps | +112.8 ps | +120.1 ps |
| clk_eg to flops and ports | +73.4 ps | +94.6 ps | +94.6 ps |
| crossings | +113.3 ps | +97.5 ps | +118.0 ps |

    Functional setup recovery (worst slack by path group, ps)
      group                 reference     before      after
      clk_core                   96.8       87.7       99.6
      clk_eg                     73.4       94.6       94.6
      clk_in                    116.8      112.8      120.1
      path delay                113.3       97.5      118.0
      127 cells swapped to a faster flavor (51 to _L, 76 to _SL), 0 swaps undone for hold, guard 2.0 ps

Sign-off (`--only timing,equiv,structure,placement`) passes every check
it ran but slack, which fails on the drop's three functional hold misses at
FF, unchanged (worst -7.2 ps, 3 endpoints, 12.3 ps in all, against the
reference's -12.9 ps, 8 and 48.2 ps) and on one SRAM data pin in shift mode
(-3.1 ps, not a scan endpoint). Every setup group of the drop is at or
above its reference in this rerun. These are route-stage reruns on earlier
databases; the release run judges the drop again with every step.

## Start 5 again, at the release commit

The route stage of 27e2ae4 (version 2.0.0: a cell swapped once a pass,
clock-network cells read from the clocks at their pins, the SPEF read
before the SDC) was run again on the repeat's databases before the release
run reached its own route stage, as a check that the fixed recovery runs at
full size. Reference no-edit 176 s, route stage 513 s on a loaded machine.
The reference's groups now read as sign-off reads them (clk_in +110.7 ps
where the first rerun read +123.3):

    Functional setup recovery (worst slack by path group, ps)
      group                 reference     before      after
      clk_core                   87.0      102.1      102.1
      clk_eg                     71.7       97.6       97.6
      clk_in                    110.7      152.9      152.9
      path delay                104.7       99.8      118.7
      28 cells swapped to a faster flavor (21 to _L, 7 to _SL), 0 swaps undone for hold, guard 2.0 ps

The same 118.7 ps is reached with 28 swaps instead of 49, since no cell
now takes two flavors in one pass. No endpoint got worse than the no-edit
rerun. Sign-off was not run on this result.
