# pktbuf release run

The release run is `make pktbuf-all` in a clean clone of main, outside the
work tree, with its own virtual environment holding the clone's package
and an empty build folder. It builds the start, the baseline and the tool's
flow with its three stages, the two no-edit reruns, the checks of the route
stage's result (`check`, `check --structure`, `shiftsim` in both modes),
the sign-off reports of the baseline, the reference and the route stage's
result (`--only timing,routing,placement,structure,crossings,equiv`), and
the bar table (`flow/bars.py`). Every step is stamped with the digests of
its inputs, so a run that is stopped goes on from its last finished step.

The release run is attempt 3, at commit aff5f0a (package version 1.0.0):
one clone, one commit, from an empty build folder to the bar table.

## Attempts

| Attempt | Commit | What happened | Fix |
|---|---|---|---|
| 1 | c85a5b9 | The start was made once at the top, then both branches made it again at the same moment. Each rewrote the start's variable dump, one read it half written, took synthesis for changed and ran it again, and the tool's branch stopped after 10 s. Stopped by hand. | d0b31d2: the branches are told that the start is done and no longer make it |
| 2 | d0b31d2, then fd09e3c from the route stage on | Ran through both flows, the route stage (753.0 s), the no-edit reruns, `check`, `check --structure`, the default `shiftsim` and the sign-off reports of the baseline and the reference. The machine was replaced while the route stage's sign-off and `shiftsim --full` were running, and its build folder went with it. Its figures as far as it ran are the same as attempt 3's, apart from the run times. | the whole run again from an empty folder, at one commit |
| 3 | aff5f0a | Clean clone on the replacement machine, started at 09:40 and finished at 11:52 (2 h 12 min), `release-run exit 0`, the bar table written. | |

## Against run 5

The start database is start 5's byte for byte (SHA-256 09e4f8ea...), made
again from the RTL on the replacement machine. The baseline repeats the
figures of baseline run 5 (`runs/pktbuf-baseline.md`) to the last digit:
64,000 standard cells, 7,765.13 um2, 5,023 and 152 stock hold buffers,
clk_core +87.0 ps, clk_in +110.7 ps, clk_eg +71.7 ps, crossings
+104.7 ps, shift hold 2 of 7,226 scan endpoints failing (worst -35.2 ps),
scan-connection wirelength 18,664.6 um on 9,464 nets.

The place stage's figures are run 5's: 185 added instances, chains of 902
or 903 bits, 3 latches. The cts stage differs from run 5 because its code
changed after run 5's cts stage ran: hold cells now go behind every link
buffer's output and an exit buffer follows its new sink (0223b5d and
f452464). It made 130 hold cells where run 5's made 126 and left 22 links
predicted below zero where run 5 left 26. Every later figure comes from
that new layout:

| Figure | Release run | Run 5 (`runs/pktbuf-tool.md`) |
|---|---|---|
| cts hold cells, links predicted below zero after them | 130, 22 | 126, 26 |
| stock hold buffers after the tree, after global route | 1,846, 92 | 1,846, 92 |
| tool's standard cells before `route` | 60,870, 7,591.86 um2 | 60,866, 7,591.60 um2 |
| links below 0 before `route` (own extraction) | 1, worst -5.6 ps | 1, worst -5.9 ps |
| `route` hold cells | 2 (HB1xp67 R), 0.117 um2, one round | 2, 0.117 um2, one round |
| shift hold after `route`, sign-off parasitics | 0 of 7,229, worst +6.9 ps | 0 of 7,229, worst +6.1 ps |
| ECO detailed route | window 56.4 x 29.6 um, 13 nets, 114.4 s, 0 violations | whole die, 2,077 s, 0 violations |
| route stage | 301.6 s | 2,433.0 s (whole die) |
| scan-connection wirelength | 12,303.0 um on 8,541 nets, 34.1% below | 12,316 um, 34.0% below |
| added area, three change lists | 24.07 um2, 317 cells | 23.81 um2 |
| functional setup (flops and ports), clk_core / clk_in / clk_eg | +102.1 / +152.9 / +97.6 ps | +108.1 / +151.7 / +94.1 ps |
| crossings group | +99.8 ps | +102.3 ps |
| functional hold, FF | 3 of 14,847 miss, worst -5.1 ps | 3 of 14,847, worst -4.7 ps |
| electrical in sign-off | passes | fails on 35 slew pins at FF |
| `check --structure` against the route stage's input | PASS, 317 added | PASS, 313 added |

