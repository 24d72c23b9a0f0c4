# parser baseline

The baseline is the stock flow on the frozen start: `execute_dft_plan`
with clock domains kept apart on the four existing scan ports, then every
stock step with its repairs at the slow and fast corners.

    make parser-baseline PARSER_CORES=4       # checks runs/parser-freeze.sha256 first
    build/parser/results/asap7/parser/baseline/6_final.odb
    make parser-report-baseline SIGNOFF_ONLY=timing,routing PARSER_CORES=4

Run 2, the current baseline, is from the frozen start (`runs/parser-start.md`),
built from the files of b608223 on 4 cores beside the release run and
another block's flow. Run 1 is kept below for the faults that it showed.
Clock periods: clk_core 1.15 ns, clk_line 0.75 ns, scan_clk 4 ns. Timing is
signoff's (extracted, 5% derate) unless the row names another source.

## Run 2

| Figure | Value | Source |
|---|---|---|
| standard cells, area | 29,873 (with 1,074 taps and end caps), 4,482 um2 | `6_report.json` |
| utilization, cells over the core | 65.6% | `6_report.json` |
| hold buffers | 917 after the tree, 108 at global route | RSZ-0032 in `4_1_cts.log`, `5_1_grt.log` |
| functional setup by path group, slow corner | clk_core +79.7 ps (6.9%) into `u_l3.l3_checksum_part[17]`, clk_line +55.9 ps (7.5%) into `u_egress.out_data[435]`, crossings +132.7 ps | `flow/clock_report.tcl` on signoff's SS parasitics |
| functional hold | worst +2.3 ps at FF, +20.6 ps at SS, no endpoint failing | signoff func/FF, func/SS |
| shift hold on scan paths, fast corner | 0 of 6,125 endpoints failing (6,121 SI pins, 4 scan-out ports), worst +2.3 ps | `flow/scan_report.tcl` on signoff's FF parasitics |
| slew | 0 pins over 0.32 ns at any corner, worst 0.299 ns | signoff electrical |
| clocks | latency 235 ps, skew 24 ps, port skew 17 ps, clock pin slew 20.7 ps | signoff figures |
| chain lengths | 1,686, 1,686, 1,684 (clk_core) and 1,065 (clk_line) | `flow/scan_report.tcl` |
| scan-connection wirelength | 7,402.3 um on 7,000 nets | `lulua-scan measure` |
| routed wirelength | 124,160 um, 287,247 vias | signoff routing |
| DRC, overflow | 0 router markers after 4 iterations (9,487, 1,005, 609, 23, 0), signoff routing passed; 0 overflow on every layer | `5_2_route.log`, signoff, `5_1_grt.log` |
| run time after the start | 62 min: stitching 14 s, placement 216 s, tree and repair 688 s, routing 2,647 s (detailed route 31.7 min), finish 165 s | stamps |

    PASS  electrical   13 of 13 items passed, 62 s
    PASS  parasitics   3 of 3 items passed, 63 s
    PASS  corners      11 of 11 items passed, 63 s
    PASS  slack        30 of 30 items passed, 63 s
    PASS  routing      4 of 4 items passed, 108 s
    PASS  clocks       10 of 10 items passed, 139 s
    PASS  constrained  19 of 19 items passed, 139 s
    PASS  exceptions   3 of 3 items passed, 139 s
    PASS  sdc          23 of 23 items passed, 139 s
    setup by clock: clk_core period 1150.0 ps, worst slack 79.7 ps (6.9%) at u_l3.l3_checksum_part[17]$_DFF_P_/D
    setup by clock: clk_line period 750.0 ps, worst slack 55.9 ps (7.5%) at u_egress.out_data[435]$_DFFE_PP_/D
    setup of the crossings: worst slack 132.7 ps at u_desc_fifo.memory[1][412]$_DFFE_PP_/SI

Both clocks end inside the 5 to 10% window on the first complete baseline,
so the periods were kept and the start was frozen. The clk_core path is
the IPv4 header sum of the L3 stage, and the clk_line path runs from the
`desc_ready` input through the load enable of the 476 bits of the output
register. `doc/parser_physical.rst` (Clock periods) derives the window of
each period from these figures.

The stock stitcher kept the two domains apart, so its chains differ by up
to 621 bits, and they carry no lockup latch. Neither the post-tree repair
nor the repair at global route could bring every endpoint to the 60 ps
setup margin (RSZ-0062), which is the sign that both clocks are near their
limits. The post-tree hold repair also reported endpoints that it could not
bring to its 10 ps margin (RSZ-0064), and signoff finds no hold miss.
`flow/scan_report.tcl` prints "0 of 6129", because it adds eight scan-out
ports to its count where the parser has four.

Sign-off's other checks run on this database, on the start's synthesized
netlist and on the sources, passed: gatesim (the bench's ten runs on the
final netlist from four starting states), structure (with
`desc_l4_offset[0]` listed as a constant output), and crossings, once the
limits listed the descriptor FIFO's merged pointer bit
`u_desc_fifo.write_binary[2]` and put the scan-out entry ahead of the FIFO
storage's qualified entry, because the stock stitcher ends chain 2 on a
descriptor FIFO storage flop.

![placement of the baseline](parser-baseline.png)

Red: scan flops; green: hold buffers; blue: other cells.

## Run 1: stopped after the tree

Built from the files of 0be8851 on the second start (86 um die, 64%
utilization). After the tree, the repair ended with clk_core at +69.4 ps
(6.0%) and clk_line at +62.1 ps (8.3%), on estimated parasitics, but with
one endpoint at -70.6 ps that it could not repair:

    Startpoint: scan_in[3] (input port clocked by clk_core)
    Endpoint: u_egress.out_data[413]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_line)
    Path Group: path delay
     460.00  729.57 ^ input external delay
       1.09  795.75 ^ u_egress.out_data[413]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
     750.00  750.00   max_delay
             -67.74   slack (VIOLATED)

The stock stitcher started the clk_line chain at `scan_in[3]`, and the scan
ports had clk_core's budget of 40% (460 ps), which leaves too little of the
750 ps crossing bound. The same timing also warned that `desc_*` put an
output delay on the input `desc_ready` (STA-0440). Both are constraint
faults, so the run was stopped at global route rather than routed. The
scan ports now take clk_line's budget, the descriptor outputs are taken by
direction, and the die grew from 86 to 87 um, because the tree had already
reached 66%. On run 1's tree database, the corrected SDC gives the
crossings group +84.1 ps.

In a further sign-off run, equiv (the final netlist against the start's
synthesized one, with `scan_en` and `test_mode` at 0), placement and size
(27,808 synthesized cells against the planned 25,000) passed as well.

## Not run

The DRC and LVS decks, antenna, grid, power and IR drop were not run on
this database. No no-edit rerun of the baseline exists yet, and the tool's
flow has not been run on the full-size parser.
