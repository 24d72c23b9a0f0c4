# pktbuf with lulua-scan

The tool's flow on the frozen start: `lulua-scan place` at the stitching
point, the same stock steps as the baseline, `lulua-scan cts` between the
tree and the stock post-tree repair, the stock repair, routing and the
final steps, then `lulua-scan route` on the routed database.

    make pktbuf-tool-flow          # place, the stock steps, cts, the stock repair, routing
    make pktbuf-route              # route on tool/6_final.odb
    make pktbuf-noedit             # route --no-edit on both routed databases
    make pktbuf-report-tool SIGNOFF_ONLY=slack,electrical,routing

## Run 5: the whole flow on start 5

The flow ran beside baseline run 5 (`runs/pktbuf-baseline.md`) on 8 cores
each. The place and cts stages ran the tool files of commit fea3fcd (the
link buffers of R23; later commits to 7e4019c change no tool file), the
flow files of 7297220 with the flow target of fea3fcd. Signoff timing is
extracted, with a 5% derate and 10% on the SRAMs. The comparison is with
baseline run 5. The no-edit rerun on the baseline's routed database (the
reference of the bars) found nothing to reroute, so its database is the
baseline's with the fillers taken out and put back, and the baseline's
signoff figures stand for it; signoff was not run on it separately.

The route stage's first run stopped: its confined ECO detailed route hit
DRT-0218 (a guide piece of a net that keeps its wire, cut to the window,
reaching none of its pins: `net7962`, `net8271`), and the in-session
fallback to the whole die then failed on the router's state. The confined
route was switched off (8ff46cd) and `make pktbuf-route` was run again at
that commit, routing the whole die:

| Route stage figure | Value |
|---|---|
| links below the 5 ps target before, below 0 | 2, 1 (worst -5.9 ps, the link into `scan_out[7]` through its port buffer) |
| hold cells | 2 HB1 cells, 0.117 um2, one round, no endpoint worse than the no-edit rerun |
| links after, route's own extraction and timing | 0 below 0, 0 below the target, worst +6.1 ps |
| functional hold at the fast corner, route's own timing | -4.67 ps before, -4.69 ps after (the synchronizer D path) |
| ECO detailed route | whole die, 0 violations, routed wirelength 359,942 um |
| run time | 2,433 s, over the 20-minute budget: detailed route 2,077 s on 8 threads beside other runs, extraction 58 s and timing 102 s after it, the same before it |

The bar figures below are those of the route stage's result
(`tool/route_stage/result.odb`, signoff `--only slack,routing` and the
reports of `make pktbuf-report-tool-route` at 8ff46cd) where a row says so,
and otherwise of the routed database before `route`, which differs from it
by the two hold cells.

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.004694 ns (at least 0), g_ingress[2].u_fifo.u_sync_read.stage[3]$_DFF_P_/QN to g_ingress[2].u_fifo.u_sync_read.q[3]$_DFF_P_/D; 3 of 14847 endpoints miss
            fail hold/shift/FF: -0.002797 ns (at least 0), u_banks.g_bank[3].ram_data[9]$_DFF_P_/QN to u_banks.g_bank[3].u_ram/wd_in[9]; 2 of 9093 endpoints miss
    PASS  routing      4 of 4 items passed
    shift hold at the fast corner: 0 of 7229 scan endpoints failing, worst 6.1 ps, 0 untimed
    setup by clock: clk_core 108.0 ps (7.7%), clk_in 151.7 ps (13.9%), clk_eg 94.2 ps (7.9%, to out_data[11]); crossings 102.0 ps
    scan-connection wirelength: 12316.0 um on 8537 nets; added cells: 313, 23.809 um2

The two shift-mode misses are SRAM data pins, which are not scan
endpoints.

