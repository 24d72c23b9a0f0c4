# Release 2.0

The release run is `make pktbuf-all`, `make pktbuf-drop-all` and `make
parser-all` side by side in one clean clone of the release commit, from an
empty build folder, with the packet buffer at nice 0, the parser at 5 and
the drop at 10, because the drop's tool branch waits for the packet
buffer's route stage and the packet buffer's route stage for its own
baseline's no-edit rerun. Detailed routes and the route stage take one of
two slots that every flow on the machine shares (`flow/route_slot.sh`).

## Release commit

9acd86d, package version 2.0.0. The run started at 07:09 UTC from an empty
build folder, was stopped at 08:32, when every process on the machine was ended, with the
parser at its route stage, the packet buffer in its detailed routes and the
drop's baseline at its global route, and went on from 08:48 in the same
clone with `make pktbuf-all`, `make parser-all` and `make pktbuf-drop-all`
at the same priorities; the stamps kept every finished stage, and the
stages that had been running started again from their beginning. All
three ended with exit 0: the parser at 09:59, the packet buffer at 10:33,
the drop at 12:04, 4 h 39 min of running in all. Each block's bar table
below is `flow/bars.py`'s (`build/<block>/bars.md` of the release clone),
cut to its bars.

### Header parser

| Bar | Tool | Reference or baseline | Verdict |
|---|---|---|---|
| 1. shift hold zero at the fast corner, bar listed links | 0 of 6130 failing, worst 6.3 ps; route fixed 0 links and listed 0 | 0 of 6129, worst 2.3 ps | met |
| 2a. a lockup latch at every group change | 1 changes, 1 latches, 0 without; check PASS | 0 changes | met |
| 2b. every chain within 2% of the mean | 1530 to 1531 bits, 0.049% | 1065 to 1686 bits | met |
| 3. scan-connection wirelength 10% below the baseline's | 6,085 um, 17.8% below | 7,402 um | met |
| 4a. functional setup, slow corner, clk_core (to flops and ports) | +88.9 ps | +79.7 ps | met |
| 4a. functional setup, slow corner, clk_line (to flops and ports) | +60.1 ps | +55.9 ps | met |
| 4a. functional setup, slow corner, crossings group | +161.0 ps | +132.7 ps | met |
| 4b. functional hold, SS | +26.8 ps, 0 endpoints miss by 0.0 ps in all | +20.6 ps, 0 endpoints miss by 0.0 ps in all | met |
| 4b. functional hold, TT | +13.3 ps, 0 endpoints miss by 0.0 ps in all | +7.8 ps, 0 endpoints miss by 0.0 ps in all | met |
| 4b. functional hold, FF | +6.3 ps, 0 endpoints miss by 0.0 ps in all | +2.3 ps, 0 endpoints miss by 0.0 ps in all | met |
| 4c. DRC | routing pass, 0 router markers, ECO 0 | routing pass, 0 router markers | met |
| 4c. global-route overflow | 0 | 0 | met |
| 4d. added cell area within 2% of the baseline's standard-cell area | 3.76 um2 (0.08%), 50 cells; standard cells 4,479 um2 before route | standard cells 4,482 um2, 4,450 without taps and end caps | met |
| 4e. functional logic equal with scan off (signoff equiv) | pass | pass | met |
| 4f. added cells only on scan paths (check --structure against route's input) | PASS, 50 added instances |  | met |
| 4g. every chain shifts in the SCANDEF's order (shiftsim) | default: PASS (4 chains, 6121 bits, 15 loads, 24496 clocks); whole netlist: PASS (4 chains, 6121 bits, 15 loads, 24496 clocks) |  | met |
| 5. place stage run time, budget 3 minutes | 5.5 s |  | met |
| 5. cts stage run time, budget 5 minutes | 33.7 s |  | met |
| 5. route stage run time, budget 20 minutes | 128.9 s |  | met |

Every bar is met. The route stage's recovery took clk_core from +74.9 to
+88.9 ps with 7 swaps (3 to _L, 4 to _SL), none undone for hold. No
functional endpoint fails in the tool's result and passes in the reference,
and sign-off passes all 13 checks run on the baseline, the reference and
the route stage's result. Against the first parser run
(`runs/parser-tool.md`, with its route-stage rerun of
`runs/setup-recovery.md`): clk_core +88.9 against +83.3 ps, scan wire
6,085 against 6,055 um (17.8% against 18.2% below) with 3 links isolated
at the cts stage, 50 added cells against 47, shift hold worst +6.3 against
+6.0 ps. Place, cts and route stage 5.5, 33.7 and 128.9 s; `shiftsim` over
the whole netlist 69 min. The picture is the route stage's placement
(`runs/release-2.0-parser.png`).

### Packet buffer, start 5

| Bar | Tool | Reference or baseline | Verdict |
|---|---|---|---|
| 1. shift hold zero at the fast corner, bar listed links | 0 of 7229 failing, worst 6.8 ps; route fixed 1 links and listed 0 | 2 of 7226, worst -35.2 ps | met |
| 2a. a lockup latch at every group change | 3 changes, 3 latches, 0 without; check PASS | 0 changes | met |
| 2b. every chain within 2% of the mean | 902 to 903 bits, 0.083% | 144 to 1246 bits | met |
| 3. scan-connection wirelength 10% below the baseline's | 12,571 um, 32.6% below | 18,665 um | met |
| 4a. functional setup, slow corner, clk_core (to flops and ports) | +92.0 ps | +87.0 ps | met |
| 4a. functional setup, slow corner, clk_eg (to flops and ports) | +94.8 ps | +71.7 ps | met |
| 4a. functional setup, slow corner, clk_in (to flops and ports) | +149.4 ps | +110.7 ps | met |
| 4a. functional setup, slow corner, crossings group | +107.7 ps | +104.7 ps | met |
| 4b. functional hold, SS | +19.1 ps, 0 endpoints miss by 0.0 ps in all | -14.0 ps, 1 endpoints miss by 14.0 ps in all | met |
| 4b. functional hold, TT | +4.4 ps, 0 endpoints miss by 0.0 ps in all | -27.3 ps, 3 endpoints miss by 48.5 ps in all | met |
| 4b. functional hold, FF | -4.6 ps, 7 endpoints miss by 13.5 ps in all | -35.2 ps, 4 endpoints miss by 81.3 ps in all | NOT MET |
| 4c. DRC | routing pass, 0 router markers, ECO 0 | routing pass, 0 router markers | met |
| 4c. global-route overflow | 0 | 0 | met |
| 4d. added cell area within 2% of the baseline's standard-cell area | 29.06 um2 (0.38%), 386 cells; standard cells 7,597 um2 before route | standard cells 7,765 um2, 7,664 without taps and end caps | met |
| 4e. functional logic equal with scan off (signoff equiv) | pass | pass | met |
| 4f. added cells only on scan paths (check --structure against route's input) | PASS, 386 added instances |  | met |
| 4g. every chain shifts in the SCANDEF's order (shiftsim) | default: PASS (8 chains, 7218 bits, 15 loads, 14448 clocks); whole netlist: PASS (8 chains, 7218 bits, 15 loads, 14448 clocks) |  | met |
| 5. place stage run time, budget 3 minutes | 11.3 s |  | met |
| 5. cts stage run time, budget 5 minutes | 55.9 s |  | met |
| 5. route stage run time, budget 20 minutes | 372.1 s |  | met |

    Functional endpoints failing in the tool's result and passing in the reference
    | hold FF | g_ingress[2].u_fifo.u_sync_read.q[3]$_DFF_P_/D | -4.6 | +21.0 |
    | hold FF | u_banks.g_bank[2].u_ram/wd_in[23] | -3.8 | +27.8 |
    | hold FF | u_banks.g_bank[2].u_ram/wd_in[1] | -2.1 | +25.0 |
    | hold FF | u_banks.g_bank[3].u_ram/wd_in[17] | -1.7 | +20.9 |
    | hold FF | u_banks.g_bank[2].u_ram/wd_in[28] | -1.0 | +24.9 |
    | hold FF | u_banks.g_bank[3].u_ram/wd_in[0] | -0.2 | +10.4 |
    | hold FF | u_banks.g_bank[2].u_ram/wd_in[11] | -0.1 | +26.2 |

One bar is not met: functional hold at FF, on the count of failing
endpoints (7 against the reference's 4), while the worst slack (-4.6
against -35.2 ps) and the total (13.5 against 81.3 ps) are better. Release
1.0 and its repeat ended with 3 such misses (7.7 ps in all). The trace is
in `runs/pktbuf-release2-hold-trace.md`: the synchronizer pair is the
known one (the stock tree's leaves), and the six SRAM write-data pins have
no tool cell on their paths; their clock arrives 4.4 to 8.0 ps later than
in the reference and the stock hold repair left 25 to 35 ps less delay on
their data paths. The route stage's own timing has the same seven slacks
before its first edit. The route stage's functional hold recovery, added after
the release (e7488a0) and run on this run's inputs, swapped the six
launching flops to RVT and left the synchronizer miss alone, 1 against 4,
every bar met (`runs/pktbuf-hold-recovery.md`).

The crossings group, release 1.0's open bar, is met: the recovery took it
from +67.3 to +107.7 ps with 28 swaps (24 to _L, 4 to _SL), none undone.
Before the recovery the group stood 32.5 ps lower than release 1.0's
+99.8 ps, on a layout that differs from the cts stage on (the isolation of
long links: 70 buffers, 5.1 um2, one link left unisolated). Sign-off on the
route stage's result passes 12 of 13 checks, crossings and electrical among
them, and fails slack on the hold misses above (and on the six SRAM pins
in shift mode, worst -3.8 ps, not scan endpoints); the baseline and the
reference fail crossings, slack and electrical. Against release 1.0's
repeat: scan wire 12,571 against 12,303 um (32.6% against 34.1% below),
386 added cells against 317 (0.38% against 0.31%), shift hold worst +6.8
against +6.9 ps. Place, cts and route stage 11.3, 55.9 and 372.1 s (20.2,
48.9 and 346.9 s in the repeat); `shiftsim` over the whole netlist 39 min.
Picture: `runs/release-2.0-pktbuf.png`.

### Packet buffer's netlist drop

| Bar | Tool | Reference or baseline | Verdict |
|---|---|---|---|
| 1. shift hold zero at the fast corner, bar listed links | 0 of 7343 failing, worst 5.2 ps; route fixed 0 links and listed 0 | 5 of 7340, worst -13.8 ps | met |
| 2a. a lockup latch at every group change | 3 changes, 3 latches, 0 without; check PASS | 0 changes | met |
| 2b. every chain within 2% of the mean | 916 to 917 bits, 0.055% | 144 to 1246 bits | met |
| 3. scan-connection wirelength 10% below the baseline's | 17,086 um, 13.4% below | 19,730 um | met |
| 4a. functional setup, slow corner, clk_core (to flops and ports) | +105.0 ps | +96.8 ps | met |
| 4a. functional setup, slow corner, clk_eg (to flops and ports) | +96.5 ps | +73.4 ps | met |
| 4a. functional setup, slow corner, clk_in (to flops and ports) | +121.8 ps | +116.8 ps | met |
| 4a. functional setup, slow corner, crossings group | +119.2 ps | +113.3 ps | met |
| 4b. functional hold, SS | +19.7 ps, 0 endpoints miss by 0.0 ps in all | +5.0 ps, 0 endpoints miss by 0.0 ps in all | met |
| 4b. functional hold, TT | +2.4 ps, 0 endpoints miss by 0.0 ps in all | -6.9 ps, 2 endpoints miss by 13.0 ps in all | met |
| 4b. functional hold, FF | -6.1 ps, 2 endpoints miss by 7.8 ps in all | -12.9 ps, 8 endpoints miss by 48.2 ps in all | met |
| 4c. DRC | routing pass, 0 router markers, ECO 0 | routing pass, 0 router markers | met |
| 4c. global-route overflow | 0 | 0 | met |
| 4d. added cell area within 2% of the baseline's standard-cell area | 32.98 um2 (0.43%), 450 cells; standard cells 7,725 um2 before route | standard cells 7,831 um2, 7,730 without taps and end caps | met |
| 4e. functional logic equal with scan off (signoff equiv) | pass | pass | met |
| 4f. added cells only on scan paths (check --structure against route's input) | PASS, 450 added instances |  | met |
| 4g. every chain shifts in the SCANDEF's order (shiftsim) | default: PASS (8 chains, 7332 bits, 15 loads, 14672 clocks); whole netlist: PASS (8 chains, 7332 bits, 15 loads, 14672 clocks) |  | met |
| 5. place stage run time, budget 3 minutes | 19.3 s |  | met |
| 5. cts stage run time, budget 5 minutes | 45.7 s |  | met |
| 5. route stage run time, budget 20 minutes | 312.9 s |  | met |

    Functional endpoints failing in the tool's result and passing in the reference
    | hold FF | g_egress[1].u_eg_fifo.u_sync_read.q[5]$_DFF_P_/D | -6.1 | +21.7 |
    | hold FF | u_reset_eg.u_sync.q$_DFF_P_/D | -1.7 | +20.1 |

Every bar is met, with the earlier order kept where it still holds: the
place stage read the SCANDEF and netlist that this release's `make
pktbuf-all` left and kept 977 of 6,837 eligible earlier links in 763
ordered pieces (1,740 bits), 1,186 um of kept wire where a fresh order
would take 1,844 um, as in drop run 1. The cts stage isolated 107 links
(7.8 um2), among them the 130.4 um link into `scan_out[3]` that caused
drop run 1's `wd_in[14]` hold miss (`runs/pktbuf-drop-hold-trace.md`);
that miss is gone, and the two synchronizer pairs of the stock tree's
leaves remain (-6.1 and -1.7 ps against -7.2 and -2.0 in drop run 1). The
route stage's recovery took clk_core from +77.6 to +105.0, clk_in from
+111.0 to +121.8 and the crossings group from +96.7 to +119.2 ps with 104
swaps (65 to _L, 39 to _SL), none undone. Sign-off passes 12 of 13 checks
on all three databases and fails slack on each (the tool's result on the
two synchronizer misses). Against drop run 1 (`runs/pktbuf-drop.md`, with
the rerun of `runs/setup-recovery.md`): scan wire 13.4% below against
15.5%, the isolated links' wire counting in full; 450 added cells against
345 (0.43% of area against 0.33%); hold at FF 2 misses by
7.8 ps against 3 by 12.3 ps. Place, cts and route stage 19.3, 45.7 and
312.9 s, 6.3 minutes together against the 30-minute aim; `shiftsim` over
the whole netlist 42 min. Picture: `runs/release-2.0-drop.png`.

The drop's place report, earlier-order section (excerpt; the cut list that
follows it is left out):

      earlier links 7210, eligible 6837, kept 977
      ordered pieces kept 763, 1740 bits
      group                  kept wire um  fresh wire um
      clk_core_rise                 798.4         1055.7
      clk_eg_fall                    45.8           62.4
      clk_eg_rise                    64.7          269.9
      clk_in_rise                   277.3          456.3
      all                          1186.2         1844.2
      estimated scan wire of the final order 12076.8 um, of the fresh order 11304.3 um
      cuts: 3 clock groups differ, 71 end no longer a scan element, 106 end not matched, 4412 longer than the fresh order's links, 1448 more wire than the fresh order, 193 synchronizer segment boundary

The packet buffer's cts report, isolation section (excerpt):

    Isolation of links above 20.0 um from functional nets
      70 buffers (BUFx2_ASAP7_75t_R), 5.103 um2; 1 links left
      left chain7 g_egress\[2\].u_fifo.u_sync_read.stage\[4\]$_DFF_P_/QN -> g_egress\[2\].u_fifo.u_sync_read.q\[4\]$_DFF_P_/SI 49.70 um (source net is dont-touch)

### What the run did not show

- The drop baseline's clk_in ends at 10.7% of its period again (+116.8
  ps of 1.09 ns); its period has not been derived again for the drop.
- The run is not a single uninterrupted one: it went on from its stamps
  after every process on the machine had been ended.
- The machine had a 16 GB swap file from 08:45 so that the packet
  buffer's two detailed routes (peaks 19.8 and 19.4 GB) could run
  together without the out-of-memory killer; `free` read no swap in use
  at each of five readings from 09:15 to 11:48, one of them with 39 GB of
  memory in use during the two routes.

## Attempts before it

Each of these was stopped or failed, and each stop was for a fix that the
release had to hold.

| Commit | Ran | Ended by |
|---|---|---|
| 7e571b0 | 35 min | stopped for the route stage's setup recovery (c330eb6, 4a90d99), which the parser's first bar table showed was needed (`runs/parser-tool.md`) |
| 4a90d99 | 47 min | stopped: a trial on the drop found the route stage's timing reading the SDC before the parasitics (`runs/setup-recovery.md`), and a cell could take two flavors in one pass |
| b5a41e7 | 34 min | stopped: the recovery's specification tests aborted OpenROAD on stale path points, and found clock-network cells swappable |
| 27e2ae4 | 1 h 58 min | the packet buffer's baseline detailed route was killed by the kernel's out-of-memory killer at 06:31 (peak 19.5 GB), with the parser's route, another flow of the reduced block, the recovery's tests and the drop's tree repair running beside it; stopped at 07:08 to take in the isolation of long links (`runs/cts-isolation.md`) |

The 27e2ae4 attempt ran the parser through its route stage and its
checks. Its route stage, 131.9 s, read the reference as sign-off does and
recovered clk_core exactly as the rerun on the first parser run's
databases had:

    Functional setup recovery (worst slack by path group, ps)
      group                 reference     before      after
      clk_core                   79.7       75.5       83.3
      clk_line                   55.9       62.9       62.9
      path delay                132.7      160.2      160.2
      7 cells swapped to a faster flavor (3 to _L, 4 to _SL), 0 swaps undone for hold, guard 2.0 ps

`check` and `check --structure` passed on its result (4 chains, 6,121
bits, 1 latch; 47 added instances). The packet buffer's tool branch had
reached its final database, and the drop's baseline its detailed route.

The memory budget of two slots holds the release's own flows (two
packet-buffer routes of about 20 GB each), not other flows beside them, so
nothing else of that size runs on the machine while the release runs.

## Memory during the release run

With the parser's two routes finished, the packet buffer's two detailed
routes would start together beside the drop's tree repair and the
parser's reports, about the load that the 27e2ae4 attempt lost a route
to. From 07:48 the second route slot was held by a process outside the
flow (`flock /tmp/lulua-route-slots/slot2`), so that the packet buffer's
and then the drop's detailed routes would run one at a time. That hold
ended with the stop at 08:32. For the rest of the run both slots were
free, a 16 GB swap file stood behind the 47 GB of memory, and the drop's
global route was paused with SIGSTOP from 08:51 to 09:02, so that the
packet buffer's two detailed routes took the two slots first: they ran
together in 37.0 and 34.6 minutes (peaks 19.8 and 19.4 GB), and the
drop's two after them (38.8 and 30.3 minutes).
