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

## Attempts

| Attempt | Commit | What happened | Fix |
|---|---|---|---|
| 1 | c85a5b9 | The start was made once at the top, then both branches made it again at the same moment. Each rewrote the start's variable dump, one read it half written, took synthesis for changed and ran it again, and the tool's branch stopped after 10 s. Stopped by hand. | d0b31d2: the branches are told that the start is done and no longer make it |
| 2 | d0b31d2 | Started from the start's stamps. Synthesis ran once more, because its stamp had been written from the doubled dump; `1_synth.odb` is byte for byte start 5's. | |
| 2, from the route stage on | fd09e3c | The clone was brought forward before the tool's route stage, for the confined ECO route. The changed files (`route.py`, `route_eco.tcl`, documents and tests) are not inputs of the place and cts stages, whose stamps hold. | |

## Against run 5

The place stage's SCANDEF and change list are byte for byte those of run 5
(`runs/pktbuf-tool.md`), 185 added instances and 902 or 903 bits a chain,
in 23.6 s against 20.5 s. The cts stage differs from run 5 because its code
changed after run 5's cts stage ran: hold cells now go behind every link
buffer's output and an exit buffer follows its new sink (0223b5d and
f452464). Its SCANDEF is still run 5's, and it made 130 hold cells where
run 5's made 126, leaving 22 links predicted below zero where run 5 left 26,
in 94.2 s. Every later figure therefore comes from a new layout and is
compared with run 5 below.

## Figures

Stage times from the stamps, wall clock, both flows side by side on 8
cores each of the 15-core machine:

| Stage | Baseline | Tool |
|---|---|---|
| start (shared) | synthesis 384 s (run again, see above), floorplan 268 s, global placement 98 s | |
| stitching | 35 s | 25 s (place stage 23.6 s) |
| placement | 1,114 s | 1,062 s |
| tree and repair | 2,941 s | 2,864 s (cts stage 94.2 s) |
| routing | 7,799 s | 7,824 s |
| finish | 766 s | 855 s |
| route stage | | 756 s (stage's own figure 753.0 s) |
| no-edit rerun | 359 s | 314 s |

The baseline's final netlist is byte for byte that of baseline run 5
(`runs/pktbuf-baseline.md`), and its reports repeat run 5's figures:
64,000 standard cells, 7,765.13 um2, clk_core +87.0 ps, clk_in +110.7 ps,
clk_eg +71.7 ps, crossings +104.7 ps, shift hold 2 of 7,226 scan endpoints
failing (worst -35.2 ps), scan-connection wirelength 18,664.6 um on 9,464
nets. Its sign-off (`--only timing,routing,placement,structure,crossings,equiv`)
passes 10 checks and fails crossings, slack and electrical, as the
reference of run 5 did.

The tool's flow ends with 60,870 standard cells and 7,591.86 um2 before
the route stage (run 5: 60,866 and 7,591.60), with the same 1,846 and 92
stock hold buffers as run 5.

Route stage, with the confined ECO route:

| Figure | Release run | Run 5 |
|---|---|---|
| links below the 5 ps target before, below 0 | 2, 1 (worst -5.6 ps) | 2, 1 (worst -5.9 ps) |
| hold cells | 2, 0.117 um2, one round | 2, 0.117 um2, one round |
| links after, own timing | 0 below 0, worst +6.9 ps | 0 below 0, worst +6.1 ps |
| functional endpoints worse than the no-edit rerun | 0 | 0 |
| ECO detailed route | window 56.4 x 29.6 um, 13 nets, 302.4 s, 0 violations | whole die, 2,077 s, 0 violations |
| stage | 753.0 s (inputs 29, extraction 70, timing 107, ECO 370, re-timing 165 s) | 2,433.0 s |

    round1     wire 360048.0 um, 0 violations, 13 nets rerouted, window 0.00 110.01 56.43 139.65 um, detailed route attempts 1
               session 369.8 s (global route 8.1, detailed route 302.4, fill 3.2), then extraction 51.4 s, timing 90.1 s

Checks of the route stage's result:

    check: PASS (8 chains, 7218 bits, 3 latches)
    check: PASS (317 added instances, 57578 base nets)

