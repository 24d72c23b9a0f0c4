# cts stage: isolation of long links from functional nets

The run record "Packet buffer netlist drop: traces of the new functional
hold misses at the fast corner" traced the drop's `wd_in[14]` miss
(-3.1 ps at FF) to the cts stage's order. Chain 3 ended at
`u_banks.g_bank[0].ram_data[14]`, whose QN net also feeds the SRAM's write
data, and the 128 um link to the port buffer of `scan_out[3]` reached the
stock post-tree repair unbuffered. The repair sized one hold buffer for the
link's 23 fF, and once global routing had buffered the link and routing
had taken the rest, the functional path lost the clock-to-output delay
that the repair had counted on.

The fix is the specification's Isolation of long links: after the reorder
and before hold cells are chosen, every link above `cts.isolate_link_um`
(20 um) whose source net feeds functional logic gets a
`BUFx2_ASAP7_75t_R` beside the net's driver, and the rest of the link moves
onto the buffer's own net. These runs were made at 4299a13.

## Full-size counts

The limit was chosen from the full-size cts stages of the release run's
repeat at 9489e4d and of drop run 1, read only. A script that is not
committed took each stage's `report.json` for the order and link lengths
and its `design.json` for the source nets' loads, and applied the rule:

| Limit (um) | Release repeat | Drop run 1 |
|---|---|---|
| 10 | 145 | 294 |
| 15 | 96 | 162 |
| 20 | 70 | 107 |
| 30 | 47 | 69 |
| 45 | 21 | 26 |
| 60 | 8 | 11 |

The release repeat also has one link above the limit on a dont-touch net
(49.7 um, inside a synchronizer segment), which is left.

The stage itself then ran on the same inputs with `--facts`: each stage's
`design.json` with its own `timing_fast.json` and `timing_slow.json` under
`timing`, the place stage's `scan.def` and the block's configuration, into
a scratch folder. Both runs kept their orders exactly (the input and
reordered figures of the `hold` section are those of the full-size
reports, and all 7,229 and 7,343 links have the same ends):

| Figure | Release repeat, as run | with isolation | Drop run 1, as run | with isolation |
|---|---|---|---|---|
| isolation buffers | - | 70 (5.103 um2) | - | 107 (7.800 um2) |
| hold cells | 130 | 130 | 159 | 158 |
| tool area against the cap (um2) | 23.94 of 145.32 | 28.99 of 145.32 | 25.27 of 147.29 | 32.95 of 147.29 |
| links below 0 after hold cells (all within the estimation error) | 22 | 23 | 95 | 99 |

The drop's longest isolated link is the traced one:

    lulua_chain3_iso927 chain3 u_banks.g_bank\[0\].ram_data\[14\]$_DFF_P_/QN -> scan_out[3] 130.41 um,
      net _006337_ also feeds _066511_/A

The prediction of an isolated link moved by +3.9 ps on average on the
release repeat (-14.5 to +17.0 ps) and by +2.0 ps on the drop (-47.6 to
+17.0 ps): the buffer adds its 17.0 ps, and the source loses its fitted
load term over the link (0.46 and 0.51 ps a micron).

## Reduced packet buffer

`make pktbuf_reduced-start` and `make ci-tool CI_CORES=4`. The cts stage
took 12.7 s and isolated 7 of 1,470 links (0.510 um2), none left:

| Buffer | Link | Length (um) | Functional loads |
|---|---|---|---|
| `lulua_chain7_iso191` | `g_egress[1].u_port.stage_valid` to `scan_out[7]` | 46.4 | 4 |
| `lulua_chain1_iso191` | `g_ingress[1].u_fifo.read_binary[0]` to `scan_out[1]` | 40.6 | 37 |
| `lulua_chain2_iso25` | `g_egress[1].u_port.out_valid` to `out_last` | 30.7 | 1 |
| `lulua_chain1_iso69` | `u_banks.g_bank[0].ram_address[7]` to `g_ingress[0].u_writer.spare[0]` | 25.7 | 1 |
| `lulua_chain0_iso187` | `g_ingress[0].u_fifo.memory[1][15]` to `scan_out[0]` | 25.2 | 2 |
| `lulua_chain7_iso113` | `g_ingress[0].u_writer.pending_kind[1]` to the chain's lockup latch | 23.4 | 5 |
| `lulua_chain0_iso48` | `g_egress[0].u_port.stage_data[30]` to `stage_data[23]` | 22.1 | 2 |

