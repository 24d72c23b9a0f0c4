lulua-scan user guide
=====================

lulua-scan stitches the scan chains of a placed ASAP7 block and keeps them
correct and hold-clean through the rest of an OpenROAD-flow-scripts (ORFS)
flow. It runs at three points of the flow. The ``place`` stage assigns every
scan flop to a chain and orders the chains after global placement. The
``cts`` stage reorders them against the clock arrival of the built tree and
re-creates the lockup latches. The ``route`` stage closes the shift-mode
hold that is left after detailed routing with the fewest cells.

Every stage reads a database and writes its own folder. The input database
is never written. The stage replays its change list on a copy, and the flow
goes on from that copy, which after the route stage is the final database. The block is described to
the tool by one configuration file in TOML, and the tool knows nothing of a
block beyond that file and the database.

The packet buffer of ``tests/cases/pktbuf`` is the worked example throughout
this guide. A second block, the header parser of ``tests/cases/parser``,
is taken through the same steps with a configuration of its own in A new
block. The flow is ``flow/flow.mk``, with the hooks in ``flow/hooks``
and the shared settings in ``flow/asap7.mk``. The specification
(*lulua-scan specification*) is the authority on every rule given here.

Installation
------------

This guide describes the second release (package version 2.0.0): the tool
on any flat ASAP7 block, with the packet buffer, its netlist drop and the
header parser as the worked examples. The package
needs Python 3.11 or later and has no Python dependencies. It is installed from the checkout::

    python3 -m pip install -e .

The full-size and reduced flows of the test blocks (``make pktbuf-all``,
``make ci``) also run ``flow/stage.py``, which reads the ORFS variable list
with PyYAML, and the unit tests need pytest. Both come with the extras::

    python3 -m pip install -e '.[flow,test]'

The flow's make targets call ``lulua-scan`` by name, so where the package
is installed in a virtual environment, that environment must be active
when they run. The stages and ``measure`` run OpenROAD, which must be on
the PATH.
``shiftsim`` runs Icarus Verilog (``iverilog`` and ``vvp``). The kit's
Liberty files, cell models and extraction rules are read from the ASAP7
platform of ORFS, so ``FLOW_HOME`` must point to the ``flow`` folder of
ORFS. The worked example also runs the ORFS flow itself and Yosys.

Every path on the command line and in the configuration is relative to the
current folder, and ``$FLOW_HOME`` and other environment variables are
expanded. The stages, checks and flow targets of this guide are therefore
run from the top of the checkout.

Stages in the flow
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Runs on
     - Its result becomes
     - Time at full size
   * - ``place``
     - the database after global placement without IOs
       (``3_1_place_gp_skip_io.odb``), before IO placement
     - ``3_1_place_gp_skip_io.odb`` of the tool's variant
     - 3 minutes
   * - ``cts``
     - the database with the clock tree built and before the stock repair
       after the tree (``4_1_cts_tree.odb``)
     - ``4_1_cts_tool.odb``, on which the stock repair then runs
     - 5 minutes
   * - ``route``
     - the routed and filled final database (``6_final.odb``)
     - the block's final database (``result.odb``)
     - 20 minutes

The times are the budgets of the specification. The flow of this
repository calls the first two stages through two make variables.
``STITCH_COMMAND`` and ``CTS_COMMAND`` hold the command without ``--db``
and ``--out``, which the flow appends. The route stage is not hooked into
the flow, because it needs the finished database. It is run after the flow
by hand or by a make target (``pktbuf-route`` in ``flow/flow.mk``).

Block preparation
~~~~~~~~~~~~~~~~~

The tool stitches scan flops that already exist. Before the place stage,
every flop of the block must be a mux-scan flop, with its SE pin on the
scan-enable port or unconnected, and its SI pin unconnected. The scan
ports must exist and should be placed, because chains are matched to their
ports by distance. On this kit the flops have no scan twin and the stock
``scan_replace`` fails, so the floorplan hook ``flow/hooks/floorplan.tcl``
rebuilds every DFFHQN as the SDFH and every DFFLQN as the SDFL of the same
drive and Vt, connects SE to ``scan_en`` and places the scan ports from the
block's ``pins.tcl`` (``POST_FLOORPLAN_TCL`` in ``flow/asap7.mk``). Flops
with no scan form (DFFHQx4, DFFLQx4) are kept out of synthesis through
``DONT_USE_CELLS``. A scan-out port may still be driven by a tie cell, as
synthesis leaves an unused output, and the place stage then joins it to the
chain.

Each functional clock must reach its flops through a clock mux whose other
input is the scan clock, or the flops must be clocked by the scan clock
port directly. Every scan flop must sit behind such a root, or the place
stage refuses the block.

Place stage
~~~~~~~~~~~

The place stage runs where the stock flow would stitch
(``POST_GLOBAL_PLACE_SKIP_IO_TCL`` in ORFS). In the tool's variant that
hook is left unset, so the stock stitcher never runs, and the stage's
``result.odb`` is copied in as ``3_1_place_gp_skip_io.odb``. The flow then
goes on with the stock steps from IO placement (``do-3_2_place_iop``)
to the end of placement.

Two settings set dont-touch flags around the stitching:

- The tool's own nets (those with the reserved prefix) are held dont-touch
  through global placement, whose ``remove_buffers`` would take out the
  tool's link buffers and break the SCANDEF. ``flow/hooks/protect.tcl``
  sets the flag as ``PRE_GLOBAL_PLACE_TCL`` and
  ``flow/hooks/protect_off.tcl`` clears it again as
  ``POST_GLOBAL_PLACE_TCL``. Holding the cells themselves would stop the
  repair inside global placement (RSZ-3006), so only the nets are held.
- The nets between synchronizer stages are flagged dont-touch only after
  stitching, in the first step that follows it (``PRE_IO_PLACEMENT_TCL``,
  ``flow/hooks/place.tcl``), because the stock stitcher of the baseline
  connects SI pins to them. The place stage accepts the nets flagged or
  not. It connects only a link buffer's input to such a net, and clears a
  flag that the database already holds for that one connection.

The synchronizer flops themselves are flagged only after the last stock
repair, at the end of global routing (``POST_GLOBAL_ROUTE_TCL``,
``flow/hooks/global_route.tcl``). A dont-touch flop stops the clock tree
builder and ``repair_timing`` with ODB-0370, so the flag cannot be set
earlier. The tool takes these instances as dont-touch from the start
through ``rules.dont_touch``.

Chains that cross between clock domains with no functional path between
them create timing paths that only shift uses. The tool's variant reads
constraints for them on top of the block's own (for the packet buffer,
``tests/cases/pktbuf/sdc/pktbuf_scan_crossings.sdc``, named by
``<block>_TOOL_SDC`` in ``flow/flow.mk``). The flow appends the file to
``2_floorplan.sdc`` of the tool's variant, so that placement loads it, and
the post-tree hook reads it again through ``LULUA_EXTRA_SDC``. Without it,
the stock repair times such a link as a single-cycle path between unrelated
clocks and chases it. The route stage takes the same file from the block
configuration, where ``sdc.functional`` lists it after the block's
functional SDC (see Route stage).

CTS stage
~~~~~~~~~

The cts stage runs between the tree and the stock repair after it, so that
the repair's buffers are sized for the final order. ORFS is set up for this
by two settings in ``flow/asap7.mk``:

- ``SKIP_CTS_REPAIR_TIMING`` = 1, so that the tree step does not repair.
- ``POST_CTS_TCL`` = ``flow/hooks/post_cts.tcl``. The hook writes the tree
  database ``4_1_cts_tree.odb`` and, when ``LULUA_CTS_STOP`` is 1, ends the
  step there. Otherwise it reads the flow SDC again with
  ``::clock_tree_built`` set and runs ``repair_timing`` and detailed
  placement.

The flow's ``cts_tool`` macro runs the tree with ``LULUA_CTS_STOP=1``, the
cts stage on ``4_1_cts_tree.odb``, copies its ``result.odb`` to
``4_1_cts_tool.odb``, and runs ``flow/cts_resume.tcl``, which loads that
database and runs the same hook with ``LULUA_CTS_RESUME=1`` for the stock
repair. The flow then continues with ``do-4_cts`` and the stock routing.

The cts stage times shift mode, so the configuration must name the shift
SDC and the hold cells. Its ``--scandef`` is the place stage's
``scan.def``.

Route stage
~~~~~~~~~~~

