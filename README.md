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
| [doc/user_guide.rst](doc/user_guide.rst) | putting the stages into a flow, the block configuration, reading the report, judging a run, limits and errors |
| [doc/specification.rst](doc/specification.rst) | commands, file formats, algorithms, margins and how the bars are judged |
| [doc/design_review.rst](doc/design_review.rst) | the review of the plan: failing cases, fixes and their tests |
| [doc/test_plan.rst](doc/test_plan.rst) | unit tests, the CI flow and the full-size runs |
| [doc/known_issues.rst](doc/known_issues.rst) | everything missed, failing, not built or weak |
| [doc/pktbuf.rst](doc/pktbuf.rst), [doc/pktbuf_physical.rst](doc/pktbuf_physical.rst) | the packet buffer test block and its flow |
| [doc/pktbuf_drop.rst](doc/pktbuf_drop.rst) | the packet buffer's netlist drop |
| [doc/parser.rst](doc/parser.rst), [doc/parser_physical.rst](doc/parser_physical.rst) | the header parser test block and its flow |

## Install and test

    python3 -m pip install -e '.[flow,test]'
    make ci

The tool itself needs no Python package beyond the standard library
(`python3 -m pip install -e .`). The flows of the test blocks need PyYAML
(the `flow` extra) and the unit tests need pytest (the `test` extra).

`make ci` is the test command that CI runs (`.ci/run`). It runs the unit
tests beside the reduced packet buffer's flow, with the place stage at the
stitching point and the cts stage after the tree, then the route stage on
the routed result, and `check`, `check --structure`, `measure` and
`shiftsim` on both, with the planted bugs of `tests/faults/table.csv`
beside the flow, and a reduced netlist drop through `place` with the
run's own earlier order. It needs OpenROAD,
OpenROAD-flow-scripts (`FLOW_HOME`) with the asap7 platform, Yosys, Icarus
Verilog, Verilator and signoff on the PATH. `make test` runs the unit tests
alone.

The full-size packet buffer is rebuilt from committed files by
`make pktbuf-all`: the start, the baseline, the tool's flow with its place
and cts stages, the route stage, the no-edit reruns on both routed
databases, and the sign-off, chain and wirelength reports. `make
pktbuf-drop-all` does the same for the netlist drop, starting the tool's
flow from the order that `make pktbuf-all` leaves, and `make parser-all`
for the header parser.

## Usage

    lulua-scan place --config block.toml --db 3_1_place_gp_skip_io.odb --out place
    lulua-scan check --config block.toml --netlist final.v --scandef place/scan.def
    lulua-scan check --structure --config block.toml --netlist place/result.v --base start.v
    lulua-scan measure --config block.toml --db 6_final.odb --scandef place/scan.def --json measure.json
    lulua-scan shiftsim --config block.toml --netlist final.v --scandef place/scan.def --out shiftsim
    lulua-scan cts --config block.toml --db 4_1_cts_tree.odb --scandef place/scan.def --out cts
    lulua-scan route --config block.toml --db 6_final.odb --scandef cts/scan.def --out route
    lulua-scan place --config drop.toml --db drop_start.odb --scandef route/scan.def --earlier-netlist start.v --out drop

## Releases

Release 1.0 is the tool on the packet buffer, the first of the two test
blocks. The release run (`runs/pktbuf-release.md`) was made with package
version 1.0.0 at aff5f0a. Version 1.0.1 adds one fix: a link into a bare
scan-out port on a net of the port's name takes its hold cells behind the
net's driver, so the port keeps its net. Its cts and route stages, run
again on the release run's own input databases, wrote change lists, a
SCANDEF and a route result byte for byte those of the release run.

It does:
- stitch the scan chains of a placed, flat ASAP7 netlist at the stitching
  point of an ORFS flow, with one sub-path per clock group, a lockup latch
  at every group change, chains balanced to within a bit or a segment, and
  a link buffer on every link that meets a dont-touch net or instance;
- reorder the chains against the built clock tree, recreate the lockup
  latches on the leaf nets, and put hold cells on links predicted to fail;
- close shift-mode hold after routing with the fewest cells, choosing
  among the three Vt flavors under the setup margin, with an ECO route and
  a no-edit rerun to compare against;
- write a SCANDEF, a replayable Tcl change list and a report with a reason
  for every link left unfixed, at each stage;
- judge a run with `check`, `check --structure`, `measure`, `shiftsim` and
  `route --no-edit`.

