# Cts stage on a copy of the full-size tree database

Run with the code of commit 8464748 on a copy of the tree-built database of
the `trial` variant (`runs/pktbuf-place.md`), 7,218 elements, with
`tests/cases/pktbuf/scan.toml` and the shift SDC:

    lulua-scan cts --config tests/cases/pktbuf/scan.toml --db 4_1_cts_tree.odb --scandef scan.def --out out

The flow's global placement had removed the 91 entry buffers of the place
stage (remove_buffers under timing-driven placement), so the tree database
no longer matched the place stage's SCANDEF, and the stage refused that
pairing as bad input. For this run the SCANDEF was rejoined by a scratch
script at the points where the buffers had been. The flow now holds the
prefixed cells dont-touch through global placement (`flow/hooks/protect.tcl`).

The stage took 164 s (budget 5 minutes): 97 s in the two timing sessions,
38 s reordering, 15 s in the dump and 8 s in replay and legalization. Two
runs gave the same outputs.

| Predicted fast-corner hold | links below 0 | worst | estimated wire |
|---|---|---|---|
| input order | 521 of 7,229 | -106.9 ps | 24,832 um |
| after reorder | 100 | -116.4 ps | 15,075 um |
| after 98 hold cells on 82 links | 18 (14 within the 8 ps estimation error, 4 with a dont-touch sink) | | |

From the report:

    input order                    7229      521    -106.9    24832.3
    after reorder                  7229      100    -116.4    15074.7
    hold cells 98, 7.55244 um2; tool area 8.20854 of a cap of 145.90498 um2
    swaps between pieces 323, latches re-created 2, frozen pieces 0

The result was timed again in fresh sessions: scan endpoints below 0 went
from 527 to 87, below -8 ps from 298 to 6, the worst from -107.1 to
-33.4 ps and the total from -8,771 to -227 ps. Over 7,226 links the
prediction's median error was -0.02 ps, 90% were within 1.67 ps and 99%
within 6.35 ps.

A sweep of the penalty for each hold cell a link would need (0, 10, 25, 50
and 100 um) left 384, 118, 100, 106 and 100 failing links after the
reorder, for 13,390 to 15,595 um of wire and 230, 107, 98, 102 and 92 hold
cells. 25 um was kept.

`lulua-scan check` passed on the result (8 chains, 7,218 bits, 3 latches),
and `shiftsim` in its default mode passed (15 loads, 14,448 clocks) in 49
minutes. The whole-netlist mode was not run, nor was the result taken
through the stock repair, routing or signoff.
