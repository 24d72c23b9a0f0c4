# Place stage on netlist drops of the packet buffer

These runs try the place stage's netlist drop (matching, kept links, the
cuts and the report's `drop` section, the specification's Netlist drop
section) before the drop's own flow is run. The place stages ran with the
tool code of 0742b7f, the reduced flow with that of c95cf37, whose drop
code is the same. No output is committed.

Each trial gives the stage the earlier SCANDEF and the netlist that it was
stitched from:

    lulua-scan place --config tests/cases/pktbuf/scan.toml --db START \
      --scandef EARLIER/scan.def --earlier-netlist EARLIER.v --out OUT

The earlier SCANDEF is the place stage's own on the earlier start, written
without an earlier order. For the renamed copies, the earlier netlist and
SCANDEF were renamed together with `sed`, so that the new database keeps
the original names and every renamed element must be found by its
connections.

## Reduced block

The reduced start of `make ci-start` (SHA-256 a191bd21..., 8,680
instances, 1,459 scan elements, 2 SRAMs), its netlist `build/ci/start.v`:

| Earlier netlist | By name | By connection (rounds) | SRAMs by connection | Links: earlier, eligible, kept | Time |
|---|---|---|---|---|---|
| `start.v` itself | 1,459 | 0 | 0 | 1,451, 1,351, 1,319 | 2.0 s |
| `u_banks.` to `u_store.`, `g_egress[1].` to `g_out[1].` | 1,001 | 458 (426, 26, 6) | 2 | 1,451, 1,351, 1,319 | 2.3 s |
| as above, and `g_ingress[0].u_fifo.memory[i][j]` to `slots[i][j]`, `u_lists.x[...]` to `x_q[...]` | 633 | 826 (794, 26, 6) | 2 | 1,451, 1,351, 1,319 | 2.3 s |

Every element matched by connection is the renamed twin of its earlier
element, checked name by name, and both renamed runs wrote a SCANDEF byte
for byte that of the run on `start.v` itself. The cuts are the same in all
three:

    cuts: 3 clock groups differ, 32 longer than the fresh order's links, 97 synchronizer segment boundary
    ordered pieces kept 49, 1368 bits
    estimated scan wire of the final order 2472.1 um, of the fresh order 2449.0 um

The 32 long links are the fresh order's own: the same placement and seed
give the same fresh order, which has a few links above three times its
median. Each kept piece has exactly its fresh wire (1,634.7 um in all).

The second renamed run was then taken through the tool's reduced flow
(`make pktbuf_reduced-tool` with that place command, 4 threads). The cts
stage (12.4 s) left the 88 ORDERED pieces of the place stage unchanged and
reordered only the 13 free elements. It put 3 hold cells on links
predicted below the estimation error, one of them a kept link inside an
ORDERED piece (`u_banks.g_bank[1].ram_data[7]` to `g_bank[0].ram_data[8]`,
-24.9 ps predicted), and left 10 links within the estimation error to the
route stage. On the result:

| Check | Result |
|---|---|
| `check`, `6_final.v` against the cts SCANDEF | PASS, 8 chains, 1,459 bits, 3 latches |
| `check --structure`, place result against `build/ci/start.v` | PASS, 81 added instances |
| `measure`, `6_final.odb` | 1,548.6 um of scan-connection wire on 1,724 nets, 182 to 183 bits |
| `shiftsim` (default), place result of the second renamed run | PASS, 13 loads |

The reduced CI record has 1,505.1 um for the flow without an earlier
order. That is another run, so the 2.9% between them is no comparison of
the two orders.

Two bad inputs on the same database stopped the stage with exit code 2
and no database written:

    lulua-scan: error: g_egress\[0\].u_fifo.u_sync_read.stage\[2\]$_DFF_P_: matched to an earlier synchronizer stage but is not one
    lulua-scan: error: rules.synchronizer pattern *u_cdc*.stage*: configuration pattern matches no instance

The first comes from a configuration whose synchronizer and dont-touch
patterns name only the ingress synchronizers, the second from a
synchronizer pattern that matches nothing.

## Full-size start 5

