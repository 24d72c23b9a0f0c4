# Header parser: the tool's first full-size flow

The first `make parser-all` ran in the parser's own checkout (tool code of
69d5bf1) on the frozen start and the baseline of `runs/parser-baseline.md`,
which its stamps kept. The tool's branch ran the place, cts and route
stages and both no-edit reruns; then the run stopped in two report steps:

    Error: endpoint_report.tcl, 11 can't read "::env(ADDITIONAL_LIBS)": no such variable
    shiftsim: iverilog failed with code 2: see .../shiftsim-full/compile.log
    input buffer overflow, can't enlarge buffer because scanner uses REJECT

`flow/endpoint_report.tcl` and `flow/path_trace.tcl` read the macros'
Liberty from `ADDITIONAL_LIBS`, which a block without macros does not set.
`shiftsim` wrote each scan-in stream as one literal, and the parser's
1,530-bit chains at 16 loads give 24,496 bits, over the 16 KiB token that
Icarus's lexer holds. Both were fixed at 7bbaf4b (the streams are written
as concatenations of 4,096-bit literals, with a unit test that compiles a
24,497-bit one). The report steps, `check`, `check --structure` and
`shiftsim` in both modes were then run at 7bbaf4b on the same databases
(`shiftsim` 44 min, `--full` 86 min, on a loaded machine), and
`flow/bars.py` read them:

## Bars

| Bar | Tool | Reference or baseline | Verdict |
|---|---|---|---|
| 1. shift hold zero at the fast corner, bar listed links | 0 of 6130 failing, worst 6.0 ps; route fixed 0 links and listed 0 | 0 of 6129, worst 2.3 ps | met |
| 2a. a lockup latch at every group change | 1 changes, 1 latches, 0 without; check PASS | 0 changes | met |
| 2b. every chain within 2% of the mean | 1530 to 1531 bits, 0.049% | 1065 to 1686 bits | met |
| 3. scan-connection wirelength 10% below the baseline's | 6,055 um, 18.2% below | 7,402 um | met |
| 4a. functional setup, slow corner, clk_core (to flops and ports) | +75.5 ps | +79.7 ps | NOT MET |
| 4a. functional setup, slow corner, clk_line (to flops and ports) | +62.9 ps | +55.9 ps | met |
| 4a. functional setup, slow corner, crossings group | +160.2 ps | +132.7 ps | met |
| 4b. functional hold, SS | +27.4 ps, 0 endpoints miss by 0.0 ps in all | +20.6 ps, 0 endpoints miss by 0.0 ps in all | met |
| 4b. functional hold, TT | +13.6 ps, 0 endpoints miss by 0.0 ps in all | +7.8 ps, 0 endpoints miss by 0.0 ps in all | met |
| 4b. functional hold, FF | +6.0 ps, 0 endpoints miss by 0.0 ps in all | +2.3 ps, 0 endpoints miss by 0.0 ps in all | met |
| 4c. DRC | routing pass, 0 router markers, ECO 0 | routing pass, 0 router markers | met |
| 4c. global-route overflow | 0 | 0 | met |
| 4d. added cell area within 2% of the baseline's standard-cell area | 3.54 um2 (0.08%), 47 cells; standard cells 4,479 um2 before route | standard cells 4,482 um2, 4,450 without taps and end caps | met |
| 4e. functional logic equal with scan off (signoff equiv) | pass | pass | met |
| 4f. added cells only on scan paths (check --structure against route's input) | PASS, 47 added instances |  | met |
| 4g. every chain shifts in the SCANDEF's order (shiftsim) | default: PASS (4 chains, 6121 bits, 15 loads, 24496 clocks); whole netlist: PASS (4 chains, 6121 bits, 15 loads, 24496 clocks) |  | met |
| 5. place stage run time, budget 3 minutes | 6.0 s |  | met |
| 5. cts stage run time, budget 5 minutes | 30.2 s |  | met |
| 5. route stage run time, budget 20 minutes | 68.0 s |  | met |

Every bar is met but functional setup of clk_core, 4.2 ps below the
reference. The worst clk_core path (`u_l2.l2_ethertype[1]` to
`u_l3.l3_checksum_part[74]` D) holds 46 SLVT cells and four RVT and four
LVT ones, and both results sit above the flow's 60 ps setup repair margin there.
No tool cell is on it. The route stage's setup recovery, rerun on these
databases, took the group to +83.3 ps with ten swaps
(`runs/setup-recovery.md`). Sign-off passed every check run on the
baseline, the reference and the route stage's result (placement,
structure, equiv, crossings, electrical, parasitics, corners, slack,
routing, clocks, constrained, exceptions, sdc). No functional endpoint
fails in the tool's result and passes in the reference.

Stage times of the tool's branch (seconds, from the stamps): stitch 6,
place 238, cts 347, route 1,233, final 131, route stage 69, no-edit rerun
70. The picture is the route stage's placement (`runs/parser-tool.png`).