The route stage takes the routed database with its filler cells
(``6_final.odb``) and the SCANDEF of the cts stage, or of the place stage in
a flow without ``cts``. It extracts the database with OpenRCX, times four
sessions (shift hold at the fast corner, shift setup at the slow corner,
functional setup at the slow corner and functional hold at the fast
corner), puts hold cells on the SI side of every scan link below
``margins.hold_target_ps``, and runs one ECO route whose detailed route
is confined to a window around the rerouted nets. It runs the same steps
with an empty change list on a copy of the input at the same time as the
edited run, and removes the cells behind any functional endpoint that got
worse than that rerun. The two ECO routes each take ``route.threads``
threads, and the two timing runs after them take four single-thread
sessions each, so a stage that makes edits uses about twice
``route.threads`` threads, or eight, whichever is more.

``result.odb`` is routed and filled and is the block's final database. The
flow's own ``6_final.odb``, ``6_final.v`` and ``6_final.gds`` predate the
stage and do not hold its cells.

With ``--setup-reference``, the stage also brings every functional path
group back to the reference's worst slack at the slow corner. The
reference is the ``report.json`` of a ``route --no-edit`` run on the
database that the bars compare with, which for the test blocks is the
baseline's ``6_final.odb``. Global placement runs again on the stitched
netlist, so paths above the flow's repair margin come out a few
picoseconds apart in the two layouts, and the bars count that against the
tool. The stage swaps combinational cells on a short group's worst path to
the next faster flavor of ``route.vt_order`` until the group is 2 ps above
the reference, and undoes any swap that makes a hold path fail. The flavors
share a footprint, so nothing is placed or routed again. The flow's
``make pktbuf-route`` waits for ``make pktbuf-noedit-baseline`` and passes
its report::

    lulua-scan route --config tests/cases/pktbuf/scan.toml \
      --db build/pktbuf/results/asap7/pktbuf/tool/6_final.odb \
      --scandef build/pktbuf/results/asap7/pktbuf/tool/cts_stage/scan.def \
      --setup-reference build/pktbuf/results/asap7/pktbuf/baseline/noedit_stage/report.json \
      --out build/pktbuf/results/asap7/pktbuf/tool/route_stage

The report's "Functional setup recovery" table gives each group's
reference, before and after figures and the swaps by flavor. A group
marked stuck has a worst path on which no cell may change (only flops,
dont-touch or clock cells, or cells already of the fastest flavor), and
stays below the reference.

After the setup recovery, the same option turns on the functional hold
recovery. Each functional endpoint that fails hold at the fast corner gets
one swap to the next slower flavor, on its launching register where that
may change and otherwise on the first cell after it that may. Swaps that
take a path group below its floor, fail a slow-corner endpoint or fail
another hold check are undone. The report's "Functional hold recovery"
lines give the failing endpoints before and after and each swap with its
endpoint's slack. A miss between two dont-touch synchronizer stages has no
cell that may change and is left as it is.

The functional sessions read the files of ``sdc.functional`` in the order
given, and the shift sessions those of ``sdc.shift``. Constraints that the
flow reads on top of the block's own must be listed there too, or the
stage's functional timing will differ from sign-off's. The packet buffer's
configuration lists its functional SDC and then its scan-only crossings
file, as its sign-off configuration for the tool's databases does. Without
the second file, the chain that crosses from ``clk_eg`` into ``clk_in``
through a lockup latch is timed as a single-cycle functional path, and the
SI pin behind the latch shows as the worst functional setup endpoint of
the report.

Netlist drop
~~~~~~~~~~~~

A netlist drop is a new revision of the block's netlist, stitched again at
the same point of the flow. The place stage keeps the earlier order where
it still holds, so pattern generation and the earlier closure of the
chains carry over. It needs two files of the earlier run:

- the earlier SCANDEF (``--scandef``), normally the route stage's, which
  holds the final order;
- the earlier netlist at the stitching point (``--earlier-netlist``), the
  Verilog written from the database that the earlier place stage read,
  before any scan connection was made.

Without ``--earlier-netlist`` the new netlist stands for the earlier one,
which only serves a place stage run again on the same netlist: every
element of the SCANDEF must then be a scan element of it. The earlier
netlist without ``--scandef`` is bad input.

Flops are matched by name first and then by their functional connections
to flops, macros and ports already matched, so that a renamed unit or
register bank is found again. Links between matched flops of one clock
group are kept as ORDERED pieces unless they would cost wire against a
fresh order of the drop (``place.keep_link_multiple`` and
``place.keep_wire_fraction``). A piece is also cut where chain balance
needs it, and no link between clock groups or into or out of a
synchronizer is kept. Chains are matched to scan port pairs so that each
keeps, as far as it can, the ports of the earlier chain whose elements it
holds. The report's ``drop`` section lists what was matched and how,
new flops, earlier flops that match nothing, and every earlier link that
was not kept with its reason. Every setting that names instances must be
renamed with the drop. A configuration pattern that matches nothing stops
every stage, and a flop matched to an earlier synchronizer stage that the
configuration no longer marks stops the place stage. The cts stage
reorders only the flops outside the kept pieces.

The reduced drop of the packet buffer shows the steps, after the worked
example below has run the reduced start and the tool's flow. The drop has
its own ORFS configuration and block configuration
(``tests/cases/pktbuf_drop/``), with the renamed patterns::

    make pktbuf_drop_reduced-start REDUCED_CORES=4
    R=build/pktbuf_reduced/results/asap7/pktbuf_reduced
    D=build/pktbuf_drop_reduced/results/asap7/pktbuf_drop_reduced
    echo "read_db $R/start/3_1_place_gp_skip_io.odb; write_verilog build/start.v" > build/start.tcl
    openroad -no_init -no_splash -exit build/start.tcl
    lulua-scan place --config tests/cases/pktbuf_drop/scan.toml \
      --db $D/start/3_1_place_gp_skip_io.odb \
      --scandef $R/tool/cts_stage/scan.def --earlier-netlist build/start.v --out build/drop
    lulua-scan check --config tests/cases/pktbuf_drop/scan.toml \
      --netlist build/drop/result.v --scandef build/drop/scan.def

The place stage's ``report.txt`` then holds a ``Netlist drop`` part. On
the reduced drop, with the earlier order of a reduced tool flow, it began
as follows (the reduced drop of the rehearsal at 5bc46a0 in the CI run
record)::

    Netlist drop
      elements matched by name 1035, by connection 365 (rounds: 341, 22, 2)
      macros matched by name 2, by connection 0
      new elements 117

The earlier order of a place stage run alone on the reduced start, without
the tool's flow, gives the same four lines::

    lulua-scan place --config tests/cases/pktbuf/scan.toml \
      --db $R/start/3_1_place_gp_skip_io.odb --out build/pktbuf_place

with ``--scandef build/pktbuf_place/scan.def`` in the drop's place stage.

From there the drop goes through the same flow as any block: the cts
stage with the place stage's SCANDEF, the stock steps and the route
stage. ``make pktbuf-drop-all`` does all of it at full size, with the
drop's own baseline and reference, and takes the earlier files from the
build folder of ``make pktbuf-all``.

Stage inputs and outputs
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Input
     - ``place``
     - ``cts``
     - ``route``
   * - ``--config``
     - required
     - required
     - required
   * - ``--db``
     - placed database
     - tree database
     - routed, filled database
   * - ``--scandef``
     - optional, an earlier order to keep (see Netlist drop)
     - required, from ``place``
     - required, from ``cts``, except with ``--no-edit``
   * - ``--netlist``
     - optional
     - optional
     - optional
   * - ``--earlier-netlist``
     - optional, with ``--scandef``
     -
     -
   * - Liberty of ``slow`` and ``fast``
     - read
     - read
     - read
   * - shift SDC
     -
     - read
     - read
   * - functional SDC, extraction rules
     -
     -
     - read

``--netlist`` is needed only as a cross-check, because every stage writes
the netlist from the database itself. A netlist that differs from the
database in instances, masters or connections stops the stage. Each stage
writes these files into ``--out``, which it creates if needed. Files that
an earlier run left there and that the stage does not write again stay
beside the new ones, so the flow removes the folder before each stage:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``design.json``
     - the design facts read from the input database
   * - ``scan.def``
     - SCANDEF of every chain in stitched order
   * - ``changes.tcl``
     - the change list, plain OpenROAD and odb commands
   * - ``result.odb``, ``result.v``
     - the database and netlist made by replaying ``changes.tcl`` on the
       input database in a fresh OpenROAD session
   * - ``report.txt``, ``report.json``
     - chains, balance, latches, links with their state and reason,
       excluded cells, changes and run time

