# Reduced packet buffer through `make ci`

## Rehearsal at 8464748

A rehearsal of `.ci/run` in a fresh clone of commit 8464748, with an empty
HOME and the machine shared with the full-size baseline's detailed route
(load 11 to 16). It took 31 minutes up to the check that failed, on 10
cores for the flow.

| Step | Result |
|---|---|
| unit tests | 262 passed in 131 s |
| reduced start (stock flow to global placement without IOs) | about 5 minutes |
| place stage on the start | 33 s, 8 chains of 182 or 183 bits, 3 latches, 42 added cells (3.50 um2) |
| stock flow from there to the final database | about 22 minutes, detailed route most of it |
| planted bugs F1, F2, F3 | all caught (F1 by the core place test, F2 by the detour-weight range test, F3 by signoff's constrained check) |
| `check` on `6_final.v` | PASS (8 chains, 1459 bits, 3 latches) |
| `check --structure` on the place result against the start | PASS (42 added instances, 7899 base nets) |
| `check --structure` on `6_final.v` without a base | refused (`--base is required`), so CI failed here |

The last step was taken out of `make ci`, because only the route stage's
input is a fair base for the final netlist and that stage is not built. The
two remaining steps were then run by hand in the same clone:

| Step | Result |
|---|---|
| `measure` on `6_final.odb` | 1,505.1 um of scan-connection wire on 1,664 nets, chains 182 to 183 bits (0.34%), 3 group changes, none without a latch, 14 s |
| `shiftsim` on `6_final.v` | PASS (8 chains, 1459 bits, 13 loads, 2562 clocks), 97 s |

For comparison, `measure` on the reduced baseline's `6_final.odb`, built
from the same start database (SHA-256 a191bd21...) by the stock stitcher and
the same stock steps at 10:49 in the working tree, gave 2,691.0 um on 1,708
nets. The tool's figure is 44% lower. The two flows ran from different
checkouts of the flow scripts, so this is indicative and not the bar, which
is judged on the full-size block.

## Route stage in CI, rehearsal at 5073f3f

The route stage now runs in `make ci` on the reduced block after the stock
flow, followed by `check`, `check --structure` against the stage's input
netlist (`6_final.v`), `measure` and `shiftsim` on its result. A rehearsal
of `.ci/run` in a fresh clone of commit 5073f3f, with an empty HOME and 10
cores for the flow, passed in 23.3 minutes. The machine was shared with
other work at a load of 14 to 23 on 15 cores, so every time here is an upper
bound.

### Where the time went

The tool flow's detailed route of the reduced block is deterministic and
ends after four iterations with 2,226, 221, 120 and 0 violations. Iterations
0 and 1 each route every worker of the die, iteration 1 because iteration 0
leaves violations, and pin access runs twice, once for the global route and
again for the detailed route. On 6 cores, built from the files of a4e1363,
the detailed route took 49.5 CPU minutes: pin access 5.8, iteration 0 19.1,
iteration 1 20.1, iteration 2 8.2 and iteration 3 2.2. A trace of iteration
0 by worker gave about 0.064 s per pin and 2.3 s per worker, and the 121 of
324 workers over empty area took 9% of the time, so the cost follows the
block's pins rather than its die. A trial at a 64 um die (50% utilization
instead of 35%) confirmed it, with 21.3 CPU minutes and 2,363 violations
after iteration 0, so the die and the configuration are unchanged.

The route stage ran on a copy of the tool flow's routed reduced database
whose detailed route matched that build iteration for iteration. No link
gets a cell there at the 5 ps target, yet the stage took 654 s, 606 s of it
in the no-edit ECO session. Its detailed route swept the whole die in
iterations 0 and 1 (12 CPU minutes each), found 33 spacing violations on M1
and M2 in the unedited layout, and needed a repair iteration over guides to
clear them. An ECO with three hold cells took 19.7 minutes for its session,
33.3 CPU minutes of it in the detailed route.

### What changed

- The ECO detailed route runs inside a window: the pins and global-route
  guides of the rerouted nets and the new cells, widened by 2 um. The die
  area and gcell grid are set to the window for the detailed route and the
  guides of the other nets are cut to it, then all three are restored. The
  session fails if a wire of a net clear of the window changes.
