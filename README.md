# lulua-scan

lulua-scan stitches the scan chains of a placed ASAP7 block, reorders them
against real clock arrival once the clock tree exists, inserts lockup
latches where a chain crosses a clock domain or edge, and closes shift-mode
hold after routing with the fewest cells. At each of its three stages
(`place`, `cts`, `route`) it writes a SCANDEF, a replayable Tcl change list
and a report. The specification is [doc/specification.rst](doc/specification.rst).

## Install and test

    python3 -m pip install -e .
    make ci

`make ci` is the test command that CI runs (`.ci/run`). It needs OpenROAD,
OpenROAD-flow-scripts (`FLOW_HOME`) with the asap7 platform, Yosys,
Icarus Verilog and Verilator on the PATH.

## Status

Nothing is measured yet. What is open is in
[doc/known_issues.rst](doc/known_issues.rst), and the design review table
in [doc/design_review.rst](doc/design_review.rst).
