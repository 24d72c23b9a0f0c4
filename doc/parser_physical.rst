Header parser physical design
=============================

The header parser (top ``parser``) is implemented flat with
OpenROAD-flow-scripts on the asap7 platform, through the same flow as the
packet buffer (Packet buffer physical design). It has no macros, so the
core holds uninterrupted rows. Every register is a mux-scan flop from the
floorplan on, and the scan ports stand at fixed places on the die edge
before any stitching. The block's own data is in
``tests/cases/parser/flow/`` and its constraints in
``tests/cases/parser/sdc/``.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Full size
     - Reduced
   * - die
     - 87 x 87 um
     - 64 x 64 um
   * - core
     - (2.16, 2.16) to (84.84, 84.78), 82.68 x 82.62 um
     - (2.16, 2.16) to (61.84, 61.83), 59.68 x 59.67 um
   * - rows, taps, end caps
     - 306, 462, 612
     - 221, 223, 442
   * - utilization at the start
     - 62%
     - 50%

The core is sized for about 65% utilization once routed. Utilization is
given as OpenROAD counts it, standard cells and taps over the core area.

.. list-table::
   :header-rows: 1

   * - Point
     - Standard-cell area
     - Utilization
     - Run
   * - after synthesis and floorplan repair, flops without scan
     - 3,763 um2
     - 55%
     - start, ``2_1_floorplan``
   * - after the flop swap
     - 4,209 um2
     - 62%
     - start, ``2_2_floorplan_macro``
   * - with 462 taps and 612 end caps
     - 4,240 um2
     - 62%
     - start, ``3_1_place_gp_skip_io``
   * - after the tree and its repair, with 917 hold buffers
     - 4,397 um2
     - 64%
     - baseline, ``4_1_cts``
   * - after global route and its repair
     - 4,482 um2
     - 66%
     - baseline, ``5_1_grt``

The first start used an 86 um die, on which the tree already reached 66%.
The die was then grown to 87 um, which takes the same cells about 1.5
points lower.

Scan at the start
-----------------

After synthesis, the floorplan hook ``flow/hooks/floorplan.tcl`` rebuilds
every flop as the SDFH of the same drive and Vt, as for the packet buffer.
The parser has no falling-edge flop.

.. list-table::
   :header-rows: 1

   * - Pin or port
     - In the start database
   * - SE of every scan flop
     - port ``scan_en`` (6,127 loads, no buffer yet)
   * - SI of every scan flop
     - unconnected
   * - ``scan_in[3:0]``
     - no load
   * - ``scan_out[3:0]``
     - each driven by its own BUFx2 from its own TIELO cell, as synthesis and
       the floorplan's tie repair left the RTL's constant
   * - ``desc_l4_offset[0]``
     - a BUFx2 from a TIELO cell, because the L4 offset is always even
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_clk``, ``test_mode``
     - FIRM at fixed places on the die edge (``tests/cases/parser/flow/pins.tcl``)

Scan-in and scan-out port *i* stand 2 um apart at 30% of an edge: port 0 on
the left edge, 1 at the bottom, 2 on the right and 3 at the top. The test
controls stand at the middle of the left edge. The stock pin placer places
every other port after stitching.

Synchronizers
-------------

The synchronizer stages are the flops of every ``sync2`` instance, matched
by ``SYNC_INSTANCES`` (``*u_sync*.stage*`` and ``*u_sync*.q*``): 48 flops
in 24 two-stage synchronizers, 2 for the resets and 22 for the bits of the
two FIFOs' pointers and handshakes. They are scan flops and are marked
dont-touch in the same two steps as the packet buffer's.

Clock muxes
-----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mux (AO22x1_ASAP7_75t_R)
     - Select inverter (INVx1_ASAP7_75t_R)
   * - ``clk_line``
     - ``u_clock_mux_line.u_mux``
     - ``u_clock_mux_line.u_inv``
   * - ``clk_core``
     - ``u_clock_mux_core.u_mux``
     - ``u_clock_mux_core.u_inv``

Constraints
-----------

