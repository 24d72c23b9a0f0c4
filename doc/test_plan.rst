Test plan
=========

The tool is tested at three levels. Unit tests run the algorithms and checks
on small inputs written for them, mostly through the command line and the
documented file formats. CI runs the tool end to end on the reduced packet
buffer. Full-size runs, outside CI, judge the bars on the packet buffer,
its netlist drop and the header parser.

Unit tests
----------

``make test`` runs every test under ``tests/unit``. Their inputs are in
``tests/cases`` and the kit's Liberty is read from ``$FLOW_HOME``. A test
that needs OpenROAD or a simulator fails when the tool is missing.

.. list-table::
   :header-rows: 1

   * - Folder
     - What it covers
   * - ``tests/unit/spec``
     - The specification's promises, written from the specification alone:
       the lockup table for every edge pair on direct and inverted leaf nets
       (R1), interleaved groups in one region (R2), scan-connection
       wirelength with hold cells and a mid-link buffer (R3), dont-touch
       refusals before replay and the open SE pin of a dont-touch element
       connected once, synchronizer segments behind their entry
       buffer with a link buffer inside (R5, R20), a database-flagged exit
       net replayed through its link buffer, an element behind a clock gate
       and an untraceable clock (R7), an asynchronous-reset flop with no
       scan form (R14), the kit's scan cells without ``test_cell`` (R15),
       SCANDEF pieces and round trip (R16), balance on an uneven case,
       every kind of bad input, and each check failing on a bad input and
       passing on the good one. The link buffers of R23 are covered at
       ``place`` and by ``check --structure``, and by ``route`` on a routed
       synchronizer block, where hold cells must go behind each buffer's
       output with every dont-touch wire kept, and ``route --no-edit``
       without a SCANDEF must list no links
   * - ``tests/unit/test_drop_spec.py``
     - The netlist drop's promises, written from the specification alone on
       small drops that ``tests/cases/drop/drop_cases.py`` writes at run
       time: a renamed element whose scan successor keeps its name, matched
       by connection from an unstitched and from an already stitched earlier
       netlist (R37), kept links cut by both rules against the fresh order
       with both settings, and the kept and fresh wire in the report (R38),
       configuration patterns that match nothing at ``place`` and ``cts``,
       and earlier synchronizer stages that are no longer configured or no
       longer chained (R39), removed registers listed and the earlier
       SCANDEF checked against the earlier netlist (R40), a renamed
       two-dimensional array in two generate banks matched by its index
       tuples (R41), the report's drop section, ORDERED pieces in the
       SCANDEF, and ``cts`` leaving a kept piece as it is while it reorders
       free elements
   * - ``tests/unit/test_drop_code.py``
     - The drop's matching, earlier synchronizers, link reasons and cuts on
       small netlists, the pattern rule at ``place`` and ``check``,
       ``cts`` on kept pieces, and a renamed tenth of a 57,600-cell block
       matched in seconds
   * - ``tests/unit/flow``
     - The bar table's reading of the endpoint reports and its list of
       functional endpoints made worse, with an unparsed line failing, and
       the shift hold bar judged endpoint by endpoint from the
       specification: each reason of a failing link, links in other states,
       an endpoint with no link, escaped names, scan-out ports, untimed
       endpoints, and scan reports whose listed endpoints differ from their
       count
   * - ``tests/unit/core``
     - Liberty classification of the kit's cells, configuration validation,
       SCANDEF, change lists, the place algorithm and its link buffers
   * - ``tests/unit/openroad``
     - The design-facts dump, the change-list replay and its dont-touch
       bracket, and the routed-wire dump, on a small routed block built by
       the test
   * - ``tests/unit/checks``
     - The Verilog reader, chain tracing, the structure check with its
       rule on flavors of ``route.vt_order``, wirelength pruning and the
       shift simulation
   * - ``tests/unit/cts``
     - The cts stage's parts and the stage on small placed blocks with a
       built tree, and the isolation of long links from functional nets on
       the core's small block: the limit and the functional loads, the
       buffer beside its source with the next load moved onto its net, an
       entry link, the reasons for links left, the area cap from the
       shortest link up, hold cells behind the buffer and its prediction,
       a second run that keeps the buffer, the report section, the
       structure check passing on the result and failing with a functional
       load behind a buffer, and the route stage taking the buffer for a
       link buffer. The same rule is tested from the specification alone on
       three hand-stitched chains and a routed block: the buffer's name,
       master, nets and place beside the driver of the source net (behind a
       netlist buffer too), no buffer below the limit, on scan loads only,
       from a dont-touch net, a scan-in port or a latch, into a dont-touch
       sink or a port on a net of its own name, or where a prefixed cell
       already starts the link, a taken name, the limit and its default,
       the report section, hold cells behind the buffer, the cap from the
       longest link down and before hold cells, bad limits, the replay, both
       checks on an OpenROAD result and the route stage's hold cells behind
       a routed buffer. Not covered there: the link number after a lockup
       latch or an entry buffer, a later reorder, and ``measure``
   * - ``tests/unit/routestage``
     - The route stage's parts (site search, string choice, margin
       refusals, regression blame, reasons) and the stage on a small routed
       block with a late-clocked leaf. Functional setup recovery is tested
       from the specification alone on a hand-stitched block with a clock
       group, a set_max_delay crossing and a group whose paths hold only
       dont-touch and prefixed cells: the no-edit group figures against a
       fresh timing session, swaps against a reference raised above them,
       groups at or above the reference, stuck groups, unchanged wires and
       placement, and bad input. Not covered there: a latch on a worst
       path, the undo after a hold failure, the 2,000-swap limit and the
       endpoint comparison after the swaps. Functional hold recovery is
       tested from the specification alone with the replay and the timer
       replaced by a model of the swaps' effect: the choice of cell along a
       hold path (launching register first, clock path never, frozen,
       endpoint, macro, clock-gate, tie and slowest cells passed over,
       escaped names), the setup floors, the slow-corner and hold undo
       rules and the record. Not covered there: the stage itself running
       the step, which only the packet buffer's full-size rerun did
   * - ``tests/unit/routespec``
     - The route stage's promises, written from the specification alone on
       another routed block: failing links fixed on the SI side, fewest
       cells, passing links untouched, dont-touch and area-cap reasons,
       change-list replay, ``--no-edit``, the report's route section, bad
       input and a routed, placed result, and the ranking of hold strings
       whose masters stand in the block within one length. The fewest-cells
       case is an expected failure (see the known issues)
   * - ``tests/unit/rtl``
     - The packet buffer's ``cdc_fifo``, which the header parser also uses,
       through a bench of its own (``tests/cases/pktbuf/tb/cdc_fifo_tb.sv``)
       built and run under Verilator: each unused code of either state
       forced with the read side flushing, then power-up, running, a
       read-side reset, a write-side reset and a reset of both, each
       requiring both sides active within 40 cycles and the data back in
       order, then 2,000 random starts of every state, handshake, pointer
       and synchronizer register at each of nine clock pairs. The bench
       forces registers, which a sign-off bench may not, so it runs here
       and not in signoff's bench check. The test fails if Verilator is
       missing or the bench prints no pass line