Version 2.0.0, the second release, adds:
- the netlist drop: `place` takes the earlier netlist beside the earlier
  SCANDEF, matches renamed flops by their functional connections and keeps
  the earlier order as ORDERED pieces where it costs no wire against a
  fresh order;
- functional setup recovery at `route` (`--setup-reference`): each
  functional path group that ends below the reference's worst slack is
  brought back by swapping combinational cells on its worst path to a
  faster flavor of the same footprint, with no cell added and no wire
  changed;
- the header parser as a second test block (`make parser-all`);
- isolation of long links at `cts`: a link longer than
  `cts.isolate_link_um` (20 um) whose source net also feeds functional
  logic gets a link buffer beside its source, so that the stock hold repair
  after the tree no longer counts the scan wire as functional load. In
  the release run it isolated 70 links on the packet buffer, 107 on the
  drop (closing drop run 1's hold miss at `wd_in[14]`) and 3 on the
  parser (`runs/release-2.0.md`).

Since 2.0.0, on main:
- functional hold recovery at `route` (with `--setup-reference`): a
  functional endpoint that fails hold at the fast corner gets its launching
  register, or the first cell after it that may change, swapped to the next
  slower flavor, with setup and hold checked after the swaps
  (`runs/pktbuf-hold-recovery.md`);
- among hold strings of one length at `route`, those whose masters already
  stand in the block come first, since the ECO route reuses their stored
  pin access;
- the test blocks' RTL mended (the `cdc_fifo` flush handshake and the
  allocate turns of `pktbuf_lists`), with bench runs that fail on the RTL
  before the mend, and the flow mended: the post-tree repair of the tool's
  flow with the flow's dont-use list, the shift hold bar judged endpoint by
  endpoint, and the scan report's endpoint count from the block's chains
  (`runs/mended-rtl.md`).

It does not:
- read hierarchical netlists, time capture with the scan clock, or take
  more than one process corner from the extraction rules;
- keep the route stage within its 20 minutes when a hold cell has no
  stored pin access class in the block (with the flow's dont-use list, any
  HB cell at full size unless the cts stage left a like one: about 22
  minutes on the packet buffer) or when the edits are spread over the die.

## Status

On main, the three blocks were laid out again from the mended RTL
(`runs/mended-rtl.md`): the flush handshake of `cdc_fifo` (a reset landing
as the acknowledge falls, and the unused write-state code) and the
allocate turns of `pktbuf_lists` were mended, the tool's flow now repairs
after the tree with the flow's dont-use list, bar 1 is judged endpoint by
endpoint, and the scan report counts the block's own scan-out ports. One
clean clone of 704f931 ran `make pktbuf-all`, `make pktbuf-drop-all` and
`make parser-all` side by side from an empty build folder, with the
sign-off limits and `flow/bars.py` of 37b6427 for the reports; the packet
buffer's route stage and every step after it ran again at c8b5d8d, and the
drop's route stage ran at c8b5d8d. Every figure below is from that run,
judged by `flow/bars.py` from sign-off's parasitics and sign-off's checks
in fresh processes, the tool's flow against the no-edit rerun of each
block's own baseline (the reference).

Not met: the header parser's clk_line setup (+51.0 against +56.1 ps), the
packet buffer's route stage time (1,353.2 s against 20 minutes; 1,378.5 s
in a rerun with one flow beside it), and the drop's clk_eg setup (+66.2
against +77.8 ps). Every other bar is met on the three blocks. The tree holds no ECO script or metal-change patch of an
earlier layout.

Header parser:

| Bar | State |
|---|---|
| shift hold zero at the fast corner | met: 0 of 6,132, worst +6.5 ps |
| a latch at every group change, chains within 2% | met: 1 of 1, 0.049% |
| scan wire 10% below the baseline's | met: 6,012 against 6,902 um, 12.9% below |
| functional setup, every clock's group and the crossings | clk_core met: +89.3 against +83.1 ps; clk_line **not met**: +51.0 against +56.1; crossings met: +158.5 against +125.2 |
| functional hold, DRC, overflow | met: no hold miss at any corner; 0 DRC, 0 overflow |
| added area within 2% | met: 0.09%, 55 cells |
| equivalence, cells only on scan paths, shiftsim | met |
| stage run times (3, 5, 20 minutes) | met: 21.4, 36.3, 399.4 s |