All three SDC files are in ps and fF, and derive every port budget and
bound from the two periods set at the top of ``parser_func.sdc``.

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Read by
   * - ``parser_func.sdc``
     - functional: ``test_mode`` = 0, ``scan_en`` = 0
     - sign-off mode ``func``
   * - ``parser_shift.sdc``
     - shift: ``test_mode`` = 1, ``scan_en`` = 1, ``scan_clk`` through both
       clock muxes
     - sign-off mode ``shift``
   * - ``parser_flow.sdc``
     - the functional file with ``scan_en`` left free, and after the tree
       ``test_mode`` left free with ``scan_clk`` beside the functional
       clocks
     - the flow, both variants

The flow file follows the packet buffer's, so that the stock hold repair
times the shift paths inside each tree and, after the tree, between the two
trees, with no hold check under ``scan_clk`` at the D pins of scan flops.
The block needs no file of scan-only crossings: both directions between
``clk_line`` and ``clk_core`` already carry a bound, which also covers a
chain that crosses there.

Clock crossings are bounded by ``set_max_delay -ignore_clock_latency`` at
the shorter period of the two clocks, with no hold check, which keeps the
skew of a Gray-coded pointer under one period of either clock. The FIFO
storage could take a bound of one period of its read clock, but the
floorplan's flop swap destroys the cells that such a bound names, and the
SDC written after it carries an empty ``-from`` that the next stage cannot
read (STA-0562). The frame buffer therefore registers each word as it
leaves the line FIFO, so that the storage's paths into the core end at a
register within the shorter period.

Both sign-off modes use a 5% derate on cells and nets. The hold uncertainty
is 10 ps in both modes and the setup uncertainty 20 ps.

Clock periods
-------------

Each period is set so that the stock flow, which repairs to a setup margin
of 60 ps, ends with a slow-corner WNS of 5 to 10% of the period after
routing and extraction. The first periods came from the synthesized
netlist with ideal clocks and no wires, and were confirmed by the
baseline's figures.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Derivation
   * - ``clk_core``
     - 1.15 ns
     - The longest path is the IPv4 header sum of the L3 stage, from the
       EtherType through the word masks and three levels of adders: 935 ps
       in the synthesized netlist, with 36 ps of setup and uncertainty.
       After the SDFH swap, wires and repair, the baseline's routed path
       took 1,070 ps (+79.7 ps at 1.15 ns). A path that the repair cannot
       shorten further lands in the window for periods from 1,126 to
       1,189 ps, and 1.15 ns gives 6.9%.
   * - ``clk_line``
     - 0.75 ns
     - The longest path starts at ``desc_ready``, with 40% of the period
       outside, and ends at the load enable of the 476 bits of the output
       register. Its slack is about 0.6 × period - 394 ps (+55.9 ps at
       0.75 ns, routed), so the window spans 716 to 788 ps, and 0.75 ns
       gives 7.5%.
   * - ``scan_clk``
     - 4 ns
     - a tester shift rate of 250 MHz, as for the packet buffer

After the tree, on estimated parasitics, the two baselines read
clk_core +69.4 and +74.3 ps and clk_line +62.1 and +15.5 ps. The routed
clk_line figure of run 2 came out 40 ps better than its tree figure, so a
period near either end of the window is not safe from one run.

Port budgets
------------

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min
     - Output max / min
   * - ``in_valid``, ``in_data``, ``in_last``, ``in_empty``, ``desc_ready``
     - ``clk_line``
     - 40% / 5%
     -
   * - ``in_ready``
     - ``clk_line``
     -
     - 40% / 0
   * - ``desc_valid`` and the ``desc_*`` fields
     - ``clk_line``
     -
     - 30% / 0
   * - ``scan_in``, ``scan_out`` in functional mode
     - ``clk_line``
     - 40% / 5%
     - 30% / 0
   * - functional ports in shift mode, ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 40% / 5% (1,600 / 200 ps)
     - 40% / 0 (1,600 / 0 ps)
   * - ``rst_line_n``, ``rst_core_n``
     - none (asynchronous)
     - bounded by one period of their clock, no hold check
     -

