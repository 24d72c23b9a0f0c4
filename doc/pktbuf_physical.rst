Packet buffer physical design
=============================

The packet buffer (top ``pktbuf``) is implemented flat with
OpenROAD-flow-scripts on the asap7 platform. Its twelve ``fakeram7_256x32``
SRAMs stand inside the core in back-to-back pairs, so that they split the
rows around them. Every register is a mux-scan flop from the floorplan on,
and the scan ports stand at fixed places on the die edge before any
stitching. The flow in ``flow/`` is shared with the reduced block, which
runs in CI. The block's own data is in ``tests/cases/pktbuf/flow/`` and its
constraints in ``tests/cases/pktbuf/sdc/``.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Full size
     - Reduced
   * - die
     - 140 x 140 um
     - 72 x 72 um
   * - core
     - (2.16, 2.16) to (137.84, 137.43), 135.68 x 135.27 um
     - (2.16, 2.16) to (69.84, 69.66), 67.68 x 67.5 um
   * - SRAMs
     - 12, as 3 x 2 pairs
     - 2, as one pair
   * - macro halo (rows and supply grid)
     - 2 um
     - 2 um
   * - rows, after cutting
     - 1,533 (501 before)
     - 422 (250 before)

An SRAM is 8.36 um wide and 42 um tall, and all its 74 signal pins are on
the left edge on M4. Each pair stands back to back, the left SRAM in R0 and
the right one mirrored (MY), so that both pin edges face a channel of
standard cells and the pinless edges abut. The script
``tests/cases/pktbuf/flow/macros.tcl`` spreads the pairs evenly over the core
and snaps them to the site and row grid; the SRAMs are taken in the order of
their bank number.

The halo is derived from three rules:

- The platform's supply grid leaves 2 um around each macro without rails
  (its macro grid has a halo of 2 um), so rows must stop at least 2 um from
  a macro. ``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y`` are therefore 2.
- A row segment shorter than 14 um beside a macro gets no tap cell, and
  sign-off wants a tap within 30 um of every cell. Every channel between
  two pairs, or between a pair and the core edge, must therefore leave at
  least 14 um of row after both halos, that is at least 18 um of gap.
- The gap is otherwise spent on logic, in particular the hold buffers that
  the SRAM inputs need at the pin edge.

With three pair columns the horizontal gap is
(135.68 - 6 x 8.36) / 4 = 21.38 um, which leaves row segments of 17.38 um
between the halos. With two pair rows the vertical gap is
(135.27 - 2 x 42) / 3 = 17.09 um, of uninterrupted full-width rows. The
platform's default halo of 10 um would need gaps of at least 34 um, which
makes the core 186 um wide, and the block would then sit at about 40%
utilization.

The reduced block holds one pair in the middle of a 67.68 um core, which
leaves gaps of 25.48 um and row segments of 21.48 um beside the pair. Its
core is sparser than the full block's (42% when routed), so that the block
routes without tuning.

Utilization
-----------

Utilization is given as OpenROAD and sign-off count it: standard cells, taps
and macros over the core area. The twelve SRAMs take 4,214 um2 of the
18,354 um2 core. The table below is from the first baseline, on a 144 um
die (19,460 um2 of core); ``runs/pktbuf-baseline.md`` has the figures of
the current one.

.. list-table::
   :header-rows: 1

   * - Point
     - Standard-cell area
     - Utilization
     - Run
   * - after synthesis and floorplan repair, flops without scan
     - 6,670 um2
     - 56%
     - start, ``2_1_floorplan``
   * - after the flop swap
     - 7,196 um2
     - 59%
     - start, ``2_2_floorplan_macro``
   * - with 445 taps and 1,032 end caps
     - 7,299 um2
     - 59%
     - start, ``3_1_place_gp_skip_io``
   * - routed, with 4,736 hold buffers
     - 7,735 um2
     - 61%
     - baseline, ``6_report``

The core was first sized for the usual growth of 8 to 15% from the scan
netlist to routing. That baseline grew by 7.5% and ended at 61%, under the
65% aimed at, so the die was cut from 144 to 140 um, which takes the same
cells to about 65%. The channels keep the tap rule above.

Scan at the start
-----------------

After synthesis, the floorplan hook ``flow/hooks/floorplan.tcl`` rebuilds
every DFFHQN as the SDFH and every DFFLQN as the SDFL of the same drive and
Vt, by odb, because the kit's flops have no scan twin and the stock
``scan_replace`` fails on this kit. Synthesis has no DFFHQx4 or DFFLQx4 to
offer (both are in ``DONT_USE_CELLS``), so every flop has a scan form.