- The no-edit run uses the edited run's window. A run with nothing to
  reroute has no detailed route and reports the input's DRC markers and
  wire length.
- A DRT-1231 stop is rerun inside the session on workers shifted by four
  gcells, instead of rerunning the whole session.
- Clock nets on cells beside a new cell keep their wires.
- In `make ci`, the unit tests run beside the flow and the flow's checks
  beside the route stage, whose own checks run side by side.
- The packet buffer configuration gained its `[route]` section and a setup
  margin of 56 ps (5% of the 1.125 ns clk_in period).

### Results

| Run | Before | After |
|---|---|---|
| route stage, tool's reduced database, no cell added | 654 s (ECO 606 s) | 51 s (ECO 2 s) |
| ECO session, the same three hold cells | 19.7 min, detailed route 33.3 CPU min | 4.1 min, detailed route 3.3 CPU min after 6.8 of pin access, window 30.2 x 14.3 um |
| route stage, 8 ps target (two hold cells) | not run | 304 s, both ECO sessions 4.0 min in the same 13.1 x 22.8 um window, 0 violations |
| `make ci` | 29.5 min without the route stage (rehearsal at df952f9, machine otherwise idle) | 23.3 min with it, machine shared |

Rehearsal at 5073f3f:

| Step | Result |
|---|---|
| unit tests, beside the start and the flow | 315 passed, 1 expected failure, in 264 s |
| reduced start, after the package install | 3.7 minutes |
| tool flow from the place stage to the final database | 17.9 minutes, detailed route 9.1 of them (47.5 CPU minutes) |
| planted bugs F1, F2, F3, beside the flow | all caught, 7.5 minutes |
| route stage | 48 s, no cell added, no detailed route, 0 violations recorded on its input |
| route checks and the flow's checks, side by side | 53 s, all PASS |

In every run above, the extraction of an ECO result took about 4 s and its
four timing sessions 17 to 24 s.

### Not checked

The window path ran in the hand runs above and in the route unit tests,
not in CI, where the reduced block gets no hold cell at the 5 ps target. A
real DRT-1231 stop was not seen; the rerun inside the session was run by
treating a finished detailed route as stopped, and the second route used
the shifted window and passed. The pin access of each ECO session (about
6.5 CPU minutes here) covers the whole block, and edits spread over a
full-size die give a window over most of it, which is routed as the whole
die. Neither was run at full size.

## Route stage in CI on the whole die

The window of the confined ECO route stopped the router on both blocks
once the reduced block's flow gave the route stage cells to place: with
start 5's constraints the link into `scan_out[6]` and one other fall below
the 5 ps target. The first rehearsal at e568470 failed in `route` on
DRT-1231 at the port `scan_out[6]`, whose net was rerouted for lying
beside a new cell; after that was fixed, the confined route stopped on
DRT-0218 (guide pieces, cut to the window, that reach none of their net's
pins), and a second detailed route in the same session failed on DRT-0406.
The confined route is now switched off, nets that reach a port are never
rerouted for lying beside a new cell, and a session with nothing to
reroute skips the detailed route.

Rehearsal of `.ci/run` at 8ff46cd in a fresh clone with an empty HOME,
while the full-size route stage (8 router threads), two full-size
`shiftsim` runs and a signoff run shared the 15-core machine:

| Step | Result |
|---|---|
| unit tests, beside the flow | 439 passed, 3 expected failures |
| reduced start | synthesis 56 s, floorplan 93 s, global placement 33 s |
| tool flow | place stage 21 s, placement 187 s, tree with the cts stage 123 s, then routing |
| planted bugs F1 to F5, beside the flow | all caught |
| route stage | 546 s, 2 links below the target before (worst -5.5 ps), none after (worst +6.9 ps), detailed route 474 s, 0 violations in both ECO runs |
| route checks and the flow's checks | all PASS: `check` (8 chains, 1,459 bits, 3 latches), `check --structure` (85 added instances against the route stage's input), `measure`, `shiftsim` |
| total | 38.1 minutes |

The rehearsal passed, in 38 minutes on the loaded machine, against the aim
of 20 to 25. The whole-die detailed route of the route stage is about 8 of
them. Not measured on an idle machine.

## Route stage in CI with the confined ECO route