| Bar | Tool | Baseline run 5 | Judge |
|---|---|---|---|
| shift hold on scan paths at the fast corner | after `route`: 0 of 7,229 failing, worst +6.1 ps (before it: 1, -0.8 ps, the link into `scan_out[7]`) | 2 of 7,226, worst -35.2 ps | `flow/scan_report.tcl` on signoff's FF parasitics |
| a lockup latch at every group change | 3 changes, 3 latches; `check` passes | no chain changes group | `lulua-scan measure`, `lulua-scan check` on `6_final.v` |
| chain lengths within 2% of the mean | 902 or 903 bits, 0.083% | 144 to 1,246 bits | `lulua-scan measure` |
| scan-connection wirelength at least 10% below the baseline's | 12,316 um on 8,535 nets, 34.0% below | 18,665 um on 9,464 nets | `lulua-scan measure` on both |
| functional setup, slow corner, worst by clock | clk_core +108.1 ps, clk_in +151.7, clk_eg +94.1 (to flops and ports), crossings +102.3; TNS 0 | clk_core +87.0, clk_in +110.7, clk_eg +71.7, crossings +104.7; TNS 0 | `flow/clock_report.tcl` on signoff's SS parasitics |
| functional hold, fast corner | 3 of 14,847 endpoints fail, worst -4.7 ps | 4 of 14,846, worst -35.2 ps | signoff func/FF |
| DRC, overflow | 0 router markers, signoff routing passed; 0 overflow | the same | signoff, `5_1_grt.log` |
| added cell area, three change lists | 23.81 um2 (place 13.92, cts 9.75, route 0.12), 0.31% of the baseline's 7,765 um2 | | `lulua-scan measure`, the stage reports |
| standard-cell area | 7,592 um2, 60,866 cells | 7,765 um2, 64,000 cells | `6_report.json` |
| functional logic equal with scan off | signoff equiv passed 6 of 6 | passed 6 of 6 | `signoff --only equiv` |
| chains shift in the SCANDEF's order | PASS on `6_final.v` in the default mode: 8 chains, 7,218 bits, 15 loads, 14,448 clocks; PASS on the route stage's `result.v` in the whole-netlist mode (`--full`, run afterwards) | | `lulua-scan shiftsim` |
| added cells only on scan paths | `check --structure` of the route stage's result against its input: PASS, 313 added instances (run afterwards) | | `lulua-scan check --structure` |
| run time | place 20.5 s, cts 80.2 s, route 2,433 s (budgets 3, 5 and 20 minutes; route over) | | stage reports |

Shift hold on scan paths through the flow, fast corner:

| Point | Failing links | Worst | Source |
|---|---|---|---|
| after `place`, on the built tree | 640 of 7,229 | -89.7 ps | cts report, input order (predicted) |
| after the `cts` reorder | 144 | -88.8 ps | cts report (predicted) |
| after the `cts` hold cells (126 cells) | 26 | | cts report (predicted) |
| after the stock repair and routing | 1 | -0.8 ps | signoff parasitics, `flow/scan_report.tcl` |
| after `route` | 0 | +6.1 ps | signoff parasitics, `flow/scan_report.tcl` |

The clk_eg group's worst setup path ends at the D pin of
`lulua_chain4_cts_lockup0` with 0 ps, because signoff lets the transparent
latch borrow; `flow/clock_report.tcl` now lists such latch pins and gives
the worst path to a flop or port.

The stock post-tree repair inserted 1,846 hold buffers (92 more at global
route) against the baseline's 5,023 and 152: the cts stage's reorder and
its 126 cells left 26 predicted failing links where the place order had
640, and the tool's flow now reads the scan-only crossing constraints. The
tool's database ends with 3,134 fewer cells and 173 um2 less standard-cell
area than the baseline's.

From signoff on `tool/6_final.odb`:

    FAIL  slack        33 of 36 items passed
            fail hold/func/FF: -0.004671 ns, g_ingress[2].u_fifo.u_sync_read.stage[3]$_DFF_P_/QN to g_ingress[2].u_fifo.u_sync_read.q[3]$_DFF_P_/D; 3 of 14847 endpoints miss
            fail hold/shift/FF: -0.002542 ns, u_banks.g_bank[3].ram_data[9]$_DFF_P_/QN to u_banks.g_bank[3].u_ram/wd_in[9]; 2 of 9093 endpoints miss
            fail output_hold/shift/FF: -0.000756 ns, g_ingress[1].u_fifo.memory[7][16]$_DFFE_PP_/QN to scan_out[7]; 1 of 156 endpoints miss
    FAIL  electrical   7 of 13 items passed (35 pins over the 0.32 ns slew limit at FF, worst 0.334 ns)
    PASS  routing      4 of 4 items passed
    PASS  equiv        6 of 6 items passed

`flow/scan_report.tcl`:

    chain bits: total 7218, min 902, max 903
    shift hold at the fast corner: 1 of 7229 scan endpoints failing, worst -0.8 ps, 0 untimed

### Checks run afterwards on the same databases

These ran on the kept databases of run 5 while the release run was being
built, with the package and sign-off limits of a0f7e0e (the functional SDC
list, and the crossing entry for scan-out ports):

