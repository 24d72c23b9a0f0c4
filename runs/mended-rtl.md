# Layout of the mended RTL

The three blocks laid out again after three RTL faults and three flow
faults were mended: the flush handshake of `cdc_fifo` (a reset landing as
the acknowledge falls, and the unused write-state code), the allocate
turns of `pktbuf_lists`, the post-tree repair of the tool's flow without
the flow's dont-use list (`flow/cts_resume.tcl`), bar 1 judged by a count
instead of endpoint by endpoint (`flow/bars.py`), and the scan report's
endpoint count (`flow/scan_report.tcl`).

## The run

One clean clone of 704f931 with an empty build folder ran `make
pktbuf-all`, `make pktbuf-drop-all` and `make parser-all` side by side,
starting at 23:45 UTC. Every start, the packet buffer's start 6 and the
drop's and parser's new ones, was built from the mended RTL, and the
freeze manifests of 704f931 were checked first. Before any report step
ran, the clone was brought to 37b6427, which changes only the sign-off
limits (the FIFOs' busy bit and the top pointer bits that the new
syntheses merged), `flow/bars.py` (an untimed scan endpoint misses bar 1)
and the benches; no stage of the flow reads those files.

The packet buffer's first route stage took 1,278.6 s against its 20
minutes (see Packet buffer). Its `make pktbuf-all` was stopped there, the
clone brought to c8b5d8d, which ranks hold strings whose masters are
already in the block first, and `make pktbuf-all` started again: by its
stamps it redid the baseline's no-edit rerun (its inputs include the tool's
code), the reference's and baseline's reports, the route stage and every
step after it. The drop's tool branch ran its route stage at c8b5d8d too.

Stage times are from a machine running the three flows together (15
cores, 47 GB with a 16 GB swap file, two detailed routes at a time).

## Header parser

Start and baseline, from the mended RTL (`make parser-start` and the
baseline branch):

| Figure | New start | Earlier start (`runs/parser-start.md`, `runs/parser-baseline.md`) |
|---|---|---|
| cells after synthesis | 27,811 | 27,808 |
| scan flops | 6,127 | 6,121 |
| utilization after routing | 65.5% | 65.6% |
| clk_core WNS, slow corner | +83.1 ps (7.2% of 1.15 ns) | +79.7 ps (6.9%) |
| clk_line WNS, slow corner | +56.1 ps (7.5% of 0.75 ns) | +55.9 ps (7.5%) |
| shift hold, fast corner | 0 of 6,131, worst +3.8 ps | 0 failing |
| DRC, overflow | 0, 0 | 0, 0 |
| stock hold buffers in the final netlist | 867 BUFx2 | |
| scan-connection wirelength | 6,902 um | 7,402 um |

