# Packet buffer netlist drop: traces of the new functional hold misses at the fast corner

Drop run 1's bar table ("Packet buffer netlist drop: the tool's flow and the
bars", section Bars) lists three endpoints that fail hold at FF in the
tool's result and pass in the reference. These traces read that run's
databases, the route stage's result (`tool/route_stage/result.odb`) and the
reference (`baseline/noedit_stage/result.odb`), each timed with the FF
parasitics of its own sign-off run and the functional SDC that sign-off
reads for it (the tool's adds `pktbuf_scan_crossings.sdc`). The path tables
were written by `flow/path_trace.tcl` and `flow/path_trace.py` of the run's
own clone, through the ORFS `run` target as the trace targets of
`flow/flow.mk` call it, with `PATH_TRACE_TO` set to the three endpoints,
`PATH_TRACE_DELAY=min`, `PATH_TRACE_CORNER=FF`, `PATH_TRACE_COUNT=3` and 4
threads (`path_trace.py --count 3 --all-loads`). Both traces give sign-off's
slacks to 0.1 ps:

    fail hold/func/FF: -0.007245 ns (at least 0), g_egress[1].u_eg_fifo.u_sync_read.stage[5]$_DFF_P_/QN
      to g_egress[1].u_eg_fifo.u_sync_read.q[5]$_DFF_P_/D; 3 of 15075 endpoints miss, by 0.01232 ns in all

Two kinds of script that are not committed supplied the rest. Small
OpenROAD scripts read the flow's databases through odb and listed the clock
leaf of every traced cell in the stock tree before the tool's cts stage
(`tool/4_1_cts_tree.odb`), after that stage and in the final database, every
leaf of the clk_eg tree with its buffer and sinks, the scan neighbours of
each flop and the loads reached from the SRAM data flop's output at each
step of the flow. A timing script loaded a flow database as the post-tree
hook does (`pktbuf_flow.sdc` with the tree built, plus the crossing SDC on
the tool's side) and reported the three endpoints at the fast corner, with
placement parasitics or after a fresh `global_route` with global-route
parasitics. Where its figures overlap the repair logs they agree: q[5] at
-24.1 ps after the post-tree repair (log -24.093) and -1.56 ps after the
global-route repair (log -1.492).

| Endpoint | Tool ps | Reference ps | Cause | Tool object involved |
|---|---|---|---|---|
| g_egress[1].u_eg_fifo.u_sync_read.q[5]$_DFF_P_/D | -7.2 | +21.7 | stages on leaves of different halves of the clk_eg tree | none |
| u_reset_eg.u_sync.q$_DFF_P_/D | -2.0 | +20.1 | stages on two leaves of one half of the clk_eg tree | none |
| u_banks.g_bank[0].u_ram/wd_in[14] | -3.1 | +8.3 | the stock hold repair counted a long scan link's load on the launching flop | the link into scan_out[3] |

Terms below are rounded to 0.1 ps, so a column sums to within 0.1 ps of
the slack difference. An effect is what the term adds to the tool's slack
against the reference's.

## Synchronizer g_egress[1].u_eg_fifo.u_sync_read, stage[5] to q[5]

| Term (ps) | Tool result | Reference | Effect on the tool's slack |
|---|---|---|---|
| launch clock arrival (early) | 105.7 | 122.5 | -16.8 |
| clock to output (stage[5] QN) | 30.4 | 31.2 | -0.8 |
| inverter `_106455_` and wires | 5.9 | 6.1 | -0.2 |
| capture clock arrival (late) | 143.1 | 142.7 | -0.4 |
| common path pessimism removed | 10.8 | 20.3 | -9.5 |
| hold time of the flop | 7.0 | 5.7 | -1.2 |
| hold uncertainty | 10.0 | 10.0 | 0 |
| slack | -7.2 | +21.7 | -28.9 in all |

In the reference both stages hang on `clknet_leaf_16_eg_clock`, 1.2 um
apart at x = 46 um, and the whole path to that leaf is common. In the
tool's result they sit 2.2 um apart at x = 94 um, stage[5] on
`clknet_leaf_16_eg_clock` below `clkbuf_1_1__f_eg_clock` and q[5] on
`clknet_leaf_17_eg_clock` below `clkbuf_1_0__f_eg_clock`, so the two clock
paths share only the root buffer's net `clknet_0_eg_clock`. Leaf 17 of the
tool's tree holds ten flops of `g_egress[3].u_port` at x = 36 to 40 um, the
dummy load `clkload352` beside its buffer at (54.5, 5.3), and four flops at
x = 91 to 96 um (`flush`, `flush_again`, `u_sync_read.stage[3]` and
`q[5]`). q[5] is 44.7 um from its own leaf buffer and 4.8 um from leaf 16's.
The capture still arrives at the reference's time, with a slower clock
slew at the pin (27.5 against 15.5 ps) that raises the flop's hold time. Of
the 16.8 ps by which the launch is earlier, 12.6 ps lie in the wire to the
leaf buffer and the buffer itself (19.7 against 32.3 ps), because the tool's
leaf 16 buffer sits 2.5 ps of wire from its half-tree buffer, where the
reference's hangs on 10.9 ps of wire and receives 43 ps of slew.

The leaves are the stock tree builder's. The tree snapshot that the tool's
cts stage reads already has stage[5] on leaf 16 and q[5] on leaf 17, and no
later step changed either. No lockup latch is on leaves 14, 16 or 17. The
two latches on clk_eg are 2 of the tree's 392 sinks and at least 34 um
from the pair: `lulua_chain4_lockup0` on leaf 12 at (126.9, 8.5), and on leaf
5 at (21.0, 33.3) chain 7's latch, which the cts stage re-created as
`lulua_chain7_cts_lockup121`. No tool cell is on either clock
path or on the data path.

The net between the stages is stage[5]'s QN (`_007064_`). It is dont-touch,
as are both flops and the inverter's output net, whose only load is q[5]'s
D pin in both results. Its loads are the inverter and, in the tool's
result, the segment's link buffer `lulua_sync16_link1` (1.12 fF in all), in
the reference the SI pin of `flush_again` (1.28 fF). The lighter load is the
0.8 ps of clock to output above. The tool cells within 5 um of the pair are
the entry and link buffers of the g_egress[1] synchronizer segments
(`lulua_sync11` to `lulua_sync20`, the stages of `u_sync_read` and
`u_sync_write`) and two shift hold cells
(`lulua_cts_hold41`, and `lulua_cts_hold97` on the link into q[5]'s SI), none
on a net of the path. stage[5] moved 53.6 um and q[5] 54.6 um between the
layouts.

The stock repair estimated -24.1 ps after the tree and -1.5 ps after global
routing. The endpoint was the worst of both repairs, which could not buffer
its dont-touch net:

    final |       1 |    2088 |            0 |    +1.8% | -24.093 | -55.229 | g_egress[1].u_eg_fifo.u_sync_read.q[5]$_DFF_P_/D
    final |       0 |     116 |            0 |    +0.1% |  -1.492 |  -1.492 | g_egress[1].u_eg_fifo.u_sync_read.q[5]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The tool's flow did not make this miss. The earlier launch and the smaller
pessimism removal give 26.3 of the 28.9 ps, and both follow from the leaves
that the stock tree builder chose on the tool flow's placement. The tool's
link buffer costs 0.8 ps against the reference's SI pin. This is the kind of
start 5's `g_ingress[2].u_fifo.u_sync_read.q[3]`.

## Reset synchronizer u_reset_eg.u_sync, stage to q

| Term (ps) | Tool result | Reference | Effect on the tool's slack |
|---|---|---|---|
| launch clock arrival (early) | 105.9 | 122.0 | -16.1 |
| clock to output (stage QN) | 32.5 | 30.7 | +1.8 |
| inverter `_106874_` and wires | 6.7 | 6.0 | +0.7 |
| capture clock arrival (late) | 144.6 | 143.0 | -1.6 |
| common path pessimism removed | 13.8 | 20.4 | -6.6 |
| hold time of the flop | 6.2 | 6.0 | -0.2 |
| hold uncertainty | 10.0 | 10.0 | 0 |
| slack | -2.0 | +20.1 | -22.1 in all |

In the reference both flops hang on `clknet_leaf_17_eg_clock`, 1.1 um apart
at x = 41 um. In the tool's result the stage is on leaf 16 (the launching
leaf of the pair above) and q on `clknet_leaf_14_eg_clock`, whose buffer
stands 8.8 um from q at (112.1, 4.2). Both leaves hang below
`clkbuf_1_1__f_eg_clock`, so 13.8 ps is removed where the reference removes
20.4. The tree snapshot before the tool's cts stage already has the same
leaves, and no latch or tool cell is on either leaf or either clock path.
The nearest latch, `lulua_chain4_lockup0` on leaf 12, stands 28 um from q.

The pair is 6.8 um apart in the tool's layout, the stage at (98.4, 2.3) and
q at (104.6, 2.8). Its scan input comes from `flush` 10 um to the north-west
through the segment's entry buffer `lulua_sync89_entry`, and q's output
drives a buffer and nine gates 13 to 17 um further east. In the reference the stage's scan
input is `g_egress[3].u_port.stage_data[30]` beside it, and q drives two
buffers beside it. The tool's link buffer `lulua_sync89_link1` stands next to
q and the functional inverter on the stage's QN net (`_007152_`, dont-touch),
so the link adds no span to the net between the stages. That net carries
1.78 fF in the tool's result (inverter and link buffer) against 1.12 fF in
the reference (inverter and q's SI pin), which is the 1.8 ps of clock to
output that helps the tool's slack. The tool cells within 5 um of the pair
are the segment's two buffers and three shift hold cells (`lulua_cts_hold143`
on the link into q's SI, `lulua_cts_hold46`, `lulua_cts_hold56`), none on a
net of the path. The stage moved 58.9 um and q 64.0 um.

The stock repair estimated -17.5 ps after the tree and +1.0 ps after global
routing, below its 10 ps margin on a net that it may not buffer.

The tool's flow did not make this miss either. The earlier launch, the
smaller pessimism removal and the later capture give 24.3 ps against the
reference, and the tool's link gives back 1.8 ps. Whether the scan
connection into the stage helped to pull the pair apart in placement was
not tested, since that needs the block placed again without it.

## SRAM write data u_banks.g_bank[0].ram_data[14] to u_ram/wd_in[14]

| Term (ps) | Tool result | Reference | Effect on the tool's slack |
|---|---|---|---|
| launch clock arrival (early) | 171.9 | 199.3 | -27.4 |
| clock to output (ram_data[14] QN) | 42.3 | 29.1 | +13.2 |
| hold cells, inverter `_066511_` and wires | 67.9 | 73.9 | -6.0 |
| capture clock arrival (late, SRAM clk) | 229.6 | 238.6 | +9.0 |
| common path pessimism removed | 9.4 | 9.7 | -0.3 |
| hold check of the fakeram with the derate | 55.0 | 55.0 | 0 |
| hold uncertainty | 10.0 | 10.0 | 0 |
| slack | -3.1 | +8.3 | -11.4 in all |

The launching flop is on `clknet_leaf_41_core_clock_regs` in the tool's
result, 24 um from its buffer, and on `clknet_leaf_40_core_clock_regs` in the
reference, 4 um from its buffer. The reference's leaf 40 buffer hangs on
25.4 ps of wire from `clkbuf_5_3__f_core_clock_regs` and launches late. The
SRAM's clock pin is on `clknet_leaf_2_core_clock` in both, with the same
buffer at (43.2, 90.3), and its clock arrives 9.0 ps earlier in the tool's
result, 8.9 ps of it in the routed wire from the buffer to the pin. The flop moved 23.3 um between the layouts, and no latch or tool
cell is on either clock path.

| Data path | Tool result | Reference |
|---|---|---|
| hold cells | `hold11515` HB4xp67 47.8 ps | `hold15429`, `hold12647`, `hold15430`, `hold12569` BUFx2 12.7, 11.0, 11.2, 16.4 ps |
| inverter `_066511_` | 18.3 ps | 18.9 ps |
| loads of the QN net `_006337_` (not dont-touch) | `hold11515/A`, `wire12885/A` BUFx4f at (21.6, 7.2), 6.35 fF | `hold15429/A`, 0.72 fF |

`wire12885` is the first of two buffers on the last link of chain 3, which
runs from the flop at (20.7, 51.2) to the scan-out port buffer `output325`
at (99.7, 2.3), about 128 um. At the place stage `ram_data[13]` ended the
chain and `ram_data[14]` drove `credit[0][0]` 1.2 um away. The cts stage's
reorder made `ram_data[14]` the last element. No repair_design runs between
the tool's cts stage and the stock post-tree repair, so that repair met the
128 um link unbuffered on the launching flop's output:

| Step of the flow (estimate) | QN load fF | Clock to output ps | Hold cells on the path | Slack ps |
|---|---|---|---|---|
| tool, after its cts stage (placement) | 23.0 | 68.9 | none | -18.4 |
| tool, after the post-tree repair (placement) | 23.2 | 69.9 | HB4xp67, 71.1 ps | +30.3 |
| tool, after the global-route repair (global route) | 8.4 | 47.6 | HB4xp67, 53.4 ps | +14.4 |
| tool, routed (sign-off) | 6.35 | 42.3 | HB4xp67, 47.8 ps | -3.1 |
| reference, tree (placement) | 6.2 | 44.3 | none | +5.7 |
| reference, after the post-tree repair (placement) | 0.74 | 29.8 | 2 BUFx2 | +16.7 |
| reference, after the global-route repair (global route) | 0.79 | 29.5 | 4 BUFx2 | +17.8 |
| reference, routed (sign-off) | 0.72 | 29.1 | 4 BUFx2 | +8.3 |

The unbuffered link put 23 fF and 135 ps of slew on the flop's output, so
its clock to output and the delay of a hold buffer behind it were both near
70 ps, and one HB4xp67 took the estimate from -18.4 to +30.3 ps, after which
the repair left the path. Global routing's repair_design then buffered the
link (`wire12885`, `wire12884`, two of its 8 buffers on 6 nets), the flop
kept only the wire to the first buffer, and the estimate fell to +14.4 ps,
above the 10 ps margin, so the global-route repair added nothing. Routing
took 17.5 ps more, where the reference's path lost 9.5 ps:

| Term (ps) | Tool, global route | Tool, routed | Effect | Reference, global route | Reference, routed | Effect |
|---|---|---|---|---|---|---|
| launch clock arrival (early) | 178.2 | 171.9 | -6.3 | 204.4 | 199.3 | -5.1 |
| clock to output | 47.6 | 42.3 | -5.3 | 29.5 | 29.1 | -0.4 |
| hold cells, inverter and wires | 74.0 | 67.9 | -6.1 | 77.0 | 73.9 | -3.1 |
| capture clock arrival (late) | 229.4 | 229.6 | -0.2 | 237.1 | 238.6 | -1.5 |
| common path pessimism removed | 9.0 | 9.4 | +0.4 | 9.1 | 9.7 | +0.6 |
| slack | +14.4 | -3.1 | -17.5 | +17.8 | +8.3 | -9.5 |

Of the 8.0 ps that the tool's path loses beyond the reference's, 4.9 ps
are in the flop's clock to output, whose net still holds about 45 um of the
link's wire (8.4 fF as global routing estimates it, 6.35 fF as sign-off
extracts it), and 3.0 ps in the cells behind it, where the HB4xp67 alone
gets 5.6 ps faster as its input slew falls from 54.9 to 43.8 ps.

The tool's flow made this miss, through a tool link's load. The link that
the cts stage's order gave the flop decided how much hold buffering the
stock repair put on a functional path, and the estimate that routing did
not keep sits on that link's net. The clock tree makes the path 18.4 ps
harder than the reference's, launch and capture together. In the reference
the flop's scan link is 3.5 um long, the repair put two buffers after the
tree and two more after global routing, and the path ends at +8.3 ps.
Sign-off's `hold/shift/FF` fails on the same pin by the same 3.1 ps (1 of
9,207 endpoints), because shift mode times the same path under
`scan_clk`. The pin is not a scan endpoint, so bar 1 does not count it.

## Open

No fix was tried. The cts stage could buffer a link that its reorder
lengthens before the stock post-tree repair times it, or the route stage
could close the functional hold misses that the stock repair leaves on nets
that are not dont-touch, the step that Known issues (New functional hold
misses at the fast corner) already names for start 5's SRAM pins. Either would act on `wd_in[14]`. The two synchronizer
misses lie on dont-touch nets, so only the tree's leaf assignment can close
them. Not checked: a placement without the tool's scan connection into the
reset stage, a tool flow without the long link, and the other corners. The
global-route figures come from a fresh global route of each database after
its repair, not from the repair's own routing.