.. list-table::
   :header-rows: 1

   * - Pin or port
     - In the start database
   * - SE of every scan flop
     - port ``scan_en`` (7,245 loads, no buffer yet)
   * - SI of every scan flop
     - unconnected
   * - ``scan_in[7:0]``
     - no load
   * - ``scan_out[7:0]``
     - each driven by its own BUFx2 from its own TIELO cell, as synthesis and
       the floorplan's tie repair left the RTL's constant
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_clk``, ``test_mode``
     - FIRM at fixed places on the die edge (``tests/cases/pktbuf/flow/pins.tcl``)

Scan-in and scan-out port *i* stand 2 um apart at 30% (even *i*) or 70%
(odd *i*) of an edge: ports 0 and 1 on the left edge, 2 and 3 at the bottom,
4 and 5 on the right and 6 and 7 at the top. The test controls stand at the
middle of the left edge. The stock pin placer places every other port
after stitching.

Synchronizers
-------------

The synchronizer stages are the flops of every ``sync2`` instance, matched by
``SYNC_INSTANCES`` (``*u_sync*.stage*`` and ``*u_sync*.q*``): 198 flops in
99 two-stage synchronizers. They are scan flops like all others. Marking
them dont-touch is limited by the stock tools:

- A dont-touch flop stops ``clock_tree_synthesis`` with ODB-0370.
- ``repair_timing`` stops with ODB-0370 when it rebuffers the ``scan_en``
  net and meets the SE pin of a dont-touch flop.
- A dont-touch net or SI pin stops a stitcher that connects SI pins to it.

The flow therefore marks the nets between the two stages (and the inverter
that synthesis leaves between them) dont-touch in the first step after
stitching (``PRE_IO_PLACEMENT_TCL``), and the flops themselves only after the
last stock repair, at the end of global routing
(``POST_GLOBAL_ROUTE_TCL``). The routed database carries both flags.

Clock muxes
-----------

Each functional clock passes a clock mux built from kit cells in the RTL,
so that synthesis keeps exactly one per clock:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mux (AO22x1_ASAP7_75t_R)
     - Select inverter (INVx1_ASAP7_75t_R)
   * - ``clk_in``
     - ``u_clock_mux_in.u_mux``
     - ``u_clock_mux_in.u_inv``
   * - ``clk_core``
     - ``u_clock_mux_core.u_mux``
     - ``u_clock_mux_core.u_inv``
   * - ``clk_eg``
     - ``u_clock_mux_eg.u_mux``
     - ``u_clock_mux_eg.u_inv``

Constraints
-----------

All three SDC files are in ps and fF.

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Read by
   * - ``pktbuf_func.sdc``
     - functional: ``test_mode`` = 0, ``scan_en`` = 0
     - sign-off mode ``func``
   * - ``pktbuf_shift.sdc``
     - shift: ``test_mode`` = 1, ``scan_en`` = 1, ``scan_clk`` through all
       three clock muxes
     - sign-off mode ``shift``
   * - ``pktbuf_flow.sdc``
     - the functional file with ``scan_en`` left free, 50 ps more setup
       uncertainty on ``clk_core``, and after the tree ``test_mode`` left
       free with ``scan_clk`` beside the functional clocks
     - the flow, both variants

With ``scan_en`` free, the flow times the shift paths (QN to SI) inside each
clock tree at the functional clock, so that the stock hold repair covers
them. Once the tree is built, the flow also leaves ``test_mode`` free and
creates ``scan_clk`` as the shift file does, physically exclusive with the
functional clocks behind the muxes. The repair after the tree and at global
route then times the shift paths between the three trees as well, among
them the D pins of the synchronizer first stages, which the kit's SDFH
checks for hold whatever SE holds. Before the tree each mux passes one
clock, as the tree builder needs. Both variants use the same file and the
same hold margin.

Under ``scan_clk`` the flow has no hold check at the D pins of scan flops,
and the shift file has none on register-to-D paths. It keeps the checks of
paths from the input ports, because sign-off wants every port that is timed
for setup timed for hold as well. With SE at 1 an SDFH or SDFL never samples D (the
kit's Liberty ``next_state``, proved over its truth table by
``tests/unit/core/test_shift_data_pins.py``), and capture with ``scan_clk``
is not one of the block's modes. Before this exception, the repair after
the tree also held the cross-tree capture paths (worst -158 ps into the
D pins of synchronizer first stages).

The tool's flow also reads ``pktbuf_scan_crossings.sdc``, appended to the
floorplan SDC that placement loads and read again after the tree. Without
it the repair times a chain from ``clk_eg`` into ``clk_in`` as a
single-cycle path between unrelated clocks (-455 ps in the tool's flow on
the fourth start).

