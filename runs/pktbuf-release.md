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

The tool's flow and the baseline were in detailed routing when this record
was last written; the figures of the later steps follow when the run ends.
