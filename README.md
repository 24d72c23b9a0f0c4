# lulua-scan

lulua-scan stitches the scan chains of a placed ASAP7 block, reorders them
against real clock arrival once the clock tree exists, inserts lockup
latches where a chain crosses a clock domain or edge, and closes shift-mode
hold after routing with the fewest cells. At each of its three stages
(`place`, `cts`, `route`) it writes a SCANDEF, a replayable Tcl change list
and a report. Decisions are made in Python, and every design query and edit
goes through OpenROAD sessions driven by the Tcl scripts in
`lulua_scan/tcl/`.

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | commands, file formats, algorithms, margins and how the bars are judged |
| [doc/design_review.rst](doc/design_review.rst) | the review of the plan: failing cases, fixes and their tests |
| [doc/test_plan.rst](doc/test_plan.rst) | unit tests, the CI flow and the full-size runs |
| [doc/known_issues.rst](doc/known_issues.rst) | everything missed, failing, not built or weak |
| [doc/pktbuf.rst](doc/pktbuf.rst), [doc/pktbuf_physical.rst](doc/pktbuf_physical.rst) | the packet buffer test block and its flow |

## Install and test

    python3 -m pip install -e .
    make ci

`make ci` is the test command that CI runs (`.ci/run`). It runs the unit
tests, then the reduced packet buffer through the stock flow with the place
stage at the stitching point and the cts stage after the tree, then `check`,
`check --structure`, `measure` and `shiftsim` on the routed result, with
the planted bugs of
`tests/faults/table.csv` beside the flow. It needs OpenROAD,
OpenROAD-flow-scripts (`FLOW_HOME`) with the asap7 platform, Yosys, Icarus
Verilog, Verilator and signoff on the PATH. `make test` runs the unit tests
alone.

The full-size packet buffer is rebuilt from committed files by
`make pktbuf-all`: the start, the baseline, the tool's flow with the place
stage, and the sign-off, chain and wirelength reports of both.

## Usage

    lulua-scan place --config block.toml --db 3_1_place_gp_skip_io.odb --out place
    lulua-scan check --config block.toml --netlist final.v --scandef place/scan.def
    lulua-scan check --structure --config block.toml --netlist place/result.v --base start.v
    lulua-scan measure --config block.toml --db 6_final.odb --scandef place/scan.def --json measure.json
    lulua-scan shiftsim --config block.toml --netlist final.v --scandef place/scan.def --out shiftsim
    lulua-scan cts --config block.toml --db 4_1_cts_tree.odb --scandef place/scan.def --out cts
    lulua-scan route --config block.toml --db 6_final.odb --scandef cts/scan.def --out route

## Status

Figures are from commit cc02a9b (place) and 8464748 (cts) unless a record in `runs/` says otherwise.

| Part | State |
|---|---|
| specification and review table | written |
| `place` stage | built; on the full-size start it runs in 28.9 s with chains of 902 or 903 bits and 3 lockup latches (`runs/pktbuf-place.md`) |
| `check`, `check --structure`, `measure`, `shiftsim` | built, each seen to fail on a bad input |
| `cts` stage | built; on a copy of the full-size tree database it took 164 s and cut predicted failing scan links from 521 to 18 with 98 hold cells (7.55 um2); not yet run through the flow or in CI |
| `route` stage | not built |
| packet buffer RTL and bench | built; bench, coverage and design checks pass in signoff |
| packet buffer flow, start and baseline | built; start frozen; baseline routed with 0 DRC and 0 overflow, but clk_core's slow-corner slack is 2.6% of its period, below the 5% floor, and its signoff fails (`runs/pktbuf-baseline.md`) |
| header parser, netlist drop | not built |

None of the requirements' bars has been judged at full size yet: shift hold,
latches and balance on the final netlist, scan-connection wirelength against
the baseline, functional timing, DRC and overflow, added area, equivalence
and the shift simulation of the final netlist are all open. The place
stage's balance (0.083%) and latch count are from the stitched netlist
before the stock flow.