The extra setup uncertainty on ``clk_core`` is the flow's alone: its worst
paths lost about 45 ps between the global-route estimate and routed timing
in the first baseline, and the repair keeps its 85 ps margin against the
flow's figures. Sign-off reads the functional file with 20 ps.

Both sign-off modes use a 5% derate on cells and nets, early and late, and
10% on the SRAMs, which have only a typical view. The hold uncertainty is
10 ps in both modes, as the specification derives for shift; the setup
uncertainty is 20 ps.

Hold repair after the tree
--------------------------

The repair after the tree inserted 4,740 hold buffers in the fourth
baseline (4,832 in the tool's flow), where the tool's shift session saw
527 failing scan links. The two counts measure different things. The
endpoints that the repair works on were read from the baseline's tree
database (``4_1_cts_tree.odb``) with the flow's constraints after the tree,
estimated parasitics and both corners, below the 10 ps hold margin:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Below 10 ps
     - Below 0
     - Worst
     - Share of the buffers
   * - SI pins
     - 1,329
     - 539
     - -90 ps
     - 45%
   * - SRAM input pins
     - 478
     - 458
     - -66 ps
     - 35%
   * - D pins
     - 428
     - 278
     - -158 ps
     - 20%

The share is estimated as one buffer for every 15 ps below the margin,
which gives 4,335 buffers against the 4,740 inserted. The SI pins below 0
(539) are the tool's 527 failing links, timed a little differently. The
rest follows from the settings and the models:

- The hold margin of 10 ps stacks on the 10 ps of hold uncertainty, so 790
  SI pins between 0 and 10 ps take a buffer each. The margin stays: the
  routed fast corner moves slacks by several ps, and both variants use it.
- The SRAM model has a flat 50 ps hold time with no slope, grown by 10% for
  its typical-only view, against a flop's clock-to-output of about 20 ps at
  the fast corner, so each SRAM input needs about three buffers. This is
  the kit's macro model, not a setting.
- The D pins under ``scan_clk`` (105 endpoints, about 350 buffers) were
  capture paths between the trees. They are now excluded (see
  Constraints), which leaves 2,161 endpoints and about 4,070 buffers on the
  same database.

The repair took 50 minutes of the fourth baseline (``repair_timing`` in
``4_1_cts.log``, 3,001 s), most of it in the hold loop over these
endpoints.

Clock periods
-------------

Each period is the placed design's longest path at the slow corner plus the
margin that the stock repair is asked to keep (``SETUP_SLACK_MARGIN`` of
85 ps, with 50 ps more uncertainty on ``clk_core`` in the flow), so that the
flow ends with a positive slow-corner WNS of 5 to 10% of the period. The paths were read after global placement with ideal clocks
(the ``3_place`` database of each trial run, estimated parasitics, 5% derate).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Derivation
   * - ``clk_core``
     - 1.40 ns
     - At 1.0 ns the placed design missed by 166 ps on a 25-level path into
       ``g_ingress[*].u_fifo.read_binary``, and the post-tree repair gained
       52 ps in 8 minutes on 3,605 failing endpoints. At 1.25 ns it still
       missed by 29 ps (into ``g_ingress[*].u_writer.op_first``), so the
       path needs about 1.28 ns. At 1.35 ns the repair reached +80 ps at
       global route, and the routed result lost 45 ps of it (2.6%). At
       1.40 ns with 50 ps more uncertainty in the flow, the repair works as
       hard as it did at 1.35 ns, and the same loss leaves about 85 ps
       (6%).
   * - ``clk_in``
     - 1.09 ns
     - At 1.125 ns the fourth baseline ended at +117.5 ps (10.4%) after
       routing, into ``g_ingress[2].u_fifo.memory[4][17]``, so that path
       takes about 1,008 ps with its uncertainty. The 5 to 10% window then
       spans 1,061 to 1,119 ps, and 1.09 ns sits in its middle (about 82 ps,
       7.6%). A path that starts at an input port keeps 40% of the period
       outside and lands a little higher (about 97 ps, 8.9%). The first
       baseline ended 20 ps lower than the fourth at the same period, which
       the window also covers.
   * - ``clk_eg``
     - 1.2 ns
     - The worst path is an egress output, launched on the falling edge with
       30% of the period outside: its slack is about 0.2 x period - 160 ps,
       66 ps at 1.125 ns and about 80 ps (6.7%) at 1.2 ns. Repair cannot
       shorten it much.
   * - ``scan_clk``
     - 4 ns
     - a tester shift rate of 250 MHz; shift setup is never critical, and
       shift hold does not depend on the period

The first baseline, at 1.35 ns, met the aim on ``clk_in`` (8.7%) and
``clk_eg`` (7.6%) but not on ``clk_core``: its worst path, into
``u_lists.queue_head``, lost 45 ps between the global-route estimate and
the routed, extracted timing, and ended at +34.6 ps (2.6%).
``runs/pktbuf-baseline.md`` has the figures of both baselines.

Port budgets
------------

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``), so that the budget follows the built tree.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min
     - Output max / min
   * - ``in_valid``, ``in_data``, ``in_last``, ``in_queue``
     - ``clk_in``
     - 40% / 5% (436 / 55 ps)
     -
   * - ``in_ready``
     - ``clk_in``
     -
     - 40% / 0 (436 / 0 ps)
   * - ``out_ready``
     - ``clk_eg``
     - 40% / 5% (480 / 60 ps)
     -
   * - ``out_valid``, ``out_data``, ``out_last``, ``out_error``, ``out_queue``
     - ``clk_eg``, launched on the falling edge
     -
     - 30% / 0 (360 / 0 ps)
   * - functional ports in shift mode, ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 40% / 5% (1,600 / 200 ps)
     - 40% / 0 (1,600 / 0 ps)
   * - ``rst_in_n``, ``rst_core_n``, ``rst_eg_n``
     - none (asynchronous)
     - bounded by one period of their clock, no hold check
     -

