# Route stage run time at full size

The route stage's budget is 20 minutes on the packet buffer. Its last
full-size run (`runs/pktbuf-tool.md`, run 5) took 2,433 s, 2,077 s of them
in the whole-die ECO detailed route for two hold cells. This record finds
where that time went, and gives the third attempt at confining the ECO
detailed route with its runs on the reduced and the full-size block.

## Where the time went

The detailed route log of run 5 (8 threads, machine shared) splits as
follows. The die is 245 by 245 gcells, which the router tiles with 1,225
workers of 7 by 7 gcells.

| Step | Elapsed | CPU |
|---|---|---|
| pin access, 60,880 instances in 677 classes | 6:01 | 44:22 |
| guides and track assignment, 568,752 guides | 0:29 | 1:43 |
| iteration 0, every worker | 12:24 | 81:18 |
| iteration 1, every worker | 12:49 | 84:37 |
| iteration 2 | 1:01 | 3:18 |
| guide and stubborn tile iterations | 1:40 | 9:50 |

The router sees that the design is already routed and runs iterations 0 to
2 in its incremental mode, in which only nets without wires are ripped up
and routed. Every worker of the grid still runs in iterations 0 and 1,
because the router gives each worker at least one violation to start from
in those two iterations, and each loads and checks every wire in its
region. That is about 4 CPU seconds a worker at full size. On the reduced
block, a whole-die ECO with the router's debug output showed 310 of 324
workers busy in iteration 0, for 1,055 worker seconds. The cost follows the
gcell grid, not the size of the ECO.

The ECO route reports violations all over the die, far from any rerouted
net, 103 of them after iteration 0 at full size, although the flow's own
detailed route ended with none. Their repair rewrites nets far from any
edit. Against the route stage's input, the result of run 5 has 49 nets with
changed wires. Twelve of them are nets that the ECO rerouted, and 26 lie
wholly outside the ECO's window, 15 of them clock nets. On the reduced
block the whole-die route changed 19 nets, 12 of them outside the window
and 9 of those clock nets.

## What changed

Two attempts are on record: the window of `runs/pktbuf-reduced-ci.md`,
which stopped on DRT-0218 on both blocks, and the whole die of run 5. The
third keeps the window (die area and gcell grid set to the window around the
rerouted nets, widened by 2 um) and changes what the router is given.

- A net that keeps its wires and whose guides leave the window gets, for the
  detailed route, one guide on each of its layers over its guide extent
  inside the window, and its own guides back afterwards. Guides cut to the
  window fell apart into pieces that reached none of their net's pins,
  which is what stopped the router. A net whose guides all lie inside keeps
  them.
- Each new cell takes the pin access class of an unmoved instance of the
  same master, orientation and offsets to the preferred tracks of its pin
  layers and the layer above, which is the class the router's own pin
  access gives it. The route then runs with `-no_pin_access` on the access
  points stored in the database. A new cell with no such instance leaves
  pin access to the router.
- A confined route that fails is run again on the whole die in a fresh
  session, and the report keeps the failure (`confined_failure`).

Taking the guides of those nets away altogether was tried first on the
reduced block. It did not converge: two M2 spacing violations between clock
nets and the power rails were left. The guide tile iteration that repairs
them works from the nets' guides, and the stubborn tile iterations, at 2.5
minutes each, did not repair them, so the run was stopped after 30 minutes.

## Results

Reduced block, from the tool flow built with `make ci-start ci-tool
CI_CORES=4`, with a copy of `scan.toml` that sets `hold_target_ps = 8` and
`threads = 4`. Both runs made the same change list (an HB1 and an HB2
cell), and both needed a second round for a string that ended short of the
target.

    lulua-scan route --config scan_t8.toml --db 6_final.odb --scandef cts_stage/scan.def --out t8_new
    LULUA_WHOLE_DIE=1 lulua-scan route ... --out t8_whole

