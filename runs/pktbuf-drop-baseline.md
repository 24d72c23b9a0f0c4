# pktbuf drop baseline

The drop's baseline is the stock flow on the drop's frozen start, with the
same settings as start 5's baseline: `execute_dft_plan` with clock domains
kept apart on the eight scan ports, then every stock step with its repairs
at the slow and fast corners.

    make pktbuf_drop-baseline       # checks runs/pktbuf-drop-freeze.sha256 first
    build/pktbuf_drop/results/asap7/pktbuf_drop/baseline/6_final.odb

## Drop run 1

Built by `make pktbuf-drop-all` in a clean clone of feade4c
(`runs/pktbuf-drop.md`), beside the drop's tool flow and the repeat of
`make pktbuf-all` on the 15-core machine. The start came out byte for
byte the one of `runs/pktbuf-drop-start.md` (SHA-256 72c34475...). Timing
is signoff's (extracted, 5% derate, 10% on the SRAMs) unless the row names
another source.

| Figure | Drop run 1 | Start 5's baseline (run 5) | Source |
|---|---|---|---|
| standard cells, area | 64,335, 7,831 um2 | 64,000, 7,765 um2 | `6_report.json` |
| utilization, cells and SRAMs over the core | 65.6% | 65.3% | `6_report.json` |
| hold buffers after the tree, at global route | 3,793, 168 | 5,023, 152 | RSZ-0032 in the flow's logs |
| functional setup by path group, slow corner | clk_core +96.8 ps (6.9%), clk_in +116.8 ps (10.7%), clk_eg +73.4 ps (6.1%), crossings +113.3 ps | clk_core +87.0 (6.2%), clk_in +110.7 (10.2%), clk_eg +71.7 (6.0%), crossings +104.7 | `flow/clock_report.tcl` on signoff's SS parasitics |
| functional hold | FF: 8 of 15,074 endpoints fail, worst -12.9 ps, 48.2 ps in all; TT: 2, worst -6.9 ps | FF: 4 of 14,846, worst -35.2 ps | signoff func |
| shift hold on scan paths, fast corner | 5 of 7,340 endpoints failing, worst -13.8 ps | 2 of 7,226, worst -35.2 ps | `flow/scan_report.tcl` on signoff's FF parasitics |
| chains | 8 chains of 144 to 1,246 bits, 7,332 scan flops | 144 to 1,246 bits, 7,218 | `flow/scan_report.tcl` |
| scan-connection wirelength | 19,730 um on 9,459 nets | 18,665 um on 9,464 nets | `lulua-scan measure` |
| routed wirelength | 385,448 um, 685,759 vias | 391,696 um, 677,218 vias | signoff routing |
| DRC, overflow | signoff routing passes, 0 overflow | the same | signoff, `5_1_grt.log` |
| run time after the start | 1 h 58 min (stitching 17 s, placement 488 s, tree and repair 1,528 s, routing 4,599 s, finish 312 s) | 3 h 21 min on the earlier machine | stamps |

    FAIL  slack
            fail hold/func/FF: -0.012932 ns (at least 0), g_egress[2].u_eg_fifo.u_sync_write.stage[0]$_DFF_P_/QN to g_egress[2].u_eg_fifo.flush_ack$_DFF_P_/SI; 8 of 15074 endpoints miss, by 0.04821 ns in all
            fail hold/shift/FF: ... 6 of 9204 endpoints miss, by 0.03842 ns in all
            fail output_hold/shift/FF: -0.013766 ns, g_ingress[1].u_fifo.memory[2][14]$_DFFE_PP_/QN to scan_out[0]
    PASS  routing, placement, structure, crossings, equiv, electrical, clocks, constrained, exceptions, sdc, corners, parasitics

The hold misses are of start 5's kind: the stock stitcher links a
synchronizer stage's dont-touch QN net to an SI pin, and no stock repair
may buffer that net. Electrical passes, where start 5's baseline had 16
slew pins at the fast corner.

clk_in ends at 10.7% of its period, outside the 5 to 10% window, as it did
on start 5 (10.2%). The drop's clk_in period has to be derived again once
for the drop, which needs the drop's own SDC, start and baseline; that is
not done and is listed in the known issues. Its worst path is
`g_ingress[3].u_fifo.memory[3][17]` D, a FIFO word written from the ingress
port, whose path the repair works to about the same slack at either
period on start 5.