A neighbouring block is taken to launch from a register and to spend 40% of
the period on its clock-to-output and wiring, so the block keeps the other
60% for its input logic and setup. The egress outputs launch on the falling
edge, so they must reach the port within half a period: with 30% of the
period outside, the block keeps 20% (240 ps at 1.2 ns) for the flop's
clock-to-output and the output buffer. The minimum input delays of 5% give
the input hold checks a margin of one small buffer. In functional mode the
scan ports carry no data, but sign-off wants every port constrained, and a
chain may start or end in any domain: they take ``clk_core``'s budget
(40% / 5% in, 560 / 70 ps; 30% / 0 out, 420 / 0 ps), and a path from them
into another domain is a crossing with its bound. The shift file times
them against ``scan_clk``.

Clock crossings are bounded by ``set_max_delay -ignore_clock_latency`` at
the shorter period of the two clocks (1.09 ns between ``clk_in`` and
``clk_core``, 1.2 ns between ``clk_core`` and ``clk_eg``) with no hold
check, which keeps the skew of a Gray-coded pointer under one period of the
receiving clock.

Flow settings by stage
----------------------

Settings shared by every block are in ``flow/asap7.mk``; the block's are in
``tests/cases/pktbuf/flow/config.mk`` (full size) and ``config_reduced.mk``
(CI size).

.. list-table::
   :header-rows: 1

   * - Stage
     - Settings
   * - synthesis
     - ``ASAP7_USE_VT`` = LVT RVT SLVT (LVT flops and clock buffers),
       ``CORNER`` = WC, ``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS`` = -noabc,
       slang front end, DFFHQx4 and DFFLQx4 added to ``DONT_USE_CELLS`` on
       make's command line, because the platform assigns the variable outright
   * - all stages after synthesis
     - ``CORNERS`` = slow fast, with the SS and FF Liberty of all three Vt
       flavors and the SRAM's single view in both; the Liberty folder is the
       run-time copy from ``flow/scan_liberty.py``, with ``test_cell`` groups
       on SDFH and SDFL
   * - floorplan
     - fixed die and core, SRAM pairs by ``macros.tcl``, rows halo 2 um,
       flop swap and scan ports by ``flow/hooks/floorplan.tcl``
   * - placement
     - ``PLACE_DENSITY`` = 0.62, timing- and routability-driven; the start
       ends after global placement without IOs. In the tool variant only, the
       tool's prefixed cells are held dont-touch through global placement
       (``flow/hooks/protect.tcl``), whose ``remove_buffers`` would take out
       its synchronizer entry buffers; the baseline has no such cells
   * - stitching
     - baseline: ``flow/stitch_baseline.tcl``; tool: the stitching command
   * - clock tree
     - ``SKIP_CTS_REPAIR_TIMING`` = 1; ``flow/hooks/post_cts.tcl`` keeps the
       tree-only database, reads the flow SDC again with
       ``::clock_tree_built`` set, and runs ``repair_timing`` and detailed
       placement
   * - repair
     - ``HOLD_SLACK_MARGIN`` = 10 ps and ``SETUP_SLACK_MARGIN`` = 85 ps, in
       every repair of both variants
   * - routing
     - stock global route with its repair; synchronizer flops dont-touch
       after it; stock detailed route
   * - finish
     - stock fill, final report and GDS