Packet buffer, start 6:

| Bar | State |
|---|---|
| shift hold zero at the fast corner | met: 0 of 7,256, worst +5.3 ps (baseline 2 failing, -20.8 ps) |
| a latch at every group change, chains within 2% | met: 3 of 3, 0.069% |
| scan wire 10% below the baseline's | met: 12,264 against 20,345 um, 39.7% below |
| functional setup, every clock's group and the crossings | met: clk_core +109.2 against +97.4 ps, clk_in +120.2 against +111.0, clk_eg +95.5 against +75.7, crossings +118.2 against +82.7 |
| functional hold | met: no miss at any corner, against the reference's 3 at FF by 35.4 ps |
| DRC, overflow | met: 0 and 0 |
| added area within 2% | met: 0.28%, 293 cells |
| equivalence, cells only on scan paths, shiftsim | met |
| stage run times (3, 5, 20 minutes) | place and cts met: 9.5, 45.8 s; route **not met**: 1,353.2 s |

Packet buffer's netlist drop, with the earlier order kept where it holds:

| Bar | State |
|---|---|
| shift hold zero at the fast corner | met: 0 of 7,370, worst +5.4 ps (baseline 2 failing, -10.0 ps) |
| a latch at every group change, chains within 2% | met: 3 of 3, 0.095% |
| scan wire 10% below the baseline's | met: 19,945 against 22,685 um, 12.1% below |
| functional setup, every clock's group and the crossings | clk_core met: +119.0 against +108.4 ps; clk_in met: +150.9 against +109.7; clk_eg **not met**: +66.2 against +77.8; crossings met: +117.4 against +101.4 |
| functional hold, DRC, overflow | met: no hold miss at any corner, against the reference's 3 at FF by 11.8 ps; 0 DRC, 0 overflow |
| added area within 2% | met: 0.52%, 544 cells |
| equivalence, cells only on scan paths, shiftsim | met |
| stage run times (3, 5, 20 minutes; under 30 together) | met: 19.6, 42.8, 516.6 s |
| earlier order kept | 928 of 6,833 eligible earlier links kept in 744 pieces |

The tool's flow ends with 3,068 stock hold buffers (all BUFx2) on the
packet buffer against the baseline's 5,834, now that both flows repair
with the same cells. Sign-off's slack check fails on the packet buffer's
route-stage result only on shift-mode output hold at four `in_ready`
ports (worst -7.8 ps), which no bar judges, and on every baseline and
reference of the packet buffer and the drop; the drop's route-stage
result fails only sign-off's clocks check, on 2 clock pins over the slew
limit; the parser passes all 13
checks run on its three databases. The baselines' clk_in ends at 10.2%
(packet buffer) and 10.1% (drop) of its period, above the 5 to 10%
window. A CI rehearsal in a fresh clone of 236cb4c passed in 1,371 s with
the three flows running beside it (`runs/pktbuf-reduced-ci.md`). Every open
item is in the known issues.

### Release 2.0

The figures of this section are from the release run of 2.0.0, on the
RTL before the mends above (start 5) and with the tool flow's post-tree
repair run without the flow's dont-use list, so that it used HB4xp67 cells
where the baseline's used BUFx2. The route stage's hold recovery, added
after the release, was made for six SRAM write-data misses that that
substitution caused; it found none to act on in the run of the mended RTL.

Version 2.0.0, release commit 9acd86d. Its release run
(`runs/release-2.0.md`) ran `make pktbuf-all`, `make pktbuf-drop-all` and
`make parser-all` side by side in one clean clone of 9acd86d from an empty
build folder; it was stopped once, when every process on the machine
was ended, and went on from its stamps in the same clone, and all three ended with exit 0.
Every figure below is from that run, judged by `flow/bars.py` from
sign-off's parasitics and sign-off's checks in fresh processes, the tool's
flow against the no-edit rerun of each block's own baseline (the
reference).