The stages also leave the logs of their OpenROAD sessions beside these
files. The cts stage adds its shift timing (``timing_slow.*``,
``timing_fast.*``). The route stage adds ``parasitics/``, the timing
before the edits (``timing_before/``), and one folder for each ECO run and
its timing (``eco_no_edit/``, ``eco_round1/``, ``timing_no_edit/``,
``timing_round1/``, and the same for a second round), and ``replay/``,
where the change list is replayed on the input to write ``result.v``.

Worked example
--------------

The reduced packet buffer (about 6,400 cells, two SRAMs, the three clocks
``clk_in``, ``clk_core`` and ``clk_eg``, rising and falling edges and
scanned synchronizers) runs through the start and the tool's flow in about
36 minutes on 4 cores of a shared machine, and through the route stage in
about 12 more. Its ORFS configuration is
``tests/cases/pktbuf/flow/config_reduced.mk`` and its tool configuration
``tests/cases/pktbuf/scan.toml``. Every command
below is run from the top of the checkout, with ``FLOW_HOME`` set. The
flow's make targets must not be given ``-j``, because the ORFS steps that
they run must run in order.

The start is the stock flow up to global placement without IOs. It is
shared by the tool's flow and the baseline::

    make pktbuf_reduced-start REDUCED_CORES=4

The tool's flow runs the place stage on the start, the stock placement, the
tree, the cts stage, the stock repair, routing and finishing::

    R=build/pktbuf_reduced/results/asap7/pktbuf_reduced
    make pktbuf_reduced-tool REDUCED_CORES=4 \
      STITCH_COMMAND="lulua-scan place --config tests/cases/pktbuf/scan.toml" \
      CTS_COMMAND="lulua-scan cts --config tests/cases/pktbuf/scan.toml --scandef $R/tool/place_stage/scan.def"

The place and cts stages write into ``$R/tool/place_stage`` and
``$R/tool/cts_stage``, and the flow ends with ``$R/tool/6_final.odb``. On
4 cores of a shared machine, the start took 4 minutes and the tool's flow
32 minutes, 24 of them in routing, with 5 s in the place stage and 29 s in
the cts stage. A stage of the flow is redone only when the content of its
inputs changes (``flow/stage.py``), so the same command run again after a
change in the tool's cts stage keeps the placement.

The route stage then runs on the final database::

    lulua-scan route --config tests/cases/pktbuf/scan.toml \
      --db $R/tool/6_final.odb --scandef $R/tool/cts_stage/scan.def --out build/route

The configuration gives each ECO detailed route 8 threads, and the edited
run and its no-edit rerun are routed at once. On a shared machine a copy
with fewer can be given to ``--config`` of the route stage and its no-edit
runs in place of the committed file. The copy may be kept
anywhere, because the paths in it are taken from the current folder and
not from the file::

    sed 's/^threads = 8$/threads = 4/' tests/cases/pktbuf/scan.toml > build/scan_4threads.toml

On this block the stage adds two hold cells (``HB1xp67_ASAP7_75t_R``),
before the port buffers of ``scan_out[0]`` and ``scan_out[6]``, and closes
both links that were below the 5 ps target (worst -5.5 ps before and
+6.9 ps after the stage). It took 12 minutes with 4 router threads on a
shared machine, 11 of them in the detailed route, when that route still
covered the whole die; with the confined route the same two cells took
about 9 minutes at a target of 8 ps (``runs/pktbuf-route-time.md``). The
links that
the stage would fix are listed beforehand by a no-edit run with the cts
stage's SCANDEF, which takes about a minute::

    lulua-scan route --no-edit --config tests/cases/pktbuf/scan.toml \
      --db $R/tool/6_final.odb --scandef $R/tool/cts_stage/scan.def --out build/noedit_tool

The checks of the result are given in Judging a run. The stock flow from
the same start, with the stock stitcher and every stock repair step, is the
baseline::

    make pktbuf_reduced-baseline REDUCED_CORES=4

It took 33 minutes after the start in an earlier run of this example.

``make ci`` runs the same sequence, with the unit tests and planted bugs,
and ``make pktbuf-all`` runs the full-size block with its sign-off reports.

Block configuration
-------------------

The configuration is a TOML file. An unknown key, a missing required key or
a value of the wrong type is bad input. Keys that only a later stage uses
may be left out until that stage runs, which then names the missing key.

.. list-table::
   :header-rows: 1

   * - Key
     - Type
     - Default
     - Meaning
   * - ``design.top``
     - string
     - required
     - top module name
   * - ``design.scan_in``
     - list of strings
     - required
     - scan-in ports, one chain each. Chain ``i`` is named ``chain<i>``
       after its position in this list.
   * - ``design.scan_out``
     - list of strings
     - required
     - scan-out ports, as many as scan-in ports
   * - ``design.scan_enable``
     - string
     - required
     - scan-enable port
   * - ``design.test_mode``
     - string
     - required
     - test-mode port, held at 1 in shift
   * - ``design.scan_clock``
     - string
     - required
     - scan clock port
   * - ``liberty.<corner>``
     - list of strings
     - ``slow`` and ``fast`` required
     - Liberty files of one corner, glob patterns allowed, every macro
       included. Cells are classified from ``slow``.
   * - ``sdc.functional``
     - string or list of strings
     - none, required at ``route``
     - SDC files of the functional mode, read in the order given
   * - ``sdc.shift``
     - string or list of strings
     - none, required at ``cts`` and ``route``
     - SDC files of the shift mode, read in the order given, with the scan
       clock through every clock mux
   * - ``rules.dont_touch``
     - list of strings
     - empty
     - instance patterns held dont-touch besides those flagged in the
       database
   * - ``rules.synchronizer``
     - list of strings
     - empty
     - instance patterns of synchronizer stages
   * - ``[[rules.exclude]]``
     - ``pattern`` and ``reason``, strings
     - none
     - sequential instances left out of every chain, with the reason
       printed in the report
   * - ``cells.lockup_high``
     - string
     - required
     - latch master transparent while its clock pin is high
   * - ``cells.lockup_low``
     - string
     - required
     - latch master transparent while its clock pin is low
   * - ``cells.link_buffer``
     - string
     - required
     - buffer master put on every link that meets a dont-touch net or
       instance, and by ``cts`` on every long link from a functional net
   * - ``cells.hold``
     - list of strings
     - empty, required at ``cts`` and ``route``
     - hold-cell candidates (delay cells and small buffers in every
       flavor). The tool applies no dont-use list, so these may be cells
       that the flow bars from its own repair steps. They count in the
       added cell area like every cell that the tool adds.
   * - ``cells.prefix``
     - string
     - ``lulua_``
     - reserved prefix of every instance and net that the tool adds
   * - ``cells.flavor``
     - table of strings
     - empty
     - Vt flavor by master-name suffix
   * - ``place.detour_weight``
     - float
     - 1.0
     - weight of the macro detour in the link cost, at least 0
   * - ``place.neighbours``
     - integer
     - 10
     - candidate-list size of the local search, at least 1
   * - ``place.seed``
     - integer
     - 1
     - seed of every random choice
   * - ``place.keep_link_multiple``
     - float
     - 3.0
     - on a netlist drop, an earlier link longer than this multiple of the
       fresh order's median link in its group is cut, above 0
   * - ``place.keep_wire_fraction``
     - float
     - 0.05
     - on a netlist drop, the wire that a kept piece may add over the fresh
       order's over the same elements, as a fraction, at least 0
   * - ``cts.isolate_link_um``
     - float
     - 20.0
     - length above which ``cts`` puts an isolation buffer on a link whose
       source net also feeds functional logic, at least 0
   * - ``margins.shift_hold_uncertainty_ps``
     - float
     - none, required at ``cts`` and ``route``
     - hold uncertainty of the scan clock, from 0 to 10. It must equal the
       shift SDC's, which the tool does not read from the file.
   * - ``margins.hold_target_ps``
     - float
     - none, required at ``route``
     - hold slack that a scan link must reach at ``route``
   * - ``margins.setup_margin_ps``
     - float
     - none, required at ``route``
     - slow-corner setup slack that a hold cell must leave on its link and
       on every other load of the driving net
   * - ``margins.estimation_error_ps``
     - float
     - none, required at ``cts``
     - hold estimation error before routing. ``cts`` fixes only links
       predicted below minus this figure.
   * - ``margins.added_area_fraction``
     - float
     - 0.02
     - cap on the added cell area, as a fraction of the input's
       standard-cell area, above 0 and at most 1
   * - ``shiftsim.models``
     - list of strings
     - empty
     - simulation models of the macros
   * - ``route.rcx_rules``
     - string
     - none, required at ``route``
     - OpenRCX rules file
   * - ``route.signal_layers``, ``route.clock_layers``
     - string
     - none, required at ``route``
     - layer ranges of the ECO route, such as ``"M2-M7"``
   * - ``route.layer_adjustment``
     - float
     - 0
     - global-route capacity adjustment on every routing layer, at least 0
       and below 1
   * - ``route.filler``
     - list of strings
     - none, required at ``route``
     - filler and decap masters (glob patterns allowed), removed before the
       ECO route and placed again after it
   * - ``route.threads``
     - integer
     - 4
     - threads of each ECO detailed route. The edited run and the no-edit
       rerun are routed side by side, so a stage that makes edits routes
       with twice this figure.
   * - ``route.vt_order``
     - list of strings
     - none, required by ``--setup-reference``
     - master-name suffixes of the threshold-voltage flavors from the
       slowest to the fastest (``["_R", "_L", "_SL"]`` on ASAP7)

