# Packet buffer netlist drop: the tool's flow and the bars

`make pktbuf-drop-all` ran once at full size, in a clean clone of feade4c
(version 1.0.1's tool with the drop code of 1.1.0; later commits change
the drop code only by the links of earlier synchronizers, the tests and
the documents) from an empty build folder for the drop, with the build
folder of the packet buffer taken from the repeat of `make pktbuf-all` at
9489e4d (`runs/pktbuf-release.md`). The tool's branch took its earlier
order from that run: the route stage's `scan.def` and the start netlist
that `pktbuf-earlier` wrote from start 5's database. The drop's start came
out byte for byte that of `runs/pktbuf-drop-start.md`, and its baseline is
recorded in `runs/pktbuf-drop-baseline.md`. The repeat of `make
pktbuf-all`, the parser's flow and the CI rehearsals shared the 15 cores
with it, so the stock steps' times are not an idle machine's.

    make pktbuf-drop-all
    build/pktbuf_drop/bars.md

## Place stage on the drop

The stage took 30.1 s (budget 3 minutes). Of the drop's 7,332 scan
elements, 5,765 matched start 5's by name and 1,340 by their functional
connections, in three rounds (1,284, 52 and 4), and the 12 SRAMs by name.
227 are new. Of start 5's 7,218 elements, 113 matched nothing.

| Renamed by the revision (`doc/pktbuf_drop.rst`) | Flops | Matched by connection |
|---|---|---|
| `g_egress[e].u_fifo` to `u_eg_fifo` | 1,264 | 1,220 (1,148 in the FIFO's own registers, 48 in `u_sync_read`, 24 in `u_sync_write`) |
| `u_reader.deficit` to `credit` | 96 | 72 |
| `u_writer.first_page` to `head_page` | 32 | 32 |
| `u_banks.g_bank[b].read_done` to `read_capture` | 12 | 12 |
| `g_egress[0].u_reader.current` | 1 | 0 |
| top pointer bits that synthesis named otherwise | 4 | 1 |
| flops that synthesis numbers (`_106059_` and the like) | 44 | 3 |

The 72 named flops left unmatched are registers whose logic the
revision changed: the credit counters of port 0, which hold one more
queue, the egress FIFOs' write side (`write_binary`, `write_gray`,
`write_state`, `flush_request`), whose fan-in now holds the express
queue's logic, and the second stages of their `u_sync_write`
synchronizers behind them, and three of the four pointer bits that
synthesis named otherwise. The flops that synthesis numbers afresh never
match by name, and 3 of the 44 matched by connection, where their sets
were unique.

| Earlier links | Count |
|---|---|
| in start 5's final SCANDEF | 7,210 |
| eligible (both ends matched, one group, no synchronizer) | 6,837 |
| cut: longer than 3 times the fresh order's median link | 4,412 |
| cut: more wire than the fresh order (5%) | 1,448 |
| cut: chain balance | 0 |
| kept, in 763 ORDERED pieces of 1,740 bits | 977 |
| not eligible: synchronizer segment boundary, end not matched, end no longer a scan element, clock groups differ | 193, 106, 71, 3 |

The kept pieces carry 1,186 um of estimated wire against 1,844 um for the
fresh order over the same elements. The whole final order estimates
12,077 um against 11,304 um for a fresh order of the drop, 6.8% more,
because the pieces bind the ordering around them. Only 14% of the eligible
links survive because the drop's global placement moved the elements by
51.6 um at the median from their start 5 places (the place-stage trial in
`runs/pktbuf-drop-place.md`), so an earlier link is 4.5 um long at the
median against about 1.2 um for a fresh link. The chains are 916 or 917
bits (0.055%), with 3 lockup latches at the 3 group changes.

## cts and route stages

| Stage | Run time (budget) | Result |
|---|---|---|
| cts | 56.8 s (5 minutes) | predicted failing links 574 (worst -62.3 ps) on the input order, 246 after the reorder (which swapped 1,210 elements between pieces and left every ORDERED piece as it was), 95 within the estimation error after 159 hold cells (11.3 um2); 2 latches re-created |
| route | 246.7 s (20 minutes) | one hold cell on the one link below the 5 ps target (+4.0 ps before, no link below zero), 0 links failing after it, worst +5.5 ps by its own extraction; 0 ECO violations, no functional endpoint worse than its no-edit rerun |