Met on the header parser and on the packet buffer's drop: every bar. Not
met on the packet buffer in the release run: functional hold at the fast
corner, on the count of failing endpoints (7 against the reference's 4),
with a better worst slack and total. The route stage's functional hold
recovery, added after the release (e7488a0) and run again on the release
run's own inputs, leaves 1 failing endpoint against the reference's 4, so
that bar is met on the rerun (`runs/pktbuf-hold-recovery.md`); a full
`make pktbuf-all` with it has not been run.

Header parser:

| Bar | State |
|---|---|
| shift hold zero at the fast corner | met: 0 of 6,130, worst +6.3 ps |
| a latch at every group change, chains within 2% | met: 1 of 1, 0.049% |
| scan wire 10% below the baseline's | met: 6,085 against 7,402 um, 17.8% below |
| functional setup, every clock's group and the crossings | met: clk_core +88.9 against +79.7 ps, clk_line +60.1 against +55.9, crossings +161.0 against +132.7 |
| functional hold, DRC, overflow | met: no hold miss at any corner; 0 DRC, 0 overflow |
| added area within 2% | met: 0.08%, 50 cells |
| equivalence, cells only on scan paths, shiftsim | met |
| stage run times (3, 5, 20 minutes) | met: 5.5, 33.7, 128.9 s |

Packet buffer, start 5:

| Bar | State |
|---|---|
| shift hold zero at the fast corner | met: 0 of 7,229, worst +6.8 ps (baseline 2 failing, -35.2 ps) |
| a latch at every group change, chains within 2% | met: 3 of 3, 0.083% |
| scan wire 10% below the baseline's | met: 12,571 against 18,665 um, 32.6% below |
| functional setup, every clock's group and the crossings | met: clk_core +92.0 against +87.0 ps, clk_in +149.4 against +110.7, clk_eg +94.8 against +71.7, crossings +107.7 against +104.7 (release 1.0: +99.8, not met) |
| functional hold | **not met** at FF in the release run: 7 misses by 13.5 ps in all, worst -4.6 ps, against the reference's 4 by 81.3 ps, worst -35.2 ps (`runs/pktbuf-release2-hold-trace.md`); met at FF on the route-stage rerun of e7488a0: 1 miss by 4.6 ps; met at SS and TT |
| DRC, overflow | met: 0 and 0 |
| added area within 2% | met: 0.38%, 386 cells |
| equivalence, cells only on scan paths, shiftsim | met |
| stage run times (3, 5, 20 minutes) | met: 11.3, 55.9, 372.1 s |

Packet buffer's netlist drop, with the earlier order kept where it holds:

| Bar | State |
|---|---|
| shift hold zero at the fast corner | met: 0 of 7,343, worst +5.2 ps (baseline 5 failing, -13.8 ps) |
| a latch at every group change, chains within 2% | met: 3 of 3, 0.055% |
| scan wire 10% below the baseline's | met: 17,086 against 19,730 um, 13.4% below |
| functional setup, every clock's group and the crossings | met: clk_core +105.0 against +96.8 ps, clk_in +121.8 against +116.8, clk_eg +96.5 against +73.4, crossings +119.2 against +113.3 |
| functional hold, DRC, overflow | met: FF 2 misses by 7.8 ps against 8 by 48.2 ps; 0 DRC, 0 overflow |
| added area within 2% | met: 0.43%, 450 cells |
| equivalence, cells only on scan paths, shiftsim | met |
| stage run times (3, 5, 20 minutes; under 30 together) | met: 19.3, 45.7, 312.9 s |
| earlier order kept | 977 of 6,837 eligible earlier links kept in 763 pieces |

Sign-off's slack check fails on the tool's result of the packet buffer and
of the drop, on the hold misses above, and on every baseline and reference
of the two. The drop baseline's clk_in ends at 10.7% of its period, above
the 5 to 10% window, and its period has not been derived again. CI passed
in 936 s at its last landing, and a rehearsal in a fresh clone of
c637f0b on an idle machine passed in 925 s, 15.4 minutes
(`runs/pktbuf-reduced-ci.md`).
Every open item is in the known issues.

### Release 1.0

Full-size figures are from the release run (`runs/pktbuf-release.md`):
`make pktbuf-all` in a clean clone of aff5f0a, package version 1.0.0, from
an empty build folder, the start, the baseline, the tool's flow with all
three stages, both no-edit reruns, the checks and the sign-off reports, in
2 h 12 min. Its bar table was read again by the `flow/bars.py` of d936f6a,
which compares every figure with the reference's as the bar says. The
earlier full-size runs are in `runs/pktbuf-baseline.md` and
`runs/pktbuf-tool.md` (run 5).

| Part | State |
|---|---|
| specification and review table | written; every serious row names its test or run with its result |
| `place` stage | built; 19.7 s at full size, chains of 902 or 903 bits, 3 lockup latches, a link buffer on every link that meets a dont-touch net or instance |
| `cts` stage | built; 38.7 s at full size, 640 predicted failing links cut to 22 with 130 hold cells |
| `route` stage | built; in CI on the reduced block; at full size 2 hold cells close the last 2 links, 0 DRC, no functional endpoint worse than its no-edit rerun, 301.6 s with the confined ECO route |
| `check`, `check --structure`, `measure`, `shiftsim` | built, each seen to fail on a bad input; all pass on the route stage's result, `shiftsim` in both modes |
| packet buffer RTL and bench | built; bench, coverage and design checks pass in signoff |
| packet buffer start and baseline | start 5 frozen; the baseline routes with 0 DRC and 0 overflow at 65.3% utilization; signoff fails on 4 hold misses (-35.2 ps, the stock stitcher's link on a synchronizer's dont-touch net), 16 slew pins and the crossings of two chains that end at synchronizer source registers |
| user guide | written (`doc/user_guide.rst`) and followed on the reduced block in a fresh clone at 7385b6a |
| release 1.0 | the release run at version 1.0.0 recorded in `runs/pktbuf-release.md`; version 1.0.1 adds the bare scan-out port fix |
| header parser RTL and bench | built; bench, coverage, mutants, gatesim, structure, crossings and equiv pass in signoff |
| header parser start and baseline | start frozen at b608223; the baseline routes with 0 DRC and 0 overflow at 65.6% utilization, clk_core +79.7 ps (6.9%), clk_line +55.9 ps (7.5%), signoff timing and routing pass (`runs/parser-baseline.md`) |
| tool on the header parser | place and cts stages and the checks on the reduced parser (`runs/parser-reduced.md`); not run at full size (second release) |
| netlist drop | not done (second release) |

Bars on the packet buffer, release run, the tool's flow against the
no-edit rerun of the baseline (the reference):

| Bar | State |
|---|---|
| shift hold on scan paths zero at the fast corner | met: 0 of 7,229 failing after `route`, worst +6.9 ps, from signoff's parasitics (1 failing at -5.6 ps before it; 2 of 7,226 in the baseline) |
| a lockup latch at every group change | met: 3 of 3 |
| chain balance within 2% | met: 0.083% |
| scan-connection wirelength at least 10% below the baseline's | met: 12,303 um against 18,665 um, 34.1% below |
| functional setup no worse than the reference | met on every clock, to flops and ports: clk_core +102.1 against +87.0 ps, clk_in +152.9 against +110.7, clk_eg +97.6 against +71.7; **not met** on the crossings group: +99.8 against +104.7 ps (both with no failing endpoint; see the known issues) |
| functional hold no worse than the reference | met: FF 3 misses by 7.7 ps in all (worst -5.1 ps) against 4 by 81.3 ps (-35.2 ps); SS +18.2 against -14.0 ps |
| DRC and overflow no worse than the reference | met: signoff routing passes on both, 0 router markers, 0 ECO violations, 0 overflow |
| added area within 2% | met: 24.07 um2 over the three stages, 317 cells, 0.31% of 7,664 um2 |
| functional equivalence with scan off | met: signoff equiv passes on both final netlists |
| added cells only on scan paths | met: `check --structure` passes on the route stage's result, 317 added instances |
| every chain shifts in the SCANDEF's order | met: `shiftsim` passes on the route stage's result in both modes |
| run time: place 3, cts 5, route 20 minutes | met: 19.7 s, 38.7 s, 301.6 s |

Signoff on the route stage's result passes 12 of its 13 checks run,
electrical and crossings among them; slack fails on 3 functional hold
misses at FF inside synchronizers (worst -5.1 ps, behind a dont-touch
net) and 2 SRAM data pins in shift mode (-1.8 ps, not scan endpoints). The
reference passes 10 and fails crossings, slack and electrical. The tool's
flow ends with 1,938 stock hold buffers against the baseline's 5,175, and
173 um2 less standard-cell area; that comparison does not hold, because the
tool's flow then repaired after the tree without the flow's dont-use list
and used HB4xp67 cells where the baseline's used BUFx2 chains. CI (`.ci/run` in a fresh clone of
aff5f0a with an empty HOME) passed in 11.1 minutes beside the release
run's last reports (`runs/pktbuf-reduced-ci.md`).

Every open item, miss and weakness is in [doc/known_issues.rst](doc/known_issues.rst).