With the confined ECO route of fd09e3c (`runs/pktbuf-route-time.md`), CI's
route step was run by hand on a reduced tool flow built with the same
commands as `make ci-start ci-tool` (4 cores), with the committed
`scan.toml` (5 ps target, 8 router threads) under `nice -n 10` beside the
two full-size flows of the release run:

| Step | Whole die (rehearsal at 8ff46cd) | Window (fd09e3c) |
|---|---|---|
| route stage | 546 s | 184 s |
| detailed route | 474 s | 108 s, window 22.2 x 34.8 um, 10 nets rerouted |
| links below the target, before and after | 2 and 0, worst +6.9 ps | 2 and 0, worst +7.1 ps |
| violations | 0 | 0 |

`check` (8 chains, 1,459 bits, 3 latches), `check --structure` (85 added
instances against the stage's input) and `shiftsim` (13 loads, 2,562
clocks) pass on the result. The whole `.ci/run` was not rehearsed again;
about 6 minutes fewer than the 38.1 of the rehearsal at 8ff46cd are
expected from this step.

## Rehearsal at aff5f0a, on the replacement machine

A rehearsal of `.ci/run` in a fresh clone of commit aff5f0a, with an empty
HOME, `CI=true`, a virtual environment over the system's packages and no
other variables than the flow's, passed in 667 s (11.1 minutes). The
release run's last steps shared the machine (two `shiftsim` simulations
and the route stage's sign-off; load about 3 to 5 on 15 cores), so the
time is an upper bound for an idle machine of this kind.

| Step | Result |
|---|---|
| unit tests | 452 passed, 3 expected failures, in 248 s, beside the flow |
| planted bugs | F1 to F5 all caught (`faults: 5 caught, 0 missed`) |
| reduced start | synthesis 27 s, floorplan 42 s, global placement without IOs 13 s |
| tool flow from the place stage | detailed route 266 s, global route 40 s, the rest under 30 s a step |
| route stage | 67.9 s; no_edit and round1 with 0 violations |
| checks of the flow's result | `check` PASS (8 chains, 1459 bits, 3 latches), `check --structure` of the place result PASS (81 added instances, 7899 base nets), `shiftsim` PASS (13 loads, 2562 clocks) |
| checks of the route stage's result | `check` PASS, `check --structure` against its input PASS (85 added instances, 8081 base nets), `measure`, `shiftsim` PASS |

The same detailed route took about 22 minutes in the first rehearsal on
the earlier machine under load, so most of the gain is the machine's.

A second rehearsal, in a fresh clone of 6aa33ce (version 1.0.1, with the
bare scan-out port fix), passed in 765 s (12.8 minutes) on the idle
machine.

## Rehearsal at 5bc46a0, with the netlist drop

`make ci` now also builds the reduced drop's start after the block's,
runs the planted bugs F6 and F7 of the drop's matching code, and, beside
the route stage, puts the reduced drop through `place` with the cts
stage's SCANDEF of the same run and the reduced start's netlist as the
earlier order, then `check` and `tests/ci_drop.py` on the result. A
rehearsal of `.ci/run` in a fresh clone of 5bc46a0, with an empty HOME and
`CI=true`, passed in 1,270 s (21.2 minutes) while the drop's full-size
flow (16 threads) and two other flows (4 threads each) ran beside it,
load about 20 on 15 cores. The rehearsal before it, at 68fa7cb, failed in
823 s: F6 and F7's catching check found the drop's start missing, because
the planted bugs run beside the tool flow and the drop's start was then
built only in the last phase; the start moved into `ci-start`.

| Step | Result |
|---|---|
| unit tests | 539 passed, 1 expected failure, in 344 s |
| planted bugs | F1 to F7 all caught (`faults: 7 caught, 0 missed`) |
| route stage | no_edit and round1 with 0 violations |
| checks of the flow's result and of the route stage's result | `check`, `check --structure`, `measure` and `shiftsim` pass, as in the rehearsal at aff5f0a |
| reduced drop through `place` (2.6 s) | 1,035 elements matched by name and 365 by connection (rounds 341, 22, 2), 2 SRAMs by name, 117 new, 59 earlier ones matched to nothing; 1,451 earlier links, 1,278 eligible, 400 kept in 249 ORDERED pieces; `check` PASS (8 chains, 1517 bits, 3 latches); `ci_drop` PASS |