The three stages took 333.6 s together, against the aim of 30 minutes.

## Bars

Read by `flow/bars.py` of 5b561fb from this run's reports (the drop's own baseline and reference):

| Bar | Tool | Reference or baseline | Verdict |
|---|---|---|---|
| 1. shift hold zero at the fast corner, bar listed links | 0 of 7343 failing, worst 5.5 ps; route fixed 1 links and listed 0 | 5 of 7340, worst -13.8 ps | met |
| 2a. a lockup latch at every group change | 3 changes, 3 latches, 0 without; check PASS | 0 changes | met |
| 2b. every chain within 2% of the mean | 916 to 917 bits, 0.055% | 144 to 1246 bits | met |
| 3. scan-connection wirelength 10% below the baseline's | 16,670 um, 15.5% below | 19,730 um | met |
| 4a. functional setup, slow corner, clk_core (to flops and ports) | +87.7 ps | +96.8 ps | NOT MET |
| 4a. functional setup, slow corner, clk_eg (to flops and ports) | +94.6 ps | +73.4 ps | met |
| 4a. functional setup, slow corner, clk_in (to flops and ports) | +112.8 ps | +116.8 ps | NOT MET |
| 4a. functional setup, slow corner, crossings group | +97.5 ps | +113.3 ps | NOT MET |
| 4b. functional hold, SS | +18.7 ps, 0 endpoints miss by 0.0 ps in all | +5.0 ps, 0 endpoints miss by 0.0 ps in all | met |
| 4b. functional hold, TT | +1.4 ps, 0 endpoints miss by 0.0 ps in all | -6.9 ps, 2 endpoints miss by 13.0 ps in all | met |
| 4b. functional hold, FF | -7.2 ps, 3 endpoints miss by 12.3 ps in all | -12.9 ps, 8 endpoints miss by 48.2 ps in all | met |
| 4c. DRC | routing pass, 0 router markers, ECO 0 | routing pass, 0 router markers | met |
| 4c. global-route overflow | 0 | 0 | met |
| 4d. added cell area within 2% of the baseline's standard-cell area | 25.34 um2 (0.33%), 345 cells; standard cells 7,712 um2 before route | standard cells 7,831 um2, 7,730 without taps and end caps | met |
| 4e. functional logic equal with scan off (signoff equiv) | pass | pass | met |
| 4f. added cells only on scan paths (check --structure against route's input) | PASS, 345 added instances |  | met |
| 4g. every chain shifts in the SCANDEF's order (shiftsim) | default: PASS (8 chains, 7332 bits, 15 loads, 14672 clocks); whole netlist: PASS (8 chains, 7332 bits, 15 loads, 14672 clocks) |  | met |
| 5. place stage run time, budget 3 minutes | 30.1 s |  | met |
| 5. cts stage run time, budget 5 minutes | 56.8 s |  | met |
| 5. route stage run time, budget 20 minutes | 246.7 s |  | met |

Functional endpoints failing in the tool's result and passing in the reference:

| Check | Endpoint | Tool ps | Reference ps |
|---|---|---|---|
| hold FF | g_egress[1].u_eg_fifo.u_sync_read.q[5]$_DFF_P_/D | -7.2 | +21.7 |
| hold FF | u_banks.g_bank[0].u_ram/wd_in[14] | -3.1 | +8.3 |
| hold FF | u_reset_eg.u_sync.q$_DFF_P_/D | -2.0 | +20.1 |

Three setup groups miss the bar on the drop: clk_core (+87.7 against
+96.8 ps), clk_in (+112.8 against +116.8) and the crossings group (+97.5
against +113.3), while clk_eg is 21 ps better. On start 5 every clock was
better and the crossings group 4.9 ps worse, so the sign of the difference
changes from layout to layout, as the trace of start 5's crossings group
found (`runs/pktbuf-crossings-trace.md`). They were not traced on the drop.
The three new hold misses at FF are of start 5's kinds (a synchronizer
D pin behind a dont-touch net, an SRAM write-data pin, a reset
synchronizer stage); they were not traced either. The placement picture of
the route stage's result is `runs/pktbuf-drop-tool.png`. `make
pktbuf-drop-all` took 11,426 s with exit 0.
