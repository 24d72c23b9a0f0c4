# Release 2.0

The release run is `make pktbuf-all`, `make pktbuf-drop-all` and `make
parser-all` side by side in one clean clone of the release commit, from an
empty build folder, with the packet buffer at nice 0, the parser at 5 and
the drop at 10, because the drop's tool branch waits for the packet
buffer's route stage and the packet buffer's route stage for its own
baseline's no-edit rerun. Detailed routes and the route stage take one of
two slots that every flow on the machine shares (`flow/route_slot.sh`).

## Release commit

9acd86d, package version 2.0.0, started at 07:09 UTC. Not finished when
this record was written; its figures are not recorded yet.

## Attempts before it

Each of these was stopped or failed, and each stop was for a fix that the
release had to hold.

| Commit | Ran | Ended by |
|---|---|---|
| 7e571b0 | 35 min | stopped for the route stage's setup recovery (c330eb6, 4a90d99), which the parser's first bar table showed was needed (`runs/parser-tool.md`) |
| 4a90d99 | 47 min | stopped: a trial on the drop found the route stage's timing reading the SDC before the parasitics (`runs/setup-recovery.md`), and a cell could take two flavors in one pass |
| b5a41e7 | 34 min | stopped: the recovery's specification tests aborted OpenROAD on stale path points, and found clock-network cells swappable |
| 27e2ae4 | 1 h 58 min | the packet buffer's baseline detailed route was killed by the kernel's out-of-memory killer at 06:31 (peak 19.5 GB), with the parser's route, a helper flow of the reduced block, the recovery's tests and the drop's tree repair running beside it; stopped at 07:08 to take in the isolation of long links (`runs/cts-isolation.md`) |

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
to. From 07:48 the second route slot is held by a process outside the
flow (`flock /tmp/lulua-route-slots/slot2`), so that the packet buffer's
and then the drop's detailed routes run one at a time.