The four more added cells at `check --structure` are the four more cts hold
cells. The slew pins of run 5 were functional logic that the stock repair
left; on this layout it left none. That was not traced further. The run
times are shorter on the replacement machine for every step, the flow's
own steps included (baseline routing 2,894 s here against 7,799 s in
attempt 2), so they compare with each other and not with run 5.

## Bars

Written by `flow/bars.py` from this run's files. The table that the run
wrote itself came from the bars.py of aff5f0a, which also passed a setup
or hold figure when both it and the reference's were at or above zero, and
called the two fixed links listed. The bars.py of d936f6a compares each
figure with the reference's as the bar says, and its table is this one,
read from the same files:

## Bars

| Bar | Tool | Reference or baseline | Verdict |
|---|---|---|---|
| 1. shift hold zero at the fast corner, bar listed links | 0 of 7229 failing, worst 6.9 ps; route fixed 2 links and listed 0 | 2 of 7226, worst -35.2 ps | met |
| 2a. a lockup latch at every group change | 3 changes, 3 latches, 0 without; check PASS | 0 changes | met |
| 2b. every chain within 2% of the mean | 902 to 903 bits, 0.083% | 144 to 1246 bits | met |
| 3. scan-connection wirelength 10% below the baseline's | 12,303 um, 34.1% below | 18,665 um | met |
| 4a. functional setup, slow corner, clk_core (to flops and ports) | +102.1 ps | +87.0 ps | met |
| 4a. functional setup, slow corner, clk_eg (to flops and ports) | +97.6 ps | +71.7 ps | met |
| 4a. functional setup, slow corner, clk_in (to flops and ports) | +152.9 ps | +110.7 ps | met |
| 4a. functional setup, slow corner, crossings group | +99.8 ps | +104.7 ps | NOT MET |
| 4b. functional hold, SS | +18.2 ps, 0 endpoints miss by 0.0 ps in all | -14.0 ps, 1 endpoints miss by 14.0 ps in all | met |
| 4b. functional hold, FF | -5.1 ps, 3 endpoints miss by 7.7 ps in all | -35.2 ps, 4 endpoints miss by 81.3 ps in all | met |
| 4c. DRC | routing pass, 0 router markers, ECO 0 | routing pass, 0 router markers | met |
| 4c. global-route overflow | 0 | 0 | met |
| 4d. added cell area within 2% of the baseline's standard-cell area | 24.07 um2 (0.31%), 317 cells; standard cells 7,592 um2 before route | standard cells 7,765 um2, 7,664 without taps and end caps | met |
| 4e. functional logic equal with scan off (signoff equiv) | pass | pass | met |
| 4f. added cells only on scan paths (check --structure against route's input) | PASS, 317 added instances |  | met |
| 4g. every chain shifts in the SCANDEF's order (shiftsim) | default: PASS (8 chains, 7218 bits, 15 loads, 14448 clocks); whole netlist: PASS (8 chains, 7218 bits, 15 loads, 14448 clocks) |  | met |
| 5. place stage run time, budget 3 minutes | 19.7 s |  | met |
| 5. cts stage run time, budget 5 minutes | 38.7 s |  | met |
| 5. route stage run time, budget 20 minutes | 301.6 s |  | met |

The crossings group (the set_max_delay paths between the clocks) ends
4.9 ps below the reference's. Both are positive with no failing endpoint
and above the 55 ps setup margin, and the route stage made no functional
endpoint worse than the no-edit rerun on the tool's own database, so the
difference comes from the tool's flow before `route`: its stitched netlist
is placed, repaired and routed differently from the baseline's. It is
listed in the known issues.

Shift hold on scan paths through the flow, fast corner:

| Point | Failing links | Worst ps | Source |
|---|---|---|---|
| after place, on the built tree (predicted) | 640 of 7,229 | -89.7 | cts report |
| after the cts reorder (predicted) | 144 of 7,229 | -88.8 | cts report |
| after the cts hold cells (130 cells, predicted) | 22 | | cts report |
| after the stock repair and routing | 1 (2 below the 5 ps target) | -5.6 | route report, own extraction |
| after `route` | 0 | +6.9 | route report, own extraction |
| after `route`, sign-off parasitics | 0 of 7,229 | +6.9 | `flow/scan_report.tcl` |
| baseline | 2 of 7,226 | -35.2 | `flow/scan_report.tcl` |

## Sign-off

`signoff run --only timing,routing,placement,structure,crossings,equiv`,
each in fresh processes:

## Sign-off checks

| Check | baseline | reference | tool-route |
|---|---|---|---|
| clocks | pass | pass | pass |
| constrained | pass | pass | pass |
| corners | pass | pass | pass |
| crossings | fail | fail | pass |
| electrical | fail | fail | pass |
| equiv | pass | pass | pass |
| exceptions | pass | pass | pass |
| parasitics | pass | pass | pass |
| placement | pass | pass | pass |
| routing | pass | pass | pass |
| sdc | pass | pass | pass |
| slack | fail | fail | fail |
| structure | pass | pass | pass |

    signoff-tool-route:
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.005114 ns (at least 0), g_ingress[2].u_fifo.u_sync_read.stage[3]$_DFF_P_/QN to g_ingress[2].u_fifo.u_sync_read.q[3]$_DFF_P_/D; 3 of 14847 endpoints miss, by 0.007655 ns in all
            fail hold/shift/FF: -0.001809 ns (at least 0), u_banks.g_bank[3].ram_data[9]$_DFF_P_/QN to u_banks.g_bank[3].u_ram/wd_in[9]; 2 of 9093 endpoints miss, by 0.002541 ns in all
    SIGNOFF FAIL pktbuf-tool-route (not signed off): 12 passed; failed: slack

    signoff-reference:
    FAIL  slack        30 of 36 items passed
            fail hold/func/FF: -0.035179 ns (at least 0), g_egress[0].u_fifo.u_sync_write.stage[1]$_DFF_P_/QN to g_egress[0].u_fifo.u_sync_write.q[0]$_DFF_P_/SI; 4 of 14846 endpoints miss, by 0.08134 ns in all
    FAIL  electrical   7 of 13 items passed
            slew/func/FF: 16 pins over; worst _074130_/B 0.335 ns (at most 0.32), ...
    SIGNOFF FAIL pktbuf-reference (not signed off): 10 passed; failed: crossings, slack, electrical

The tool's three functional hold misses at FF are D pins inside
synchronizers, behind the dont-touch net between two stages, which no
stage may edit; the two shift-mode misses are SRAM data pins, which are
not scan endpoints. The reference's crossings failure is the stock
stitcher's chains that end at synchronizer source registers. The baseline's
own sign-off reads the same as the reference's, check for check.

## Checks of the route stage's result

    check: PASS (8 chains, 7218 bits, 3 latches)
    check: PASS (317 added instances, 57578 base nets)
    shiftsim: PASS (8 chains, 7218 bits, 15 loads, 14448 clocks)            default mode
    shiftsim: PASS (8 chains, 7218 bits, 15 loads, 14448 clocks)            --full, 2,522 s

## Route stage

    lulua-scan route on pktbuf, 301.6 s
    Shift hold at the fast corner
                  links  below 0  below target  worst ps     TNS ps
      before       7229        1             2      -5.6       -5.6
      after        7229        0             0       6.9        0.0
    ECO route
      no_edit    no net to reroute, so no detailed route; the input's wire 360677.5 um and 0 violations stand
      round1     wire 360048.0 um, 0 violations, 13 nets rerouted, window 0.00 110.01 56.43 139.65 um, detailed route attempts 1
                 session 143.5 s (global route 3.7, detailed route 114.4, fill 2.2), then extraction 22.4 s, timing 50.3 s
    Functional endpoints worse than the no-edit rerun
      0 endpoints, links whose cells were removed: 0
    Links
      2 fixed, 7227 ok

Both fixed links took one `HB1xp67_ASAP7_75t_R`: the link into the port
buffer `output329` of `scan_out[7]` (-5.6 to +6.9 ps) and a link in chain 1
at +3.5 ps, under the 5 ps target (to +21.5 ps).

## Stage times

Wall clock from the stamps, both flows side by side on 8 cores each of the
15-core machine:

| Stage | Baseline | Tool |
|---|---|---|
| start (shared) | synthesis 116 s, floorplan 97 s, global placement without IOs 26 s | |
| stitching | 16 s | 20 s (place stage 19.7 s) |
| placement | 402 s | 380 s |
| tree and repair | 894 s | 885 s (cts stage 38.7 s) |
| routing | 2,894 s | 2,905 s |
| finish | 287 s | 313 s |
| route stage | | 303 s (stage's own figure 301.6 s: inputs 9.0, extraction 23.4, timing 42.0, choice 3.1, ECO 143.6, re-timing 78.1, replay 2.2 s) |
| no-edit rerun | 152 s | 145 s |
| checks | | 1,075 s (`check`, `check --structure`, default `shiftsim`) |
| `shiftsim --full` | | 2,522 s, beside the checks and the report |
| sign-off report | 426 s (reference 415 s) | 476 s |

## Digests

For the next run to compare byte for byte (SHA-256, first 16 digits):

    09e4f8eaf8ba711a  start/3_1_place_gp_skip_io.odb
    4a6bf9e2fac2c657  baseline/6_final.v
    c9edbdcc9fec6f55  baseline/6_final.odb
    e557c87318f2d84d  tool/place_stage/scan.def
    d50e84e9d0ca6c08  tool/place_stage/changes.tcl
    d16894b9288fbad8  tool/cts_stage/scan.def (the route stage's scan.def is the same file)
    490cd63900bf97d3  tool/cts_stage/changes.tcl
    d40d9a9f3a85d9ff  tool/6_final.v
    29e609271b4506cf  tool/route_stage/changes.tcl
    e4cb40e811c62e16  tool/route_stage/result.v

The placement picture of the route stage's result is
`runs/pktbuf-release-tool.png`; the baseline's picture from this run is
`runs/pktbuf-baseline.png` byte for byte.

## Version 1.0.1 on the release run's databases

After the release run, the bare scan-out port fix was merged (version
1.0.1; `cts.py` and `route.py`). Its cts stage was run on the release run's
`tool/4_1_cts_tree.odb` with the place stage's SCANDEF, and its route stage
on `tool/6_final.odb` with the cts stage's SCANDEF, each with `scan.toml`
and into a folder of its own:

| Stage | Run time | Against the release run |
|---|---|---|
| cts | 55.1 s (stage report) | `changes.tcl` and `scan.def` byte for byte the same |
| route | 349.1 s | `changes.tcl` and `result.v` byte for byte the same |

The packet buffer's scan-out ports all have port buffers, so the fix does
not reach them, as this shows. The flow's later steps were not run again
with 1.0.1.

## Repeat at 9489e4d

The machine was replaced again before the work on the second release, so
`make pktbuf-all` ran once more, in a clean clone of 9489e4d (version
1.0.1) with an empty build folder, to give the netlist drop its earlier
SCANDEF and netlist and the crossings trace its databases. It ended with
exit 0 after 10,401 s; two other flows of 4 threads each and, from the
second hour, the drop's own flow ran beside it on the 15 cores, so its
stage times are longer than the release run's (detailed route 4,739 s in
the baseline and 4,806 s in the tool's flow, the route stage 431.8 s,
`shiftsim --full` 3,135 s).

Every digest of the list above came out the same, from the start database
to the route stage's `result.v`, and the bar table repeats every figure of
the release run's. `flow/bars.py` of the later commits, run on this build
with the endpoint reports of `flow/endpoint_report.tcl` (sign-off's
parasitics of each corner), adds the typical corner's hold and the list of
functional endpoints that fail in the tool's result and pass in the
reference:

| Bar | Tool | Reference | Verdict |
|---|---|---|---|
| 4b. functional hold, TT | +3.6 ps, 0 endpoints miss | -27.3 ps, 3 endpoints miss by 48.5 ps in all | met |

| Check | Endpoint | Tool ps | Reference ps |
|---|---|---|---|
| hold FF | g_ingress[2].u_fifo.u_sync_read.q[3]$_DFF_P_/D | -5.1 | +21.0 |
| hold FF | u_banks.g_bank[3].u_ram/wd_in[9] | -1.8 | +16.6 |
| hold FF | u_banks.g_bank[2].u_ram/wd_in[23] | -0.7 | +27.8 |

No setup endpoint at SS and no hold endpoint at SS or TT fails in the
tool's result while passing in the reference. The three are traced in
`runs/pktbuf-crossings-trace.md`.