The time is not that of an idle machine. The rehearsal at 6aa33ce took
765 s idle, and the drop adds its start to the first phase (128 s here:
synthesis 37 s, floorplan 49 s, global placement 42 s, under load).

## Rehearsal at ca9851d (version 2.0.0 with the setup recovery's tests)

`.ci/run` in a fresh clone of ca9851d, with an empty HOME, `CI=true` and a
route-slot folder of its own (`ROUTE_SLOT_DIR`, since the release run on
the same machine held the shared slots), passed in 1,252 s (20.9 minutes)
beside the release run of three full-size blocks and another flow, load
about 28 on 15 cores. The unit tests, 579 passed with 1 expected failure,
took 472 s beside the reduced flow and are not its critical path; the
flow's detailed route took 395 s of it. The planted bugs F1 to F7 were all
caught. The route stage, the checks of both results and the reduced drop
read as in the rehearsal at 5bc46a0 (`check` PASS with 8 chains of 1,459
bits and 3 latches, 83 and 81 added instances for the two structure
checks, `shiftsim` PASS; the drop 1,035 matched by name and 365 by
connection, 400 links kept). CI's run at the last landing
took 1,040 s. An idle rehearsal was not run.

## Rehearsal at bc850ca (isolation of long links)

The same rehearsal of bc850ca, whose code is the release commit 9acd86d's
but for the version string, passed in 1,251 s (20.9 minutes) beside the
release run's first phase, load about 20 to 26. The unit tests, 639 passed
with 1 expected failure, took 572 s beside the reduced flow. The cts stage
isolated the reduced block's long links, so the route stage's result holds
90 added instances against 83 before; `check`, `check --structure`,
`measure` and `shiftsim` pass on both results, F1 to F7 are caught (F4 now
by an isolation test, its planted line moved to 1128), and the reduced drop
reads as before.

## Rehearsal at 254b256 (after the release run)

`.ci/run` in a fresh clone of 254b256 (the release commit's code with
documents only added), with an empty HOME, `CI=true` and a route-slot
folder of its own, passed in 988 s (16.5 minutes). The release run had
ended, and the machine carried only the packet buffer's route-stage rerun
with the functional hold recovery and its reports beside it (load 3 to 6
on 15 cores). The unit tests, 639 passed with 1 expected failure, took
400 s. F1 to F7 were all caught (`faults: 7 caught, 0 missed`). `check`
passed on both results (8 chains, 1,459 bits, 3 latches), `check
--structure` with 90 and 81 added instances, `shiftsim` on both, and the
reduced drop (1,035 matched by name, 365 by connection) with `ci_drop:
PASS`. The commits after it add the route stage's functional hold
recovery, which CI's route stage does not run (it gives no
`--setup-reference`), and 52 unit tests that replace the timer and take
under a second.

## Rehearsal at c637f0b (with the functional hold recovery)

The same rehearsal of c637f0b passed in 925 s (15.4 minutes) on an idle
machine, the first idle rehearsal of version 2.0.0's code. The unit
tests, 692 passed with 1 expected failure, took 412 s; F1 to F7 were all
caught, and the route stage, the checks of both results and the reduced
drop read as at 254b256.

## Rehearsals of the mended RTL and flow (ecde0d6, 236cb4c)

`.ci/run` in fresh clones, with an empty HOME, `CI=true` and a route-slot
folder of their own, while the three full-size flows of
`runs/mended-rtl.md` ran beside them (load 15 to 20 on 15 cores). ecde0d6,
with the mended RTL, the post-tree repair's dont-use list and the new
unit tests, passed in 1,321 s (747 passed, 1 expected failure). 236cb4c,
which adds the route stage's ranking of hold strings and its tests,
passed in 1,371 s (22.9 minutes): 753 unit tests passed with 1 expected
failure in 484 s, F1 to F7 were caught (`faults: 7 caught, 0 missed`),
`check` passed on the reduced block (8 chains, 1,472 bits, 3 latches),
`check --structure` with 89 added instances, `shiftsim` on both results,
and the reduced drop (1,041 matched by name, 367 by connection, 463 of
1,274 eligible links kept) with `ci_drop: PASS`. The reduced block has 13
more scan flops than before the mends. No idle rehearsal of this code was
run.