A neighbouring block is taken to launch from a register and to spend 40% of
the period on its clock-to-output and wiring. ``in_ready`` is decoded from
the FIFO's pointers, so it gets the 40% of an input, and the descriptor
outputs come straight from registers, so 30% is left outside. The scan
ports carry no functional data, but a chain may start or end in either
domain. They take ``clk_line``'s budget, so that a path from them into
``clk_core``, or from ``clk_core`` to them, is a crossing that fits its
bound of the shorter period. With ``clk_core``'s budget (460 ps in at
1.15 ns), the stock stitcher's chain from ``scan_in[3]`` into
``u_egress.out_data[413]`` missed the 750 ps bound by 67.7 ps after the
tree in the first baseline.

Flow settings by stage
----------------------

Settings shared by every block are in ``flow/asap7.mk``, and the block's
in ``tests/cases/parser/flow/config.mk`` (full size) and
``config_reduced.mk`` (CI size). They differ from the packet buffer's only as listed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Settings
   * - floorplan
     - fixed die and core, no macros, flop swap and scan ports by
       ``flow/hooks/floorplan.tcl``
   * - placement
     - ``PLACE_DENSITY`` = 0.62
   * - stitching
     - ``SCAN_CHAINS`` = 4, set after the shared settings, which have 8
   * - repair
     - ``SETUP_SLACK_MARGIN`` = 60 ps and ``HOLD_SLACK_MARGIN`` = 10 ps, in
       every repair of both variants
   * - reduced block
     - ``SKIP_REPORT_METRICS`` = 1, parameters from ``params_reduced.txt``

Stitching in the baseline
-------------------------

``flow/stitch_baseline.tcl`` stitches the frozen start with
``execute_dft_plan``, keeping the clock domains apart, as for the packet
buffer. The parser has 5,056 scan flops on ``clk_core`` and 1,065 on
``clk_line``, all rising-edge, so the script's length limit of 1,686 gives
three ``clk_core`` chains of about 1,686 bits and one ``clk_line`` chain of
1,065.

Runs
----

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make parser-start``
     - synthesis, floorplan and global placement without IOs
   * - ``make parser-baseline``
     - the start, stock stitching and every stock step to the final database
   * - ``make parser-tool STITCH_COMMAND=...``
     - the start, the tool's stitching, the same stock steps; ``CTS_COMMAND``
       adds the tool's second stage between the tree and the stock repair
   * - ``make parser-report-baseline``
     - sign-off timing and routing of the baseline, chains, scan hold,
       clock figures, a placement picture and ``measure``
   * - ``make parser_reduced-start`` and so on
     - the same for the reduced block, on ``REDUCED_CORES`` (default 4) cores
   * - ``make ci-start ci-tool ci-checks CI_BLOCK=parser``
     - the reduced block through the tool's flow and its checks, as CI runs
       the reduced packet buffer

``PARSER_CORES`` (default 8) sets the cores of the full-size flow. The
full-size targets first compare the frozen sources with
``runs/parser-freeze.sha256`` and refuse to run on any change; the freeze
covers the packet buffer's modules that the parser uses. ``make
parser-freeze`` writes it.

Run times
---------

Wall-clock times of the recorded runs, from ``build/*/stamps/*.json``, on
4 cores while the release run and another block's flow kept the 15-core
machine at a load of 15 to 24.

.. list-table::
   :header-rows: 1

   * - Stage
     - Full size
     - Reduced (tool's flow)
   * - synthesis
     - 64 s
     - 50 s
   * - floorplan (flop swap, taps, grid)
     - 75 s
     - 68 s
   * - global placement without IOs (the start)
     - 18 s
     - 16 s
   * - stitching
     - 14 s
     - 3 s
   * - placement (pins, global placement, resizing, detailed placement)
     - 216 s
     - 80 s
   * - clock tree and post-tree repair
     - 688 s
     - 190 s
   * - global route with repair, detailed route, fill
     - 2,647 s
     - 878 s
   * - final report and GDS
     - 165 s
     - 60 s
   * - total
     - 3,887 s (65 minutes)
     - 1,345 s (22 minutes)

Detailed routing took 31.7 minutes of the full-size baseline, on 3.7 cores
on average and with a 9.8 GB peak.