Instance patterns take ``*`` and ``?`` only, and match the whole name as
the database stores it. In a database that ORFS builds from Yosys,
hierarchy separators are dots, bus brackets are escaped with a backslash,
and a flop's name ends in the cell type that Yosys gave it
(``u_in_fifo.u_sync_read.q\[0\]$_DFF_P_``). A pattern therefore ends in
``*``, and a bus bit is written with its backslashes, most simply in a
TOML literal string (``'*u_sync_read.q\[0\]*'``). Liberty and filler
patterns are file and master globs.

The ECO settings under ``route`` must match the flow's own, so that the ECO
route uses the same layers and capacity as the routing it continues. For
the packet buffer, ``M2-M7`` and ``M4-M7`` are the platform's signal and
clock routing layers, and ``0.25`` is the layer adjustment that the
platform's ``fastroute.tcl`` sets.

Example
~~~~~~~

``tests/cases/pktbuf/scan.toml`` configures the packet buffer at both sizes:

.. code-block:: toml

    [design]
    top = "pktbuf"
    scan_in = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]"]
    scan_out = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
    scan_enable = "scan_en"
    test_mode = "test_mode"
    scan_clock = "scan_clk"

    [liberty]
    slow = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*", "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"]
    fast = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_FF_nldm_2*.lib*", "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"]

    [sdc]
    functional = ["tests/cases/pktbuf/sdc/pktbuf_func.sdc", "tests/cases/pktbuf/sdc/pktbuf_scan_crossings.sdc"]
    shift = "tests/cases/pktbuf/sdc/pktbuf_shift.sdc"

    [rules]
    synchronizer = ["*u_sync*.stage*", "*u_sync*.q*"]
    dont_touch = ["*u_sync*.stage*", "*u_sync*.q*"]

    [cells]
    lockup_high = "DHLx1_ASAP7_75t_R"
    lockup_low = "DLLx1_ASAP7_75t_R"
    link_buffer = "BUFx2_ASAP7_75t_R"
    hold = ["HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R", "...", "BUFx2_ASAP7_75t_SL"]
    flavor = { "_R" = "RVT", "_L" = "LVT", "_SL" = "SLVT" }

    [margins]
    shift_hold_uncertainty_ps = 10
    estimation_error_ps = 8
    hold_target_ps = 5
    setup_margin_ps = 55
    added_area_fraction = 0.02

    [shiftsim]
    models = ["tests/cases/pktbuf/model/fakeram7_256x32.sv"]

    [route]
    rcx_rules = "$FLOW_HOME/platforms/asap7/rcx_patterns.rules"
    signal_layers = "M2-M7"
    clock_layers = "M4-M7"
    layer_adjustment = 0.25
    filler = ["FILLER*_ASAP7_75t_*", "DECAP*_ASAP7_75t_*"]
    threads = 8

The hold list names the HB1 to HB4 delay cells and BUFx2 in all three
flavors. The HB cells match the flow's dont-use pattern ``*xp*_ASAP7*``, so
the stock repair steps never use them. The synchronizer patterns are also
dont-touch patterns, because the flow flags those flops only after
routing, and the tool must treat them as dont-touch from the place stage
on. The setup margin is 5% of the shortest functional period (``clk_in``,
1,090 ps). The margins are derived
in the specification's Margins and sizes section. The functional mode
reads two files, the block's functional SDC and then the constraints of the
crossings that only the chains make.

The block has no
asynchronous-reset flops, so it has no ``rules.exclude``. A block with some
would list them as:

.. code-block:: toml

    [[rules.exclude]]
    pattern = "u_debug.trace_q*"
    reason = "asynchronous clear, no scan form in the kit"

A new block
-----------

The tool is taken to another block through four things: the scan structure
of its netlist, its constraints, an ORFS configuration that builds its
start, and its own block configuration. The header parser, described in
*Header parser*, is the example here, in its reduced configuration: about 11,000
cells and 2,871 scan flops, the clocks ``clk_core`` and ``clk_line`` with
rising edges only, 20 two-stage synchronizers and no macros. The block
configuration below is written from the parser's netlist and constraints,
not from the packet buffer's file.

What the block provides
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - In the parser
     - Read by
   * - one scan-in and one scan-out port for each chain, placed on the die
       edge before stitching
     - ``scan_in[3:0]`` and ``scan_out[3:0]``, placed by
       ``tests/cases/parser/flow/pins.tcl``
     - ``place``, which matches chains to port pairs by distance
   * - scan-enable, test-mode and scan clock ports
     - ``scan_en``, ``test_mode``, ``scan_clk``
     - every stage
   * - a clock mux on every functional clock, selecting the scan clock
       while test mode is set
     - ``u_clock_mux_core.u_mux`` and ``u_clock_mux_line.u_mux``, each an
       ``AO22x1`` with an ``INVx1`` on its select
     - every stage, which traces each flop's clock pin back to its mux
   * - a mux-scan flop for every register
     - the SDFH swap of the floorplan hook (see Block preparation)
     - ``place``
   * - synchronizer flops, dont-touch
     - 40 flops under the ``sync2`` instances, all named ``*u_sync*``
     - ``rules.synchronizer`` and ``rules.dont_touch``, and the flow's
       ``SYNC_INSTANCES``
   * - functional SDC, with ``test_mode`` and ``scan_en`` at 0
     - ``parser_func.sdc``
     - ``route`` and sign-off
   * - shift SDC, with ``test_mode`` and ``scan_en`` at 1 and the scan
       clock through every mux
     - ``parser_shift.sdc``, hold uncertainty 10 ps
     - ``cts``, ``route`` and sign-off
   * - flow SDC, the functional constraints with ``scan_en`` left free
     - ``parser_flow.sdc``, which after the tree also leaves ``test_mode``
       free and times ``scan_clk`` beside the functional clocks
     - ORFS (``SDC_FILE``)

The tool never reads the flow SDC. It is the file that the stock repair
times, and leaving ``scan_en`` free makes that repair close shift hold
inside each clock tree, in the baseline and in the tool's flow alike.

A chain that crosses between two clocks makes a path that only shift
uses. The parser's functional SDC already bounds both directions between
``clk_core`` and ``clk_line``, so the chain that crosses there needs
nothing more. A block whose functional SDC leaves such a pair of clocks
unconstrained needs a file of scan-only crossing constraints, as the
packet buffer has (see Place stage), listed in ``sdc.functional`` after
the functional SDC.

The start
~~~~~~~~~

The block's ORFS configuration sets the usual die, core, sources and
placement density, includes ``flow/asap7.mk`` near its end, and sets these
for the hooks and the baseline:

.. list-table::
   :header-rows: 1

   * - Setting
     - Parser
     - Purpose
   * - ``DESIGN_NICKNAME``
     - ``parser_reduced``
     - name of the results folder, the same as in the block's flow targets
   * - ``SDC_FILE``
     - ``parser_flow.sdc``
     - the flow SDC
   * - ``SCAN_PINS_TCL``
     - ``tests/cases/parser/flow/pins.tcl``
     - places the scan ports, sourced by the floorplan hook
   * - ``SYNC_INSTANCES``
     - ``*u_sync*.stage* *u_sync*.q*``
     - synchronizer flops, whose nets between stages the hooks flag
       dont-touch after stitching, and the flops after global routing
   * - ``SCAN_CHAINS``
     - 4, set after the include
     - scan port pairs of the baseline's stock stitcher (8 in the shared
       settings)