| Check | Result |
|---|---|
| `check` on the route stage's `result.v` and `scan.def` | PASS, 8 chains, 7,218 bits, 3 latches |
| `check --structure`, `result.v` against the route stage's input `6_final.v` | PASS, 313 added instances, 57,574 base nets |
| `shiftsim --full` on the route stage's `result.v` | PASS, 8 chains, 7,218 bits, 15 loads, 14,448 clocks, 101.7 minutes under nice beside two flows |
| signoff on the route stage's result, `--only timing,routing,placement,structure,crossings,equiv` | 11 pass (clocks, constrained, exceptions, sdc, crossings, structure, equiv, placement, routing, corners, parasitics); slack and electrical fail as above |
| signoff on the no-edit rerun of the baseline (the reference), same checks | 10 pass; slack (4 functional hold misses, worst -35.2 ps), electrical (16 slew pins) and crossings (the stock stitcher's chains end at synchronizer source registers) fail |
| `route` with the confined ECO route on a copy of the same input | 840 s, the same two cells, 0 violations, worst +6.1 ps (`runs/pktbuf-route-time.md`) |

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          24 of 24 items passed
    PASS  crossings    7 of 7 items passed
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.004694 ns ... 3 of 14847 endpoints miss
            fail hold/shift/FF: -0.002797 ns ... u_banks.g_bank[3].u_ram/wd_in[9]; 2 of 9093 endpoints miss
    FAIL  electrical   7 of 13 items passed (35 pins over 0.32 ns at FF, worst 0.3336 ns)

The reference's functional hold is worse than the tool's at every corner
(SS -14.0 ps against +18.9 ps, FF -35.2 against -4.7 ps), its setup figures
are the baseline's, and both route with 0 DRC markers.

### What failed

- The route stage's run time on the whole die: 40.6 minutes against 20.
  The confined ECO route brought the same ECO to 14.0 minutes afterwards.
- The functional hold miss inside a synchronizer (stage to second stage D,
  a functional path on the dont-touch net between the stages, -4.7 ps)
  stays; it is not a scan link and no stage may edit it.
- Slew at the fast corner: 35 pins over the limit against the reference's
  16, by at most 14 ps, on functional logic. Electrical is not one of the
  bars; it is listed.
- Not run on these databases: signoff's drc and lvs decks.

## Run 4: the place stage alone

The tool's flow on the frozen start: `lulua-scan place` at the stitching
point, then the same stock steps as the baseline, with every repair on.
The cts and route stages were not in this run.

    make pktbuf-tool STITCH_COMMAND="lulua-scan place --config tests/cases/pktbuf/scan.toml"
    make pktbuf-report-tool SIGNOFF_ONLY=slack,routing,electrical

Built from the files of commit b10bf6f (tool code as in 08cce89; the hook
that holds the tool's nets through global placement was committed there
unchanged after the run had started) and reported with those of 0e248f3,
beside the baseline's run 4 on the same machine, 8 cores each. The
comparison is with run 4 of `runs/pktbuf-baseline.md`, from the same start.

### Bars

| Bar | Tool | Baseline run 4 | Judge |
|---|---|---|---|
| chain lengths within 2% of the mean | 902 or 903 bits, 0.083% | 144 to 1,246 bits, 84% | `lulua-scan measure` on `6_final.odb` |
| a lockup latch at every group change | 3 changes, 3 latches | no chain changes group | `lulua-scan measure`, `lulua-scan check` |
| scan-connection wirelength at least 10% below the baseline's | 15,769 um on 9,218 nets, 15.2% below | 18,602 um on 9,259 nets | `lulua-scan measure` on both |
| shift hold on scan paths at the fast corner | 7 of 7,229 endpoints failing, worst -8.2 ps | 2 of 7,226, worst -12.3 ps | `flow/scan_report.tcl` on signoff's FF parasitics |
| chains shift end to end in the SCANDEF's order | PASS, 8 chains, 7,218 bits, 14,448 clocks | | `lulua-scan shiftsim` (see below) |
| place stage run time, budget 3 minutes | 28 s | | `build/pktbuf/stamps/tool-stitch.json` |
| added cell area | 7.29 um2 (94 cells), 0.09% of the standard-cell area | | `lulua-scan measure` |

`lulua-scan check` passed on `6_final.v` against the place stage's SCANDEF
(8 chains, 7,218 bits, 3 latches), and every one of the 94 prefixed cells is
in the final database.

### Other figures

Timing is signoff's (extracted, 5% derate, 10% on the SRAMs).

| Figure | Tool | Baseline run 4 |
|---|---|---|
| standard cells, area | 64,060, 7,766 um2 | 63,725, 7,738 um2 |
| utilization | 65.3% | 65.1% |
| hold buffers after the tree, at global route | 4,832, 325 | 4,740, 186 |
| functional setup by path group, slow corner | clk_core +76.6 ps (5.5%), clk_in +112.9 (10.0%), clk_eg +76.8 (6.4%), crossings +103.2 | clk_core +106.7 (7.6%), clk_in +117.5 (10.4%), clk_eg +79.7 (6.6%), crossings +94.3 |
| functional hold, fast corner | 7 of 14,847 endpoints fail, worst -8.2 ps | 4 of 14,846, worst -12.3 ps |
| shift hold, all endpoints, fast corner | 8 of 14,940 fail, worst -8.2 ps | 4 of 14,937, worst -12.3 ps |
| electrical | passed, 13 of 13 | 11 pins over the slew limit at the fast corner |
| routed wirelength | 366,327 um, 666,887 vias | 393,713 um, 676,088 vias |
| DRC, overflow | 0 router markers after 7 iterations, signoff routing passed; 0 overflow | the same |
| run time after the start | 4 h 0 min (place stage 28 s, placement 1,761 s, tree 2,915 s, routing 9,268 s, finish 773 s) | 4 h 13 min |

The per-group setup figures come from `flow/clock_report.tcl` for the
baseline and from signoff's `setup.rpt` for the tool. In the tool's clk_eg
group the worst path ends at the D pin of `lulua_chain4_lockup0` with 0 ps:
signoff lets the transparent latch borrow, so that path shows no slack by
construction; the figure in the table is the worst path to a flop or port.

### From signoff

    PASS  electrical   13 of 13 items passed, 248 s
    FAIL  slack        31 of 36 items passed, 249 s
            fail hold/func/FF: -0.008176 ns (at least 0), g_egress[1].u_fifo.u_sync_write.stage[1]$_DFF_P_/QN to g_egress[1].u_fifo.u_sync_write.q[1]$_DFF_P_/SI; 7 of 14847 endpoints miss, by 0.02161 ns in all
            fail hold/shift/FF: -0.008176 ns (at least 0), g_egress[1].u_fifo.u_sync_write.stage[1]$_DFF_P_/QN to g_egress[1].u_fifo.u_sync_write.q[1]$_DFF_P_/SI; 8 of 14940 endpoints miss, by 0.02449 ns in all
            fail output_hold/shift/FF: -0.002997 ns (at least 0), g_ingress[1].u_fifo.memory[7][16]$_DFFE_PP_/QN to scan_out[7]; 1 of 156 endpoints miss, by 0.002997 ns in all
    PASS  routing      4 of 4 items passed, 412 s
    figures: wire_length_um=3.6633e+05 period_ns=1.4 setup_slack_ns=0 hold_slack_ns=-0.008176
    SIGNOFF FAIL pktbuf-tool (not signed off): 2 passed; failed: slack

From `flow/scan_report.tcl`:

    chain bits: total 7218, min 902, max 903
    shift hold at the fast corner: 7 of 7229 scan endpoints failing, worst -8.2 ps, 0 untimed

### What failed and why

- Shift hold. The three worst misses (-8.2, -6.8 and -2.7 ps) are links
  inside synchronizer segments, from a first stage's QN to the second
  stage's SI. The place stage keeps each segment in order, and the net
  between the stages is dont-touch, so the stock repair cannot buffer it.
  Another is the link into `scan_out[7]` (-3.0 ps). Signoff's report lists
  five paths, so the other misses were not read. These are what the cts and
  route stages are for; neither ran here. The entry links into the
  synchronizers (R20) are not among the listed misses.
- clk_core setup is 30 ps below the baseline's, at 5.5%. The flow's SDC does
  not yet read the scan-crossing constraints, so its repair chased the
  egress-to-ingress scan link as a single-cycle path that it could not fix
  (-455 ps after the tree, -504 ps at global route, in the flow's own
  figures). The bar compares with a no-edit rerun, which needs the route
  stage, so it is not judged here. The routing noise of this kit is 20 to
  45 ps (the design review, R10).
- The stock repair added 231 hold buffers more than in the baseline,
  because the place stage orders by distance alone and the tree's skew then
  falls on scan links.

### Shift simulation

`lulua-scan shiftsim` (the default mode) simulated the netlist written from
`5_1_grt.odb` in Icarus while detailed routing ran, and passed in about 52
minutes: 8 chains, 7,218 bits, 14,448 clocks. Afterwards `6_final.v` was
compared with that netlist instance by instance, leaving out filler, tap
and decap cells: both hold the same 60,599 instances with the same masters
and connections, so the result stands for the final netlist. The same
comparison against the start's netlist reports thousands of differences.

### Not run

The cts and route stages; signoff's clocks, constrained, exceptions and sdc
checks on this database (left out for time; they passed on the baseline
with the same functional SDC); crossings, structure, equivalence,
gate-level simulation, DRC and LVS decks, power.

![placement with lulua-scan](pktbuf-tool.png)

Red: scan flops; green: hold buffers; blue: other cells; grey: SRAMs.