Stitching in the baseline
-------------------------

``flow/stitch_baseline.tcl`` runs ``set_dft_config`` and ``execute_dft_plan``
on the frozen start, as ``POST_GLOBAL_PLACE_SKIP_IO_TCL`` would, in its own
OpenROAD run. The clock domains are kept apart (``-clock_mixing no_mix``). In that
mode ``-max_chains`` counts chains for each clock and edge, so the script
instead picks the shortest ``-max_length`` that splits the four domains
(``clk_core`` rising, ``clk_in`` rising, ``clk_eg`` rising and falling) into
at most eight chains.

``execute_dft_plan`` finds ports by the name patterns that ``set_dft_config``
gives (``scan_in[{}]``, ``scan_out[{}]`` and ``scan_en``) and reuses them
when they exist, so no port is created and no odb rework is needed; the
script fails if the port count changes. A reused ``scan_out`` port is moved
onto the last flop's QN net, and its BUFx2 and TIELO are left without a
load. The stock stitcher does not know synchronizers and may end a chain on
a synchronizer's first stage.

Runs
----

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make pktbuf-start``
     - synthesis, floorplan and global placement without IOs
   * - ``make pktbuf-baseline``
     - the start, stock stitching and every stock step to the final database
   * - ``make pktbuf-tool STITCH_COMMAND=...``
     - the start, the tool's stitching, the same stock steps; ``CTS_COMMAND``
       adds the tool's second stage between the tree and the stock repair
   * - ``make pktbuf-all``
     - every full-size result from committed files: start, baseline and its
       sign-off figures
   * - ``make pktbuf_reduced-start`` and so on
     - the same for the reduced block, on ``REDUCED_CORES`` (default 4) cores

The flow appends ``--db START --out DIR`` to ``STITCH_COMMAND`` and
``CTS_COMMAND``, and copies ``DIR/result.odb`` in as the variant's stitched
(``3_1_place_gp_skip_io.odb``) or tree (``4_1_cts_tool.odb``) database. The
frozen start is
``build/pktbuf/results/asap7/pktbuf/start/3_1_place_gp_skip_io.odb``, with
``2_floorplan.sdc`` beside it.

Every stage keeps its database under ``build/pktbuf/results/asap7/pktbuf/``
(``start``, ``baseline``, ``tool``), including the tree before the post-tree
repair (``4_1_cts_tree.odb``). ``flow/stage.py`` redoes a stage only when the
content of its inputs changes: the files it reads, the previous stage's
result and the ORFS variables that the stage reads, as ``variables.yaml``
assigns them to stages. Dates are never compared.

The targets for the full-size block first compare the frozen sources with
``runs/pktbuf-freeze.sha256`` (``flow/freeze.py``) and refuse to run on any
change, addition or removal.

Run times
---------

Wall-clock times of the recorded runs, from ``build/*/stamps/*.json``. The
full-size block ran on 8 cores and the reduced one on 4, while other flows
kept the 15-core machine at a load of 13 to 16.

.. list-table::
   :header-rows: 1

   * - Stage
     - Full size
     - Reduced
   * - synthesis
     - 317 s
     - 67 s
   * - floorplan (flop swap, SRAMs, taps, grid)
     - 285 s
     - 120 s
   * - global placement without IOs (the start)
     - 88 s
     - 36 s
   * - stitching (``execute_dft_plan``)
     - 44 s
     - 32 s
   * - placement (pins, global placement, resizing, detailed placement)
     - 972 s
     - 182 s
   * - clock tree and post-tree repair
     - 1,197 s
     - 72 s
   * - global route with repair, detailed route, fill
     - 8,647 s
     - 2,239 s
   * - final report and GDS
     - 756 s
     - 161 s
   * - total
     - 12,306 s (3 h 25 min)
     - 2,909 s (48 minutes)

Detailed routing dominates. On the reduced block it took 95 CPU-minutes,
most of them in the first two iterations; the whole reduced flow took 128
CPU-minutes. A repeat of the reduced start and baseline on 8 cores, with
other jobs holding the load at about 6, took 30 minutes (start 200 s,
stitching 26 s, placement 152 s, tree 69 s, routing 1,206 s of which
detailed routing 15.5 minutes, finish 141 s). That is three times the 10
minutes that CI allows the reduced flow. On the full block the first
detailed-routing iteration alone took 32 minutes on 8 cores and 17 GB.