The flow targets of a block come from one ``flow_block`` call in
``flow/flow.mk``, which names the ORFS configuration, the build folder,
the cores, the nickname, and the sources, SDC files and floorplan files
that decide when a stage is redone. The parser's reduced block is made by::

    $(eval $(call flow_block,parser_reduced,$(PARSER_DIR)/flow/config_reduced.mk,build/parser_reduced,$(REDUCED_CORES),\
      parser_reduced,$(PARSER_RTL) $(PARSER_DIR)/params_reduced.txt,$(PARSER_SDC),$(PARSER_DIR)/flow/pins.tcl,))

and its start is built with::

    make parser_reduced-start REDUCED_CORES=4

The names that the patterns must match are read from the start. For
example, the synchronizer flops are listed by::

    cat > build/names.tcl <<'END'
    read_db build/parser_reduced/results/asap7/parser_reduced/start/3_1_place_gp_skip_io.odb
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match *u_sync* [$inst getName]]} { puts [$inst getName] }
    }
    END
    openroad -no_init -no_splash -exit build/names.tcl

On the reduced parser it lists 36 names such as
``u_reset_core.u_sync.stage$_DFF_P_`` and
``u_desc_fifo.u_sync_read.q\[2\]$_DFF_P_``. The flow's hooks match
``SYNC_INSTANCES`` with Tcl's ``string match``, in which brackets form a
character set, while the tool treats them as plain characters. Patterns
written with ``*`` and ``?`` alone match the same instances in both.

The configuration
~~~~~~~~~~~~~~~~~

.. code-block:: toml

    [design]
    top = "parser"
    scan_in = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]"]
    scan_out = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
    scan_enable = "scan_en"
    test_mode = "test_mode"
    scan_clock = "scan_clk"

    [liberty]
    slow = [
      "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz",
      "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
      "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz",
      "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
      "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib.gz",
    ]
    fast = [
      "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib.gz",
      "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz",
      "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib.gz",
      "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib",
      "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib.gz",
    ]

    [sdc]
    functional = "tests/cases/parser/sdc/parser_func.sdc"
    shift = "tests/cases/parser/sdc/parser_shift.sdc"

    [rules]
    synchronizer = ["*u_sync*.stage*", "*u_sync*.q*"]
    dont_touch = ["*u_sync*.stage*", "*u_sync*.q*"]

    [cells]
    lockup_high = "DHLx1_ASAP7_75t_R"
    lockup_low = "DLLx1_ASAP7_75t_R"
    link_buffer = "BUFx2_ASAP7_75t_R"
    hold = [
      "HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R", "HB3xp67_ASAP7_75t_R", "HB4xp67_ASAP7_75t_R",
      "HB1xp67_ASAP7_75t_L", "HB2xp67_ASAP7_75t_L", "HB3xp67_ASAP7_75t_L", "HB4xp67_ASAP7_75t_L",
      "HB1xp67_ASAP7_75t_SL", "HB2xp67_ASAP7_75t_SL", "HB3xp67_ASAP7_75t_SL", "HB4xp67_ASAP7_75t_SL",
      "BUFx2_ASAP7_75t_R", "BUFx2_ASAP7_75t_L", "BUFx2_ASAP7_75t_SL",
    ]
    flavor = { "_R" = "RVT", "_L" = "LVT", "_SL" = "SLVT" }

    [margins]
    shift_hold_uncertainty_ps = 10
    estimation_error_ps = 8
    hold_target_ps = 5
    setup_margin_ps = 37.5

    [route]
    rcx_rules = "$FLOW_HOME/platforms/asap7/rcx_patterns.rules"
    signal_layers = "M2-M7"
    clock_layers = "M4-M7"
    layer_adjustment = 0.25
    filler = ["FILLER*_ASAP7_75t_*", "DECAP*_ASAP7_75t_*"]
    threads = 2

The choices behind each section are these:

- ``design``: every scan port is named bit by bit, as the database holds
  it. A bus name alone (``scan_in``) is refused as a missing port. The two
  lists pair each scan-in port with the scan-out port at the same
  position, and the place stage gives each pair the chain whose flops lie
  nearest to it. The parser places the two ports of a pair 2 um apart.
- ``liberty``: each corner lists the five cell families of the platform
  in the three flavors, the same files that ORFS reads for the block. A
  block with macros adds their Liberty files to both corners.
- ``sdc``: the functional mode needs only the block's functional file,
  because that file bounds the crossings between the two clocks.
- ``rules``: the synchronizer patterns are those of ``SYNC_INSTANCES``,
  so that the tool and the flow mark the same flops. They are repeated as
  dont-touch patterns because the flow flags the flops only after global
  routing. Every flop of the parser has a scan form, so it has no
  ``rules.exclude``.
- ``cells``: both latch masters are required. On the parser only the
  DLLx1 is used, for the chain that crosses from ``clk_core`` to
  ``clk_line``, both rising. The hold list holds the HB1 to HB4 delay
  cells and BUFx2 in all three flavors.
- ``margins``: the hold uncertainty must equal the shift SDC's, which the
  tool does not read from the file. The estimation error and the hold
  target are those that the specification derives for this kit (Margins
  and sizes). The setup margin is 5% of the shortest functional period,
  ``clk_line`` at 750 ps.
- ``route``: the parser's flow keeps the platform's routing layers and
  layer adjustment, so the ECO route takes the same. Two threads for each
  of the two ECO routes keep the stage within four threads on a shared
  machine.

The parser has no macros, so it has no ``shiftsim`` section, and the
``place`` defaults serve. The file may be kept anywhere, since its paths
are taken from the current folder. The commands below keep it as
``build/parser.toml``.

Running the stages
~~~~~~~~~~~~~~~~~~

The place stage can be tried on the start alone, in a few seconds, before
any flow run. A stage prints nothing when it succeeds, and its report is
``report.txt`` in its output folder::

    C=build/parser.toml
    R=build/parser_reduced/results/asap7/parser_reduced
    lulua-scan place --config $C --db $R/start/3_1_place_gp_skip_io.odb --out build/parser_place
    lulua-scan check --config $C --netlist build/parser_place/result.v --scandef build/parser_place/scan.def
    echo "read_db $R/start/3_1_place_gp_skip_io.odb; write_verilog build/parser_start.v" > build/parser_start.tcl
    openroad -no_init -no_splash -exit build/parser_start.tcl
    lulua-scan check --structure --config $C --netlist build/parser_place/result.v --base build/parser_start.v

The tool's flow then runs both stages at their points of the flow::

    make parser_reduced-tool REDUCED_CORES=4 TOOL_CONFIG=$C \
      STITCH_COMMAND="lulua-scan place --config $C" \
      CTS_COMMAND="lulua-scan cts --config $C --scandef $R/tool/place_stage/scan.def"

``TOOL_CONFIG`` puts the configuration among the files whose content
decides whether a stage of the flow is redone. The parser's targets
otherwise watch the committed ``tests/cases/parser/scan.toml``, and a
change to one's own file would redo nothing. The route stage and the
checks follow as in the worked example::

    lulua-scan route --config $C --db $R/tool/6_final.odb \
      --scandef $R/tool/cts_stage/scan.def --out build/parser_route

Judging the result
~~~~~~~~~~~~~~~~~~

A run is judged first on its own reports, and then with the checks of
Judging a run. The place stage's report must show every chain within a bit
of the mean, one lockup latch at each change of clock group, and a link
buffer on the entry and inside links of every synchronizer (``via
lulua_sync<n>_entry`` and ``via lulua_sync<n>_link<k>`` in the list of
links). The cts
stage's ``Shift hold`` table shows the predicted failing links before and
after the reorder and after its hold cells. The route stage's report
shows the links left below the target, each with its reason, and the
functional endpoints that its cells made worse.