Start 5 (SHA-256 09e4f8ea..., 60,943 instances, 7,218 scan elements,
12 SRAMs) and its netlist written by `write_verilog`. The place stage
without an earlier order wrote a SCANDEF byte for byte that of the
release run's place stage.

| Earlier netlist | By name | By connection (rounds) | SRAMs by connection | Links: earlier, eligible, kept | Time |
|---|---|---|---|---|---|
| start 5 itself | 7,218 | 0 | 0 | 7,210, 6,975, 6,782 | 11.1 s |
| `u_banks.` to `u_store.` (984 elements, 12 SRAMs), `g_ingress[0].u_fifo.memory[i][j]` to `slots[i][j]` | 5,946 | 1,272 (1,248, 0, 24) | 12, all in round 2 | 7,210, 6,975, 6,782 | 13.4 s |

All 1,272 are the renamed twins, and the renamed run's SCANDEF is that of
the run on start 5 itself. The cuts are 3 for clock groups, 193 long links
of the fresh order and 232 at synchronizer segments. 210 ORDERED pieces
hold 6,992 bits, each with its fresh wire (8,073.4 um in all), and the
final order is estimated at 11,002.7 um against 10,863.5 um for the fresh
order. `check` passed on the renamed run's `result.v` (8 chains, 7,218
bits, 3 latches).

## Full-size drop

The drop's start database (SHA-256 72c34475..., 61,408 instances, 7,332
scan elements), built from the drop's RTL at 145ee06, with start 5's
netlist and place SCANDEF as the earlier order, in 17.6 s:

    elements matched by name 5765, by connection 1340 (rounds: 1284, 52, 4)
    macros matched by name 12, by connection 0
    new elements 227
    earlier elements matched to nothing 113
    earlier links 7210, eligible 6832, kept 1256
    ordered pieces kept 967, 2223 bits
    estimated scan wire of the final order 11878.4 um, of the fresh order 11304.3 um
    cuts: 3 clock groups differ, 71 end no longer a scan element, 112 end not matched, 4011 longer than the fresh order's links, 1565 more wire than the fresh order, 192 synchronizer segment boundary

The connection matches are the drop's renames: the egress FIFOs'
`u_fifo` to `u_eg_fifo` (1,088 memory flops, the read side and part of the
write side), `deficit` to `credit` (72), `first_page` to `head_page` (32)
and `read_done` to `read_capture` (12). The 113 earlier elements left
unmatched are 41 of the 44 flops that synthesis named by number
(`_106059_` and on), 44 flops of the egress FIFOs' write side (all 12
`write_binary`, 16 of 20 `u_sync_write.q`, 4 of 16 `write_gray`, the 8
`write_state` and 4 `flush_request` flops), the 24 `deficit` flops of
port 0, which the express queue changed, and 4 others (three ingress FIFO
read pointer bits and one egress reader flop). The
numbered flops have fan-in sets of about 1,560 objects, and their fan-out
sets differ after the drop (1,146 against 1,186 objects for the first of
them), so no class forms, and as unmatched objects they keep the write
side's sets unequal too. All 71 links whose end is no longer a scan
element run to such numbered names, which the drop's synthesis gave to
other cells.

Only 1,256 of 6,832 eligible links are kept. The drop is placed afresh,
and its elements lie 51.6 um from their places in start 5 at the median
(11.9 um at the 10th percentile, 105.2 um at the 90th). An earlier link
therefore measures 4.5 um at the median, against 1.1 um in start 5 and
1.2 um for a link of the final order.
4,011 links are more than three times the fresh order's median and 1,565
more are cut by the wire rule. The kept pieces take 1,488.8 um against
2,152.1 um for the fresh order over the same elements, and the whole
order is estimated 5.1% above the fresh one (the stitched estimate:
12,024.9 um against 11,456.0 um for the place stage without an earlier
order on the same database). `check` passed on its `result.v` (8 chains,
7,332 bits, 3 latches).

## Not run

The cts and route stages and the bars on the full-size drop, and
`shiftsim` at full size. The drop's start is the one built at 145ee06 and
may be rebuilt before the drop's own run.