End to end in CI
----------------

``make ci`` runs the unit tests, then the reduced packet buffer (about 6,400
cells, two SRAMs, all three clocks, both edges and scanned synchronizers):
the stock flow to the stitching point, ``place``, the stock flow to the
tree, ``cts``, the stock flow to the routed final database, and then
``check``, ``check --structure`` (the place stage's result against the
start), ``measure`` and ``shiftsim`` on the result, against the cts stage's
SCANDEF. ``route`` then runs on the routed reduced block with the cts
stage's SCANDEF, and ``check``, ``check --structure`` (against the route
stage's input), ``measure`` and ``shiftsim`` run on its result. The
planted bugs of ``tests/faults/table.csv`` run beside the flow on the same
start database, each only as far as the check that must catch it. Rows F4
(``cts.py``) and F5 (``route.py``) are caught by the unit tests of their
stages, rows F6 and F7 (the drop's matching in ``drop.py``) by the drop's
unit tests, with the reduced drop through ``place`` and ``check`` behind
them (``tests/faults/catch_drop.sh``).

A netlist drop of the reduced block runs beside the route stage: the
drop's reduced start (``tests/cases/pktbuf_drop/``), then ``place`` with
the cts stage's SCANDEF of the same CI run and the reduced start's netlist
as the earlier order, ``check`` on its result, and ``tests/ci_drop.py``,
which fails unless the report's drop section is whole, some elements are
matched by connection and some earlier links are kept.

Full-size runs
--------------

The packet buffer's start and baseline, the tool's flow from the same
start with its place and cts stages, the route stage on the tool's routed
database, and the no-edit reruns on both routed databases are made by
``make pktbuf-all``. ``make pktbuf-drop-all`` does the same for the
netlist drop, whose tool flow starts from the route stage's SCANDEF and
the start netlist that ``make pktbuf-all`` leaves, and ``make parser-all``
for the header parser. The route stage of each waits for the baseline's
no-edit rerun and takes its report as the setup reference. Every bar table
also lists each functional endpoint that fails in the tool's result and
passes in the reference, and the route stage's setup recovery by path
group. Their figures
are recorded in ``runs/``; a release runs all three in one clean clone of
its commit (``runs/release-2.0.md`` for 2.0.0).

The header parser's start and baseline are made by ``make
parser-baseline``, and the reduced parser runs through the tool's flow and
its checks by ``make ci-start ci-tool ci-checks CI_BLOCK=parser``. Their
figures are in ``runs/parser-start.md``, ``runs/parser-baseline.md`` and
``runs/parser-reduced.md``.

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Test or run
     - State
   * - R19: the no-edit rerun already holds the tool's own edits
     - The empty-change ECO steps on the baseline's routed database, with
       functional timing, DRC and overflow of the final database compared
       against it
     - ``route --no-edit`` ran on baseline 5's routed database (the tool
       run record, run 5) and is a step of ``make pktbuf-all``, whose
       sign-off report on its result is the reference of the bars
   * - R20: links into synchronizers frozen before the tree
     - ``test_r5_synchronizer_segments`` checks the entry buffer in front of
       every segment and a link buffer on every link inside it. Shift hold
       of the entry links is read from signoff on the full-size tool run
     - built
   * - R21: a reset of one domain alone corrupts a Gray FIFO
     - The packet buffer's bench runs each reset alone in mid-traffic, and
       an access in the first cycle after each reset ends. Its ``races``
       run, and the header parser's ``line_then_core`` run, land a second
       reset near the end of the first one's flush handshake and check the
       bounds of a core reset counted in clock edges. The ``cdc_fifo``
       bench of ``tests/unit/rtl`` starts the FIFO from every unused state
       code and from random handshake and synchronizer values
     - built, passes in signoff's bench check and in ``tests/unit/rtl``
   * - R22: renamed flops lose their order
     - A netlist drop of the packet buffer with about a tenth of its flops
       renamed, through ``place`` with the earlier SCANDEF and netlist
       (``make pktbuf-drop-all``); the specification tests of R37 to R41 in
       ``tests/unit/test_drop_spec.py``
     - built; see the drop's run record