| Reduced, 4 threads | Whole die | Window |
|---|---|---|
| stage | 1,659 s | 563 s |
| round 1 detailed route | 827 s | 161 s, stored pin access, window 22.2 x 34.8 um |
| round 2 detailed route | 714 s | 286 s, router's pin access (no HB2 cell of that class in the block) |
| violations | 0, 0 | 0, 0 |
| links after | 0 below 0, worst +8.3 ps | 0 below 0, worst +8.3 ps |
| nets with changed wires, outside the window | 19, 12 | 7, 0 |

Full size, on a copy of the tool flow's `6_final.odb` of run 5 with its
`cts_stage/scan.def`, a copy of `scan.toml` with `threads = 4`, under
`nice -n 10` while two release flows of 8 threads each shared the 15 cores
(load 11 to 14). The change list is that of run 5: two HB1 cells of the R
flavour, 13 nets rerouted.

    lulua-scan route --config scan_full.toml --db 6_final.odb --scandef cts_scan.def --out route_new

| Full size | Run 5, whole die, 8 threads | Window, 4 threads |
|---|---|---|
| stage | 2,433 s | 840 s |
| inputs, extraction, timing, choice | 172 s | 210 s |
| ECO sessions | 2,095 s | 449 s |
| re-extraction and re-timing | 162 s | 177 s |
| replay | 4 s | 3 s |
| detailed route | 2,077 s | 383 s |
| workers per iteration | 1,225 | 120 (99 x 52 gcells, window 56.4 x 29.6 um) |
| pin access | 6:01 | none, stored access points |
| iterations 0 and 1 | 12:24 and 12:49 | 2:21 and 2:07 |
| later iterations | 2:41 | 1:11 |
| violations | 0 | 0 |
| links after, route's own timing | 0 below 0, worst +6.1 ps | 0 below 0, worst +6.1 ps |
| endpoints worse than the no-edit rerun | 0 | 0 |
| nets with changed wires, outside the window | 49, 26 | 28, 0 |

From the new run's report:

    round1     wire 359933.0 um, 0 violations, 13 nets rerouted, window 0.00 110.01 56.43 139.65 um, detailed route attempts 1
               session 448.7 s (global route 11.4, detailed route 382.7, fill 3.0), then extraction 53.5 s, timing 101.2 s
    second round: no

The stage now meets its 20 minutes at full size on this ECO, in 14.0
minutes on 4 threads of a loaded machine. Of the 28 nets whose wires
changed, 13 are the rerouted ones and 15 were repaired by the router inside
the window, 2 of them clock nets and one `test_mode`. For every one of
them the wires outside the window are exactly the input's, compared segment
by segment. `lulua-scan check` (8 chains, 7,218 bits, 3 latches) and
`check --structure` (313 added instances) pass on the result, and both
pass on the reduced result too. The route unit tests
(`pytest tests/unit -k route`) pass: 116 passed and the 3 known expected
failures.

## Limits and what was not run

- The window is one box around every edit, so links far apart give a large
  window, and one over 60% of the die is routed as the whole die at the old
  cost.
- Stored pin access needs an existing instance of each new cell's class. At
  full size every class of the R-flavour HB cells and of BUFx2 has one, but
  no L or SL HB cell exists in the block. The ECO session of run 5's change
  list with the two cells swapped to HB1 of the L flavour, run as a single
  session on 4 threads, took 1,135 s against 449 s, of which 10:44 (42:32 CPU) was the router's pin
  access, with 0 violations. With such a cell the stage would take about
  25 minutes on 4 threads, over its budget.
- The router still repairs violations that it reports inside the window,
  so nets beside the ECO, clock nets included, can change there. The two
  clock-to-rail spacing violations on the reduced block were not found by
  `drt::check_drc` on the input in the same box. The re-timing and the
  comparison with the no-edit rerun cover these nets.
- Not run: signoff, `measure` and `shiftsim` on either result, the stage on
  8 threads or on an idle machine, the CI rehearsal, and a real DRT-1231
  stop or fallback to the whole die. The fallback is covered by unit tests
  only.