The reduced parser gave these results with the configuration above, on 4
cores of a shared machine, at commit 3a08eb4, whose RTL had six flops
fewer (the FIFOs had no busy bit). The start took 2 minutes, the tool's flow 24
(18.5 of them in global and detailed routing) and the baseline 22. The
baseline's figures are ``measure`` on its final database and the route
stage's timing of ``route --no-edit`` on it, its reference.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tool's flow
     - Baseline
   * - ``place``
     - 3 s, 4 chains of 716 or 717 bits, one DLLx1 latch, 36 link buffers
     - stock stitcher
   * - ``cts``, links predicted below 0
     - 5 before the reorder (worst -1.7 ps), 0 after it, no hold cells,
       14.7 s
     -
   * - ``route``, links below the 5 ps target
     - 0 (worst +7.2 ps), no change, 37 s
     -
   * - detailed route violations
     - 0
     - 0
   * - ``check``
     - PASS, 4 chains, 2,865 bits, 1 latch
     - not run
   * - ``check --structure``
     - PASS, 37 added instances, the place stage against the start and
       the route stage against ``6_final.v``
     -
   * - ``measure``, chain lengths
     - 716 to 717 bits (0.10% from the mean)
     - 460 to 802 bits (35.8%)
   * - ``measure``, group changes without a latch
     - 0 of 1
     - 0 of 0
   * - ``measure``, added cells
     - 37, 2.84 um2
     - none
   * - ``measure``, scan-connection wirelength
     - 2,695.7 um (15.5% below the baseline's)
     - 3,189.9 um
   * - ``shiftsim``
     - PASS, 14 loads, 10,755 clocks, 5 minutes
     - not run
   * - functional setup WNS at the slow corner
     - +71.4 ps
     - +73.1 ps
   * - functional hold WNS at the fast corner
     - +7.2 ps
     - +4.4 ps

The functional bars are judged endpoint by endpoint in sign-off, which was
not run on the reduced parser, so the 1.7 ps between the two setup figures
is not a verdict. The reduced flow skips the stock metrics reports
(``SKIP_REPORT_METRICS``), so its timing comes from the route stage's
sessions only.

Reading the report
------------------

``report.txt`` gives the inputs with their SHA-256, the chains with their
bits, latches, wirelength and clock groups in order, the balance, the lockup
latches, the excluded cells, the change counts with the added cell area,
and every link with its state. ``report.json`` holds the same facts under
the keys listed in the specification's Report section. The cts stage adds a
``hold`` section and an ``isolation`` section, and the route stage a
``route`` section.

The ``isolation`` section lists every link longer than
``cts.isolate_link_um`` whose source net also feeds functional logic. Each
took an isolation buffer (``<prefix><chain>_iso<k>``) beside its source, so
that the stock post-tree hold repair times the functional paths of that net
without the link's wire. A link that could not take one is listed under
``left`` with its reason.

A link runs from one scan output (or the scan-in port) to the next scan
sink: an SI pin, a latch's data pin or the scan-out port. Its state is
``ok`` when it needs no cell, ``fixed`` when the stage's cells bring it to
the target, and ``failing`` otherwise, always with a reason.

Unfixed links
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reason
     - Cause
     - What the block owner does
   * - ``within the estimation error, left to route``
     - ``cts`` only. The predicted deficit is smaller than
       ``margins.estimation_error_ps``.
     - Nothing. The route stage times the link after extraction.
   * - ``no candidate meets the margins``
     - No string of ``cells.hold`` covers the deficit while keeping the
       link's slow-corner shift setup and the driving net's other loads
       above their margins, or the cells chosen fell short after the ECO
       route.
     - Read the link's slacks in the report. Where a longer delay cell
       exists in the kit, add it to ``cells.hold`` and run the stage again.
       Otherwise the link is one of the listed cases of the shift-hold bar,
       with its slacks as the reason.
   * - ``no legal site within reach``
     - No free stretch of row within 10 um of the sink (or of its link
       buffer) keeps 0.5 um from near-critical functional cells and from
       dont-touch instances.
     - Give the area around the sink room (placement density or padding in
       the flow) and rerun from placement, or list the link.
   * - ``added-area cap reached``
     - The prefixed cells of all stages reached
       ``margins.added_area_fraction`` of the standard-cell area.
     - Look for the cause of so many failing links in the stage's timing,
       such as skew between clock trees. The cap follows the 2% bar and is
       not raised.
   * - ``functional regression removed``
     - The link's cells made a functional endpoint worse than the no-edit
       rerun, and were taken out.
     - Read ``route.endpoints_worse`` for the endpoint. The link is listed
       unless the functional path can be given room.
   * - ``made failing by the reroute``
     - The link had no cells and met the target before the ECO route, and
       the reroute of its neighbours left it below 0 after the last round.
     - List the link. Sign-off judges it on the final database.
   * - ``sink is dont-touch``
     - The sink is a dont-touch instance with no link buffer in front of
       it, as in a database stitched by another tool.
     - Stitch with the place stage, which puts a link buffer on every such
       link, or fix the link in the stitching.
   * - ``driving net is dont-touch``
     - The link's driving net is dont-touch and carries no link buffer, as
       above.
     - As for ``sink is dont-touch``.
   * - ``port net cannot be split``
     - The link ends at a scan-out port with no port buffer, on a net that
       bears the port's name and also feeds other loads, or is driven from
       a dont-touch instance or from another port. Moving the port off
       that net would give its name to two nets in OpenROAD's Verilog, and
       moving the other loads with the driver would fail
       ``check --structure``, which compares nets by name.
     - Put a port buffer on the scan-out port, as the packet buffer does,
       and rerun from stitching; or list the link.
   * - ``no-edit rerun``
     - ``route --no-edit`` only. Every link below the target.
     - Nothing. The run is a reference, not a fix.

Excluded sequential cells
~~~~~~~~~~~~~~~~~~~~~~~~~

Every sequential instance that ``rules.exclude`` covers is left out of every
chain and listed under Excluded sequential instances, with its master and
the configured reason. Pattern generation must treat these cells as
non-scan. A sequential instance with no scan form (a plain flop, or a flop
with an asynchronous set or clear) that no rule covers stops the stage.
Latches, clock gates and macros are never scan elements and are not listed.

SCANDEF for pattern generation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SCANDEF that goes to pattern generation is the last stage's
``scan.def``, that of ``route`` (or of ``cts`` in a flow without ``route``).
It follows the SCANDEF syntax of DEF 5.8 and must be read with the netlist
of the same stage's ``result.v``. Each chain of the block is written as
consecutive SCANDEF chains, named ``chain<i>_<k>`` and split at every
lockup latch and at both ends of every synchronizer segment:

.. list-table::
   :header-rows: 1

   * - Item
     - Meaning
   * - ``+ PARTITION``
     - the clock group of the piece, such as ``clk_eg_fall``
   * - ``+ START``, ``+ STOP``
     - ``PIN`` and the scan-in port for piece 0, ``PIN`` and the scan-out
       port for the last piece, otherwise the instance and pin where two
       pieces join (a latch's data and output pins, an entry link buffer's
       input and output pins, a synchronizer's last scan output)
   * - ``+ FLOATING``
     - elements that may be reordered within the piece
   * - ``+ ORDERED``
     - synchronizer stages, and on a netlist drop the pieces kept from the
       earlier order, whose order is fixed
   * - ``<instance> ( IN SI ) ( OUT QN )``
     - one element, with its scan-in pin and scan output

The pattern generator joins the pieces of a chain in the order of their
index. The cts stage's SCANDEF of the reduced packet buffer writes its 8
chains as 69 pieces. A lockup latch counts 0 bits. The kit's SDFH and SDFL have QN as scan
output, so every element inverts the bit that it shifts on. Link buffers
and hold cells are ordinary cells on a link and are not listed. ``check``
on the same netlist and SCANDEF is run before they are handed over.

Replaying a change list
~~~~~~~~~~~~~~~~~~~~~~~

``changes.tcl`` is a script of odb commands that names every object by its
full name, so it can be replayed on any copy of the stage's input database.
The stage has already replayed it once into ``result.odb``. The replay
script of the package, ``lulua_scan/tcl/replay.tcl``, replays it again in
OpenROAD, checks every line against the dont-touch rules and writes the
database and netlist. It takes its files from the environment, for example
for the place stage of the worked example::

    LULUA_INPUT_DB=$R/start/3_1_place_gp_skip_io.odb \
    LULUA_CHANGES=$R/tool/place_stage/changes.tcl \
    LULUA_OUTPUT_ODB=build/replayed.odb LULUA_OUTPUT_V=build/replayed.v \
      openroad -no_splash -exit lulua_scan/tcl/replay.tcl
    diff build/replayed.v $R/tool/place_stage/result.v

The list can also be sourced in a plain OpenROAD session after ``read_db``.
The cts stage's list ends with ``detailed_placement``, which the replay
script runs with every unchanged cell locked. Sourced plainly, it may move
any cell, so the netlist is the same but the placement is not. The route
stage's list holds the cell changes only, and its wires come from the ECO
route, so its replay gives ``result.v`` but not the routed ``result.odb``.
Where the place stage connects a pin on a net that the input database
already flags dont-touch, the list clears the flag for that one connection
and sets it again at once.

Judging a run
-------------

Each check is run in a fresh process on the files that a stage or the flow
wrote. ``check`` and ``shiftsim`` print one line with ``PASS`` and exit
with 0 when they pass. When they fail, they print one line for each fault
and a ``FAIL`` line, and exit with 1. ``measure`` prints its figures and
writes them to its JSON file, and judges nothing itself. A command that
cannot run exits with 2 or 3, and a check that ends so has not passed.

.. list-table::
   :header-rows: 1

   * - Command
     - Judges
   * - ``check --netlist N --scandef S``
     - traces every chain in netlist ``N`` from its scan-in port and
       compares it with ``S``: the order and count of elements, their scan
       pins, a lockup latch at every group change and nowhere else, each
       latch transparent in the right phase, and every chain ending at its
       scan-out port with no fork or loop
   * - ``check --structure --netlist N --base B``
     - every prefixed cell of ``N`` sits only on scan paths, every net of
       ``B`` reaches the same loads except scan sinks moved behind
       prefixed cells, and no base instance is missing, new or changed in
       master
   * - ``measure --db D --scandef S --json J``
     - chain lengths and balance, latches at group changes, added cell
       area and scan-connection wirelength from the routed wires of ``D``
   * - ``shiftsim --netlist N --scandef S --out O``
     - simulates a full load and unload of every chain in Icarus Verilog
       and checks every element's value by instance name
   * - ``route --no-edit``
     - the route stage's ECO steps with an empty change list, the
       reference for functional timing, DRC and overflow

In the worked example, the flow's result is checked against the cts
stage's SCANDEF before the route stage runs::

    C=tests/cases/pktbuf/scan.toml
    lulua-scan check --config $C --netlist $R/tool/6_final.v --scandef $R/tool/cts_stage/scan.def
    lulua-scan measure --config $C --db $R/tool/6_final.odb --scandef $R/tool/cts_stage/scan.def --json build/measure_flow.json
    lulua-scan shiftsim --config $C --netlist $R/tool/6_final.v --scandef $R/tool/cts_stage/scan.def --out build/shiftsim_flow

The route stage's result is checked against its own SCANDEF::

    lulua-scan check --config $C --netlist build/route/result.v --scandef build/route/scan.def
    lulua-scan check --structure --config $C --netlist build/route/result.v --base $R/tool/6_final.v
    lulua-scan measure --config $C --db build/route/result.odb --scandef build/route/scan.def --json build/measure.json
    lulua-scan shiftsim --config $C --netlist build/route/result.v --scandef build/route/scan.def --out build/shiftsim

``check --structure`` takes as base the route stage's input netlist. For a
flow without ``route``, the base is the place stage's input, written from
the start database, and the check then covers the place stage's cells
only::

    echo "read_db $R/start/3_1_place_gp_skip_io.odb; write_verilog build/start.v" > build/start_netlist.tcl
    openroad -no_init -no_splash -exit build/start_netlist.tcl
    lulua-scan check --structure --config $C --netlist $R/tool/place_stage/result.v --base build/start.v

No other base works. The start differs from the final netlist in every
clock and repair buffer, and the baseline in every stock cell.

``measure`` prints each chain's bits, latches and wirelength, the balance,
the group changes and those without a latch, the added cells and their
area, and the scan-connection wirelength. A routed length is counted only
where every load below it is a scan load, so a net that also feeds logic
counts only its scan branches. A net with loads but no routed wire is an
error, never a zero. The same command on the baseline's final database,
without ``--scandef``, gives the baseline's figure.

``shiftsim`` simulates by default only the logic that decides shifting
(the scan elements, latches and the fan-in of their SI, SE and clock pins),
with every data pin driven to X, so that an element that does not see
scan-enable fails. ``--full`` simulates the whole netlist. On the reduced
block the default run took about a minute and ``--full`` between 2 and 3
minutes, and ``--full`` takes about an hour at full size. ``--seed`` changes the random pattern, ``--model``
adds a macro model to ``shiftsim.models``, and ``--timeout`` limits each
simulator run in seconds (4 hours by default).

``route --no-edit`` on the baseline's final database, without a SCANDEF, is
the reference of the functional bars. On the tool's own final database, with
the cts stage's SCANDEF, it isolates the effect of the route stage::

    lulua-scan route --no-edit --config $C --db $R/baseline/6_final.odb --out build/noedit_baseline

The worked example gave these results on the reduced packet buffer, at
commit e04ac33, whose RTL had fewer flops (the FIFOs had no busy bit and
the table arbiter no writer pointer). The baseline's figures come from an earlier run of the example on the same
start and were not taken again.

.. list-table::
   :header-rows: 1

   * - Command
     - Flow's ``6_final``
     - Route stage's result
     - Baseline
   * - ``check``
     - PASS, 8 chains, 1,459 bits, 3 latches
     - PASS, the same
     - not run
   * - ``check --structure``
     - PASS, 81 added instances (place stage against the start)
     - PASS, 85 added instances (against ``6_final.v``)
     -
   * - ``measure``, chain lengths
     - 182 to 183 bits (0.34% from the mean)
     - the same
     - 72 to 238 bits (60.5%)
   * - ``measure``, group changes without a latch
     - 0 of 3
     - 0 of 3
     - 0 of 0
   * - ``measure``, added cells
     - 83, 6.46 um2
     - 85, 6.58 um2 (cap 23.33 um2)
     -
   * - ``measure``, scan-connection wirelength
     - 1,621.2 um
     - 1,622.0 um (38.7% below the baseline's)
     - 2,647.9 um
   * - ``shiftsim`` and ``shiftsim --full``
     - PASS, 13 loads, 2,562 clocks (default mode only)
     - PASS, 13 loads, 2,562 clocks
     - not run
   * - ``route``, links below the 5 ps target
     - 2 (worst -5.5 ps, ``route --no-edit``)
     - 0 (worst +6.9 ps)
     - no SCANDEF, so no links
   * - ``route``, functional hold WNS at the fast corner
     - +7.7 ps
     - +7.2 ps, no endpoint worse than the no-edit rerun
     -
   * - ``route``, functional setup WNS at the slow corner
     - 0.0 ps at a lockup latch, +86.7 ps elsewhere
     - 0.0 ps at the same latch, +86.6 ps elsewhere
     - +91.8 ps
   * - ``route``, ECO detailed route
     - skipped, nothing to reroute
     - 0 violations
     -

The functional setup WNS of 0.0 ps is the data pin of
``lulua_chain2_lockup0``, which OpenSTA reports with zero slack because the
latch borrows time. The worst flop or port endpoint (``out_data[22]``) is
read from ``functional_slow.json`` in the route stage's timing folders.

Bars
~~~~

.. list-table::
   :header-rows: 1

   * - Bar
     - Judge
   * - shift hold at the fast corner is zero on every scan path, apart from
       a few listed links
     - sign-off timing in shift mode after extraction, with a 5% derate, at
       SI pins, latch data pins and scan-out ports
   * - a lockup latch at every clock domain or edge change, and every chain
       within 2% of the mean length
     - ``check`` and ``measure`` on the final netlist
   * - scan-connection wirelength at least 10% below the baseline's
     - ``measure`` on both final databases
   * - functional setup and hold, DRC and routing overflow no worse than
       the no-edit rerun
     - sign-off in fresh processes against ``route --no-edit`` on the
       baseline's final database
   * - added cell area at most 2% of the baseline's standard-cell area
     - the prefixed cells of all three change lists
   * - functional logic equal to the baseline's with ``scan_en`` and
       ``test_mode`` at 0
     - sign-off's equivalence check
   * - added cells only on scan paths
     - ``check --structure``
   * - every chain shifts end to end in the SCANDEF's order
     - ``shiftsim`` on the final netlist

The sign-off configurations of the packet buffer are in ``signoff/``, and
``make pktbuf-report-tool-route`` and ``make pktbuf-report-reference`` run
them on the full-size block. The route stage's own timing can differ from
sign-off by a few ps, so a link just above the target in the report can
still fail in sign-off.

``make pktbuf-all`` builds every full-size result from committed files.
After the start, the baseline's branch and the tool's branch run side by
side. The baseline's branch runs the baseline, its no-edit rerun and the
sign-off reports of both. The tool's branch runs the tool's flow, the route
stage, its no-edit rerun, the checks of the route stage's result
(``pktbuf-checks-tool``: ``check``, ``check --structure`` and ``shiftsim``)
beside ``shiftsim --full`` (``pktbuf-shiftsim-full``), and the sign-off
report of the route stage's result. Every step is stamped, so a stopped run
resumes where it stopped, and the bars are tabled in
``build/pktbuf/bars.md``.

Limits and errors
-----------------

Exit codes
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - success, or a passing check
   * - 1
     - a failing check, or a ``shiftsim`` whose simulation did not run or
       did not finish
   * - 2
     - bad or unsupported input, with one line ``lulua-scan: error:
       <object>: <rule>`` on standard error
   * - 3
     - a tool that the command runs failed (an OpenROAD session that
       crashes, stops with an error or times out), with one line
       ``lulua-scan: failed: <what failed>`` and the log's path

On code 2 or 3 a stage writes no ``result.odb`` and no ``result.v``. Other
files in its folder may be partly written and must not be used.

Refused input
~~~~~~~~~~~~~

The object in each message below is shown in angle brackets.

.. list-table::
   :header-rows: 1

   * - Message
     - Cause
   * - ``<instance>: instantiates module <m>; the netlist must be flat``
     - A hierarchical netlist given to ``check``, ``shiftsim`` or a stage's
       ``--netlist``. Only flat netlists with named connections and numeric
       ranges are read.
   * - ``<config>: unknown key <key>``, ``required key <key> is missing``,
       ``<key> must be <type>``
     - The configuration breaks the table of Block configuration.
   * - ``<config>: <key> is required by this stage``
     - A key that only later stages need is left out.
   * - ``<pattern>: matches no Liberty file``, ``<path>: Liberty file is
       missing``
     - A configured Liberty file or pattern finds nothing, often because
       ``FLOW_HOME`` is not set.
   * - ``<name>: scan port named in the configuration is missing from the
       database``
     - A scan, test-mode or scan clock port is not in the database.
   * - ``<instance>: sequential instance with no scan form is not excluded
       by rules.exclude``, ``... with an asynchronous set or clear ...``
     - A flop with no scan form. Swap it for a scan flop or exclude it with
       a reason.
   * - ``<instance>: clock root <net> is neither a clock mux nor the scan
       clock port``, ``clock pin is not connected, so it cannot be traced to
       a clock root``
     - The element cannot shift with the scan clock.
   * - ``<instance>: synchronizer stages in two clock groups``, ``...
       do not form a single chain``, ``... form a loop``
     - ``rules.synchronizer`` matches flops that are not one synchronizer.
   * - ``<key> pattern <pattern>: configuration pattern matches no
       instance``
     - A pattern of ``rules.synchronizer``, ``rules.dont_touch`` or
       ``rules.exclude`` finds nothing in the stage's input database,
       often because it names a bus bit without the backslashes that the
       database stores (see Block configuration) or a unit that a drop
       renamed.
   * - ``<instance>/SE: scan-enable pin is connected to a net other than the
       scan-enable port``
     - SE is driven by logic.
   * - ``<port>: scan-out port is driven by logic other than a tie cell``
     - The scan-out port carries a functional signal.
   * - ``<name>: input already holds an instance with the reserved prefix``
     - The place stage was given a database that it has already stitched.
   * - ``<top>: design has no scan elements``, ``<n> scan elements cannot
       fill <m> chains``
     - No scan flops, or fewer flops than chains.
   * - ``<netlist>: netlist does not match the database (...)``
     - ``--netlist`` was written from another database.
   * - ``<instance>: SCANDEF element is not a scan element of the netlist``,
       ``SCANDEF chain does not start at scan-in port <port>``, ``<instance>:
       is one of <n> scan elements missing from the SCANDEF``
     - The SCANDEF is not the previous stage's for this database.
   * - ``<instance>: SCANDEF joins two pieces at an instance that is not in
       the design``
     - ``cts`` was given a database that the place stage did not stitch,
       such as the start. The named instance is a lockup latch or link
       buffer of the place stage.
   * - ``<instance>: SCANDEF element is not a scan element of the earlier
       netlist``, ``<instance>: SCANDEF lists the element twice``
     - On a netlist drop, the earlier SCANDEF was not stitched from the
       netlist given by ``--earlier-netlist``.
   * - ``<netlist>: --earlier-netlist is given without the --scandef
       stitched from it``
     - ``place`` with an earlier netlist and no earlier order.
   * - ``<instance>: matched to an earlier synchronizer stage but is not
       one``
     - On a netlist drop, a renamed synchronizer that
       ``rules.synchronizer`` no longer matches.
   * - ``<pin>: pin of a dont-touch instance would be connected``,
       ``<instance>: dont-touch instance would be removed``, ``<pin>: would
       be connected to dont-touch net <net>``
     - A change breaks a dont-touch rule. It is refused before replay and
       the database is left untouched.
   * - ``<pin>: is one of <n> SI pins, latch data pins or scan-out ports
       left unclocked in the shift session``
     - ``cts`` or ``route``: the shift SDC leaves some scan endpoint with no
       clock, for example behind a clock gate whose enable the SDC holds
       at 1. Such an endpoint would never be fixed or listed.
   * - ``<db>: database is not routed (net <net> has no wire)``
     - ``route`` was given a database before detailed routing.
   * - ``route: --scandef is required unless --no-edit is given``
     - ``route`` without ``--scandef``.
   * - ``<path>: shift SDC is missing``, ``<path>: functional SDC is
       missing``, ``<path>: OpenRCX rules file of route.rcx_rules is
       missing``
     - A configured file does not exist. Every file of an SDC list is
       checked before any session starts.
   * - ``<config>: sdc.functional names no file``
     - An SDC key holds an empty list.

Limits
~~~~~~

- The netlist reader takes flat netlists with named connections and numeric
  ranges only.
- The platform's extraction rules hold one process corner, so the slow and
  fast parasitics of the route stage come from one extraction, and the
  corners differ only in their Liberty.
- Cells are classified from the slow corner's Liberty. The other corners
  are only checked to exist and to parse.
- On a netlist drop, flops that synthesis names by number (a bare
  ``_123_``) change names between synthesis runs. They match by
  connection only where their sets are unique, and two unrelated flops
  that happen to share a number would be matched by name.
- The drop keeps only links that pass the cuts against the fresh order.
  Where the drop's placement moves most flops away from their earlier
  neighbours, as the packet buffer's drop does, most of the earlier order
  is cut and the report says so.
- Capture with the scan clock is not timed by the tool, the flow or
  sign-off. In shift mode the D pins of scan flops have no hold check.
- A link that ends at a bare scan-out port whose net bears the port's name
  takes its hold cells between the net's driver and the net, so the port
  keeps its net. Where that net also feeds other loads, or its driver is
  dont-touch or a port, the link is left failing with the reason
  ``port net cannot be split``. A port buffer avoids both, as in the
  packet buffer.
- Hold cells at ``cts`` are legalized with the other cells locked, and a
  crowded row can pull one closer than 0.5 um to a dont-touch instance.
  Their delays are read from Liberty, so some links end slightly below
  zero and are left to ``route``.
- ``shiftsim`` takes link inversions from the netlist, so an inverter
  swapped for a buffer on a link is found only by ``check``.
- The ECO detailed route is confined to a window around the rerouted nets
  and reuses the stored pin access of an unmoved cell of the same master
  and orientation. A hold cell that no such cell matches (on the packet
  buffer, every L and SL hold cell) makes the router redo pin access over
  the whole block, and edits spread over most of the die are routed on the
  whole die. Either takes the stage past its 20 minutes at full size. A
  confined route that fails is rerun on the whole die, and the report's
  ``eco`` section says so.
- A net that reaches a port is not rerouted for lying beside a new cell,
  because its pin on the die edge may lose its access point (DRT-1231,
  which the stage cannot retry on a port).

Every open item and weakness is listed in *Known issues*.