Both clocks' WNS are inside the 5 to 10% window. Signoff (`--only
timing,routing,placement,structure,crossings,equiv`) passes every check on
the baseline, the reference and the route stage's result. Gatesim on the
start's synthesized netlist and the baseline's final netlist (`signoff run
signoff/parser.toml -D variant=baseline --only gatesim`) passes 20 of 20
items.

Bars (`build/parser/bars.md`, `flow/bars.py` of 37b6427):

| Bar | Tool | Reference or baseline | Verdict |
|---|---|---|---|
| 1. shift hold zero at the fast corner, bar links shown to be unfixable | 0 of 6132 failing, worst 6.5 ps; route fixed 2 links and listed 0 | 0 of 6131, worst 3.8 ps | met |
| 2a. a lockup latch at every group change | 1 changes, 1 latches, 0 without; check PASS | 0 changes | met |
| 2b. every chain within 2% of the mean | 1531 to 1532 bits, 0.049% | 1068 to 1687 bits | met |
| 3. scan-connection wirelength 10% below the baseline's | 6,012 um, 12.9% below | 6,902 um | met |
| 4a. functional setup, slow corner, clk_core (to flops and ports) | +89.3 ps | +83.1 ps | met |
| 4a. functional setup, slow corner, clk_line (to flops and ports) | +51.0 ps | +56.1 ps | NOT MET |
| 4a. functional setup, slow corner, crossings group | +158.5 ps | +125.2 ps | met |
| 4b. functional hold, SS / TT / FF | +27.7 / +14.0 / +6.5 ps, no miss | +24.0 / +10.4 / +3.8 ps, no miss | met |
| 4c. DRC, global-route overflow | routing pass, 0 markers, ECO 0; overflow 0 | routing pass, 0 markers; 0 | met |
| 4d. added cell area within 2% | 4.11 um2 (0.09%), 55 cells | 4,444 um2 without taps and end caps | met |
| 4e. to 4g. equiv, check --structure, shiftsim (default and whole netlist) | pass, PASS (55 added), PASS and PASS | | met |
| 5. place, cts, route stage run times (3, 5, 20 minutes) | 21.4 s, 36.3 s, 399.4 s | | met |

The route stage swapped 23 cells to a faster flavor and took clk_core from
+80.6 to +89.3 ps in its own timing; clk_line went from +44.9 to +51.0 ps
and stopped there (stuck). The trace of clk_line's worst path in both
results (`flow/path_trace.tcl`, group clk_line, slow corner, sign-off
parasitics):

    tool:      desc_ready (port, input delay 538.6 ps) -> input6 BUFx2_SL -> _34788_ OA21x2_SL
               -> _34789_ AND2x6_SL -> place2424 BUFx12f_SL -> place2423 BUFx12f_SL (34 fF, 690.1 ps)
               -> _44363_ OA211x2_SL C at 745.1 ps, Y at 828.4 -> _44364_ AOI21x1_SL -> u_egress.out_data[278] D
               at 842.6 ps, required 893.6, slack +51.0
    reference: in_valid (port, 531.0 ps) -> ... -> place2306 BUFx10_L (58 fF) -> _36853_ NOR2x1_R
               -> _36854_ AO21x1_R -> u_in_fifo.memory[3][46] D at 851.1 ps, required 907.2, slack +56.1

The tool's worst path is the descriptor port's ready into the 476-bit
output register's enable. Every cell on it is already SLVT, none is the
tool's, and 55 ps of it is the wire of the heavily loaded enable net, so
same-footprint swaps cannot move it. The placement differs from the
baseline's from the stock global placement after stitching on, and the
stock repair (85 ps margin) reaches neither layout's margin on this clock.
The miss is listed in the known issues.

![placement of the route stage's result](mended-parser.png)

## Packet buffer (start 6)

Start and baseline, from the mended RTL:

| Figure | Start 6 | Start 5 (`runs/pktbuf-release.md`, `runs/release-2.0.md`) |
|---|---|---|
| cells after synthesis | 57,682, of which 12 SRAMs | 57,463 |
| scan flops | 7,245 | 7,218 |
| utilization after routing | 65.9% | 65.3% |
| clk_core WNS, slow corner | +97.4 ps (7.0% of 1.40 ns) | +87.0 ps (6.2%) |
| clk_in WNS, slow corner | +111.0 ps (10.2% of 1.09 ns) | +110.7 ps (10.2%) |
| clk_eg WNS, slow corner | +75.7 ps (6.3% of 1.20 ns) | +71.7 ps (6.0%) |
| crossings group, slow corner | +82.7 ps | +104.7 ps |
| shift hold, fast corner | 2 of 7,253 failing, worst -20.8 ps | 2 of 7,226, -35.2 ps |
| functional hold, fast corner | 3 misses by 35.4 ps in all, worst -20.8 ps | 4 by 81.3 ps, -35.2 ps |
| DRC, overflow | 0, 0 | 0, 0 |
| stock hold buffers in the final netlist | 5,834 (5,810 BUFx2 R, 24 BUFx2 SL) | 5,175 |
| scan-connection wirelength | 20,345 um | 18,665 um |

clk_in ends above the 5 to 10% window again, as on start 5; it is listed.
The baseline's hold misses are the stock stitcher's link from a
synchronizer stage's dont-touch QN net
(`g_egress[1].u_fifo.u_sync_write.stage[3]`) to an SI pin, which the stock
repair cannot buffer, as on every earlier baseline. Signoff fails slack,
electrical (2 slew pins at 0.346 ns on another synchronizer stage that the
stitcher ended chain 1 at, and `scan_out[1]` with no port buffer) and
crossings on the same stage.

The tool's flow repaired after the tree with the flow's dont-use list
(`flow/cts_resume.tcl`): the post-tree repair found 1,294 endpoints below
its hold margin and inserted 2,875 hold buffers, and the final netlist has
3,068 stock hold buffers, every one a BUFx2 R, where release 2.0.0's had
HB4xp67 cells.

### Route stage time: first run and rerun

The route stage took 1,278.6 s against its 20-minute budget. It made one
change for shift hold, an HB1xp67 R cell on the link into
`g_ingress[3].u_fifo.memory[2][11]` SI, 0.5 ps under the 5 ps target, and
42 flavor swaps for setup. The confined ECO route stopped on DRT-1231 (no
access point at `g_ingress[1].u_fifo.memory[7][23]` SI) and fell back to
the whole die:

    lulua-scan: detailed route confined to 1.14 87.78 59.85 136.23 um
    lulua-scan error: confined detailed route failed: DRT-1231
    round1  wire 366742.0 um, 0 violations, 8 nets rerouted, window 0.00 0.00 140.00 140.00 um (whole die)
            session 987.9 s (global route 4.5, detailed route 903.6, fill 2.1)

The ECO report gives `stored_access` false: with the dont-use list
restored, the only HB1xp67 R instances are the cts stage's 16, and none
gave the new cell a stored access class, so the router ran its own pin
access. c8b5d8d ranks hold strings whose masters already stand in the
block ahead of others of the same length. The route stage and every step
after it were run again with it: the change list came out the same (the
same HB1xp67 R cell and the same 42 swaps), the SCANDEF byte for byte the
same, and the stage took 1,353.2 s (whole-die detailed route 1,058 s of
ECO route). The one-cell BUFx2 options were not taken for this link; why
was not traced. The same stage run a third time on the same inputs into a
scratch folder, with only the drop's checks beside it (load 7 to 9), made
the same change list and SCANDEF in 1,378.5 s (ECO route 1,056 s), so the
time is the whole-die route's, not the machine's load. The bar stays not
met and is listed.

### Bars

From `build/pktbuf/bars.md` of the second `make pktbuf-all` (c8b5d8d for
the route stage and after, `flow/bars.py` of 37b6427):

| Bar | Tool | Reference or baseline | Verdict |
|---|---|---|---|
| 1. shift hold zero at the fast corner, bar links shown to be unfixable | 0 of 7256 failing, worst 5.3 ps; route fixed 1 links and listed 0 | 2 of 7253, worst -20.8 ps | met |
| 2a. a lockup latch at every group change | 3 changes, 3 latches, 0 without; check PASS | 0 changes | met |
| 2b. every chain within 2% of the mean | 905 to 906 bits, 0.069% | 144 to 1254 bits | met |
| 3. scan-connection wirelength 10% below the baseline's | 12,264 um, 39.7% below | 20,345 um | met |
| 4a. functional setup, slow corner, clk_core / clk_eg / clk_in | +109.2 / +95.5 / +120.2 ps | +97.4 / +75.7 / +111.0 ps | met |
| 4a. functional setup, slow corner, crossings group | +118.2 ps | +82.7 ps | met |
| 4b. functional hold, SS | +28.1 ps, no miss | -0.3 ps, 1 miss by 0.3 ps | met |
| 4b. functional hold, TT | +15.0 ps, no miss | -13.3 ps, 2 misses by 14.7 ps | met |
| 4b. functional hold, FF | +0.0 ps, no miss | -20.8 ps, 3 misses by 35.4 ps | met |
| 4c. DRC, global-route overflow | routing pass, 0 markers, ECO 0; overflow 0 | routing pass, 0 markers; 0 | met |
| 4d. added cell area within 2% | 21.93 um2 (0.28%), 293 cells | 7,780 um2 without taps and end caps | met |
| 4e. to 4g. equiv, check --structure, shiftsim (default and whole netlist) | pass, PASS (293 added), PASS and PASS | | met |
| 5. place, cts stage run times (3, 5 minutes) | 9.5 s, 45.8 s | | met |
| 5. route stage run time, budget 20 minutes | 1,353.2 s | | NOT MET |

No functional endpoint fails in the tool's result and passes in the
reference, at any corner. The route stage's setup recovery swapped 42 cells
to a faster flavor (28 to L, 14 to SL), and its hold recovery found no
functional endpoint failing at the fast corner, so it swapped nothing:
release 2.0.0's six SRAM write-data misses, which its trace had put on the
HB4xp67 cells of the tool flow's post-tree repair, are gone with the
dont-use list.

Signoff on the route stage's result passes 11 of its 13 checks. Slack fails
on shift-mode output hold at the `in_ready` ports, 4 of 156 endpoints by
24.5 ps in all (worst -7.8 ps, `g_ingress[2].u_port.discard` QN to
`in_ready[2]`), where the reference passes by +0.05 ps; no bar judges these
ports, and the route stage acts on shift hold only at scan endpoints. Electrical fails on 7 pins at the fast corner over
the 0.32 ns slew limit by at most 2.8 ps (worst 0.3228 ns); the baseline
and the reference fail it too (2 pins at 0.346 ns). Crossings passes on the
tool's chains.

![placement of the route stage's result](mended-pktbuf.png)

## Packet buffer's netlist drop

The drop is a revision of start 6 (`doc/pktbuf_drop.rst`). Its start and
baseline, from the mended RTL:

| Figure | Drop of start 6 | Drop of start 5 (`runs/pktbuf-drop-start.md`, `runs/release-2.0.md`) |
|---|---|---|
| cells after synthesis | 58,468, of which 12 SRAMs | 57,928 |
| scan flops | 7,359 | 7,332 |
| utilization after routing | 66.3% | |
| clk_core WNS, slow corner | +108.4 ps (7.7% of 1.40 ns) | +96.8 ps (6.9%) |
| clk_in WNS, slow corner | +109.7 ps (10.1% of 1.09 ns) | +116.8 ps (10.7%) |
| clk_eg WNS, slow corner | +77.8 ps (6.5% of 1.20 ns) | +73.4 ps (6.1%) |
| crossings group, slow corner | +101.4 ps | +113.3 ps |
| shift hold, fast corner | 2 of 7,367 failing, worst -10.0 ps | 5 failing, -13.8 ps |
| functional hold, fast corner | 3 misses by 11.8 ps in all, worst -10.0 ps | 8 by 48.2 ps |
| DRC, overflow | 0, 0 | 0, 0 |
| stock hold buffers in the final netlist | 4,997 BUFx2 R | |
| scan-connection wirelength | 22,685 um | 19,730 um |

clk_in is above the 5 to 10% window, at 10.1%; its period was not derived
again for the drop, as listed.

The tool's place stage read the earlier SCANDEF of the packet buffer's
route stage and start 6's netlist at the stitching point. It matched 5,782
elements by name and 1,348 by their connections (eight rounds), found 229
new elements and 115 earlier names matched to nothing, and kept 928 of
6,833 eligible earlier links in 744 pieces. The cuts were 4,386 links
longer than the fresh order's, 1,519 costing more wire than the fresh
order, 220 at synchronizer segment boundaries, 109 with an end not
matched, 72 with an end no longer a scan element and 3 across clock
groups. The kept pieces estimate 1,055 um of wire against 1,612 um for the
fresh order's links between the same elements; the whole order estimates
11,600 um against a fresh order's 10,530 um.

Bars (`build/pktbuf_drop/bars.md`):

| Bar | Tool | Reference or baseline | Verdict |
|---|---|---|---|
| 1. shift hold zero at the fast corner, bar links shown to be unfixable | 0 of 7370 failing, worst 5.4 ps; route fixed 1 links and listed 0 | 2 of 7367, worst -10.0 ps | met |
| 2a. a lockup latch at every group change | 3 changes, 3 latches, 0 without; check PASS | 0 changes | met |
| 2b. every chain within 2% of the mean | 919 to 920 bits, 0.095% | 144 to 1254 bits | met |
| 3. scan-connection wirelength 10% below the baseline's | 19,945 um, 12.1% below | 22,685 um | met |
| 4a. functional setup, slow corner, clk_core / clk_in | +119.0 / +150.9 ps | +108.4 / +109.7 ps | met |
| 4a. functional setup, slow corner, clk_eg (to flops and ports) | +66.2 ps | +77.8 ps | NOT MET |
| 4a. functional setup, slow corner, crossings group | +117.4 ps | +101.4 ps | met |
| 4b. functional hold, SS / TT / FF | +20.9 / +11.7 / +5.4 ps, no miss | +14.8 / -0.2 / -10.0 ps, 0, 1 and 3 misses | met |
| 4c. DRC, global-route overflow | routing pass, 0 markers, ECO 0; overflow 0 | routing pass, 0 markers; 0 | met |
| 4d. added cell area within 2% | 40.68 um2 (0.52%), 544 cells | 7,859 um2 without taps and end caps | met |
| 4e. to 4g. equiv, check --structure, shiftsim (default and whole netlist) | pass, PASS (544 added), PASS and PASS | | met |
| 5. place, cts, route stage run times (3, 5, 20 minutes; under 30 together) | 19.6 s, 42.8 s, 516.6 s | | met |

The route stage's ECO route stayed confined (stored access served its one
HB1xp67 R cell) and took 117 s; the stage swapped 108 cells to a faster
flavor (65 to L, 43 to SL) and found no functional hold miss to recover.

clk_eg's worst endpoint in the tool's result is the output port
`out_last[2]`, the only one below the reference's +77.8 ps (the next is
`out_data[87]` at +80.2). Traced with `flow/path_trace.tcl` (group clk_eg,
slow corner, sign-off parasitics):

    tool:      g_egress[2].u_port.out_last QN at 900.0 ps -> place9999 BUFx3_SL (22.7 ps)
               -> _107632_ INVx2_SL -> output312 BUFx6f_SL -> out_last[2] at 947.0 ps, required 1,013.2
    reference: g_egress[2].u_port.out_valid QN at 931.0 ps -> _107411_ INVx1_SL -> output320 BUFx3_SL
               -> out_valid[2] at 968.9 ps, required 1,046.7

The QN net of `g_egress[2].u_port.out_last` also feeds the data pin of the
lockup latch `lulua_chain4_lockup0`, where chain 4 leaves the egress
falling-edge group, and the stock repair put the placement buffer
`place9999` between that net and the port's path, 22.7 ps that the
reference's path does not carry. Every cell left is SLVT and the setup
recovery swaps no register, so it reports the group stuck. The port's
required time also follows the mean arrival of clk_eg (`at_mean_arrival`),
which differs between the two trees. The miss is listed.

Signoff on the route stage's result fails only the clocks check: 2 of 7,362
clock pins over the 60 ps slew limit at the typical corner (70.3 ps at
`g_ingress[2].u_fifo.memory[4][6]` CLK), against 23.9 ps at most in the
reference. The flop lies outside the route stage's ECO window; the cause was
not traced. Slack, electrical and crossings pass; the baseline and the
reference fail slack (the stitcher's synchronizer link, -10.0 ps),
electrical and crossings.

![placement of the route stage's result](mended-drop.png)

## Not checked

Gatesim was run only on the parser's flow netlists; mutants and coverage
were run on the RTL, not on netlists of this run. The earlier records
(`runs/release-2.0.md` and before) stay as they were run, on start 5.