Two of the source nets (`net175`, `net609`) are driven by buffers that the
stock placement repair put behind the flops, and the buffers went beside
those drivers. The replay's legalization moved no cell more than 0.7 um.
All 7 buffers are in `6_final.v`.

| Check | Result |
|---|---|
| `check` on the cts stage's `result.v` | PASS (8 chains, 1459 bits, 3 latches) |
| `check --structure` on it against the tree snapshot's netlist | no fault on any of the 90 prefixed instances; 1,037 net faults, every one an SI or port-buffer input that the reorder moved between nets, which the rule allows only at `place` and `route` |
| `check`, `measure` and `shiftsim` on `6_final` with the cts SCANDEF | PASS; 1,670.5 um of scan-connection wire on 1,700 nets, 90 added cells of 6.969 um2; shiftsim PASS (13 loads, 2562 clocks) |
| `route` (2 threads) | no link below the 5 ps target (worst +7.9 ps), so no cell added; functional FF hold +7.7 ps, no failing endpoint |
| `check` and `check --structure` on the route stage's result against `6_final.v` | PASS; structure PASS with 90 added instances and 8,087 base nets |
| the same structure check with the functional inverter `_07327_` moved onto `lulua_chain2_iso25_y` | FAIL, 3 faults, among them `lulua_chain2_iso25: drives port out_valid[1], which is not a scan-out port` |

## Reduced packet buffer without isolation

The same tool flow ran again with `cts.isolate_link_um` at 1,000,000 um in
a copy of the configuration, from the same place stage. The tree snapshot
that the cts stage read was byte for byte the first run's, and the
reorder gave the same figures, so the two layouts differ by the 7 buffers
and by what the stock steps did after them. Both routed results were timed
by the route stage's own sessions (extracted, `route` with 2 threads and
no cell to add in either), and measured by `measure`:

| Figure | Without isolation | With isolation |
|---|---|---|
| isolation buffers | 0 | 7, 0.510 um2 |
| cts hold cells | 2 | 2 |
| stock hold buffers in `6_final.v` | 218 | 217 |
| shift hold at FF, worst | +8.3 ps | +7.9 ps |
| functional hold at FF, worst | +7.7 ps, none failing | +7.7 ps, none failing |
| functional setup at SS: clk_core, clk_in, clk_eg, path delay (ps) | 445.4, 160.7, 89.9, 249.6 | 443.8, 164.6, 89.7, 250.2 |
| scan-connection wire | 1,621.2 um on 1,694 nets | 1,670.5 um on 1,700 nets |
| added cells | 83, 6.459 um2 | 90, 6.969 um2 |

Two effects show on the isolated links themselves. A script that is not
committed traced each isolated source net forward through combinational
cells to its functional endpoints and took their worst FF hold slack from
the route stage's `functional_fast.json`:

| Buffer | Endpoints | Worst FF hold without (ps) | with (ps) |
|---|---|---|---|
| `lulua_chain7_iso191` | 44 | 26.4 | 26.4 |
| `lulua_chain1_iso191` | 272 | 21.7 | 22.1 |
| `lulua_chain2_iso25` | 1 | 639.5 | 638.7 |
| `lulua_chain1_iso69` | 1 | 17.1 | 8.2 |
| `lulua_chain0_iso187` | 3 | 42.1 | 41.0 |
| `lulua_chain7_iso113` | 252 | 27.6 | 27.5 |
| `lulua_chain0_iso48` | 2 | 37.4 | 28.0 |

The links of `iso69` and `iso48` (25.7 and 22.1 um) stayed unbuffered on
their flops' nets without isolation, so their load slowed the functional
paths through routing. Isolated, those paths lost that delay and ended
8.9 and 9.4 ps lower, still positive, one of them below the stock repair's
10 ps margin. The second effect is on the scan wire. Without isolation
the seven links shared part of their functional nets' routes, which
`measure` does not count as scan wire: 49.2 um was counted on those nets.
Isolated, each link has a net of its own and counts in full, 108.0 um, and
the whole block rose by 49.3 um (3.0%).

## Not run

The flow after the cts stage was not run at full size with isolation, so
the drop's `wd_in[14]` miss is not shown closed, and the rise in scan wire
on the full-size blocks, where bar 3 holds 34.1% and 15.5% below the
baselines, is not known. No sign-off ran on either block. The planted bugs were not run; F4's row only had its line
number moved with the line that it names.
