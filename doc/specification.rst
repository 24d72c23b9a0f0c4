lulua-scan specification
========================

lulua-scan stitches the scan chains of a placed ASAP7 block, reorders them once
the clock tree is built, inserts lockup latches where a chain crosses a clock
domain or edge, and closes shift-mode hold after routing with the fewest cells.
It is a Python package with one command, ``lulua-scan``. Every design query and
every edit goes through OpenROAD sessions driven by Tcl scripts that ship with
the package. Decisions are made in Python on plain data read out of the
design, so that the algorithms are unit-tested without OpenROAD.

The tool knows no test block by name. Everything that differs between blocks
is in the block configuration file.

Stages
------

The tool runs at three points of the flow. Each stage reads the current
database, the Verilog netlist written from it, the block configuration, the
Liberty files of every corner and, from ``cts`` on, the functional and shift
SDC.

.. list-table::
   :header-rows: 1

   * - Stage
     - Runs
     - Changes
     - Timing used
   * - ``place``
     - after global placement, at the point where the stock flow stitches
     - assigns every scan element to a chain, orders each chain, inserts
       lockup latches and synchronizer entry buffers, connects the scan-in
       and scan-out ports and every SI pin
     - none (distance only)
   * - ``cts``
     - after the clock tree is built, before the stock post-tree repair
     - reorders inside each clock group against shift-mode clock arrival,
       re-creates latches whose source changed, inserts hold cells on links
       whose predicted deficit exceeds the estimation error
     - shift mode at the fast and slow corners, estimated parasitics
   * - ``route``
     - after detailed routing
     - inserts hold cells on the scan links still failing, one ECO route,
       re-extraction and re-timing
     - shift and functional modes at the fast and slow corners, extracted

The stock repair after the tree runs after ``cts``, so that its buffers are
sized for the final order.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Inputs
     - Writes
   * - ``lulua-scan place``
     - ``--config``, ``--db``, optional ``--netlist``, optional
       ``--scandef`` (an earlier order to keep) with optional
       ``--earlier-netlist`` (the netlist it was stitched from, see
       Netlist drop), ``--out``
     - the stage outputs
   * - ``lulua-scan cts``
     - ``--config``, ``--db``, ``--scandef`` (from ``place``), ``--out``
     - the stage outputs
   * - ``lulua-scan route``
     - ``--config``, ``--db`` (routed), ``--scandef`` (from ``cts``),
       ``--out``, optional ``--no-edit``, optional ``--setup-reference``
       (the report of a ``route --no-edit`` run, see Functional setup
       recovery)
     - the stage outputs
   * - ``lulua-scan check``
     - ``--config``, ``--netlist``, ``--scandef``, optional ``--json``
     - a pass line or one line per fault, exit 0 or 1
   * - ``lulua-scan check --structure``
     - ``--config``, ``--netlist``, ``--base`` (the route stage's input
       netlist, or the place stage's input for a flow without ``route``),
       optional ``--json``
     - a pass line or one line per fault, exit 0 or 1
   * - ``lulua-scan measure``
     - ``--config``, ``--db`` (or ``--facts`` with ``--routes``), optional
       ``--scandef``, ``--json``
     - chain lengths, latches, added area, scan-connection wirelength
   * - ``lulua-scan shiftsim``
     - ``--config``, ``--netlist``, ``--scandef``, ``--out``, optional
       ``--seed``, ``--model`` (repeatable), ``--full``, ``--timeout``
     - a generated testbench, its simulation log, a pass line or the first
       mismatches, exit 0 or 1

A stage may take ``--facts FILE`` in place of ``--db``. It then reads the
design facts from that file, replays nothing and writes no ``result.odb`` or
``result.v``. The unit tests use this form, without OpenROAD.

``--netlist`` of a stage is optional because the stage writes the netlist
from the database itself. When it is given, it must hold the same instances,
masters and connections as the database, or the stage stops.

Exit codes: 0 for success or a passing check, 1 for a failing check, 2 for
bad or unsupported input, 3 when a tool that the command runs fails (an
OpenROAD session that crashes, stops with an error or times out, a
simulator that does not start). Code 3 prints one line to standard error,
``lulua-scan: failed: <what failed>``, with the log's path where there is
one, and a check that ends so has not passed. Every path on the command line and in the
configuration is relative to the current folder. ``$FLOW_HOME`` and other
environment variables are expanded.

Stage outputs
-------------

A stage writes into its own folder, which it creates.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``design.json``
     - the design facts read out of the input database (see Design facts)
   * - ``scan.def``
     - SCANDEF of every chain in stitched order
   * - ``changes.tcl``
     - the change list
   * - ``result.odb``, ``result.v``
     - the database and netlist made by replaying ``changes.tcl`` on the
       input database in a fresh OpenROAD session
   * - ``report.txt``, ``report.json``
     - chains, latches, links and their state, cells left out and the run
       time (see Report)

The input database is never written. A stage that finds bad or unsupported
input prints exactly one line to standard error and exits with code 2::

    lulua-scan: error: <object>: <rule that it breaks>

It then writes no ``result.odb`` and no ``result.v``. The other files may
exist, partly written, and must not be used.

The following are bad input, each with its own message:

- a Liberty file of a configured corner that is missing or cannot be read
- a scan port named in the configuration that is missing from the database
- a sequential instance with no scan form that the configuration does not
  exclude
- a scan element whose clock pin cannot be traced to a clock root
- a SCANDEF whose elements are not scan elements of the netlist (of the
  earlier netlist, where one is given), or whose chains do not start and
  stop on the configured ports
- a pattern of ``rules.synchronizer``, ``rules.dont_touch`` or
  ``rules.exclude`` that matches no instance
- on a netlist drop, an element matched to an earlier synchronizer stage
  that is not a synchronizer stage now (see Netlist drop)
- a change that breaks a dont-touch rule
- a netlist given by ``--netlist`` that does not match the database

Design facts
------------

A Tcl script run in OpenROAD reads the database and writes ``design.json``,
with every distance in microns:

.. list-table::
   :header-rows: 1

   * - Key
     - Content
   * - ``top``
     - block name
   * - ``dbu_per_micron``
     - database units per micron
   * - ``die``, ``core``
     - ``[x0, y0, x1, y1]``
   * - ``site``
     - ``{"width": w, "height": h}`` of the core rows
   * - ``ports``
     - list of ``{"name", "direction", "net", "location"}``; location is the
       centre of the first pin shape, or null when the port is not placed
   * - ``instances``
     - list of ``{"name", "master", "location", "size", "orient", "status",
       "dont_touch", "macro", "pins"}``; location is the lower-left corner,
       size is ``[width, height]``, status is the placement status, macro is
       true for a block master, pins maps each signal pin to its net name or
       null
   * - ``nets``
     - list of ``{"name", "type", "dont_touch"}`` for signal and clock nets
   * - ``blockages``
     - ``[x0, y0, x1, y1]`` of every macro with its halo

Power and ground pins are left out. Names are the database's, with
hierarchy separators and bus brackets as stored. The same graph can be built
from a Verilog netlist, without locations, for ``check`` and ``shiftsim``.

Block configuration
-------------------

The block configuration is a TOML file. An unknown key is an error.

.. list-table::
   :header-rows: 1

   * - Key
     - Type
     - Meaning
   * - ``design.top``
     - string
     - top module name; every stage and ``check`` stop with bad input
       when the database or netlist has another
   * - ``design.scan_in``
     - list of strings
     - scan-in ports, one chain each, in chain order
   * - ``design.scan_out``
     - list of strings
     - scan-out ports, as many as scan-in ports
   * - ``design.scan_enable``
     - string
     - scan-enable port
   * - ``design.test_mode``
     - string
     - test-mode port, held at 1 in shift
   * - ``design.scan_clock``
     - string
     - scan clock port
   * - ``liberty.<corner>``
     - list of strings
     - Liberty files of one corner (glob patterns allowed). The corners named
       ``slow`` and ``fast`` are required; others are optional.
   * - ``sdc.functional``, ``sdc.shift``
     - string or list of strings
     - SDC of each mode, needed from ``cts`` on. A list is read in its
       order, so a block's scan-only crossing constraints can follow its
       functional SDC as sign-off reads them.
   * - ``rules.dont_touch``
     - list of strings
     - instance patterns held dont-touch, besides those flagged in the
       database
   * - ``rules.synchronizer``
     - list of strings
     - instance patterns of synchronizer stages
   * - ``[[rules.exclude]]``
     - ``pattern``, ``reason``
     - sequential instances left out of every chain, with the reason printed
       in the report
   * - ``cells.lockup_high``, ``cells.lockup_low``
     - string
     - latch masters transparent while their clock pin is high, or low
   * - ``cells.link_buffer``
     - string
     - buffer master put on every link that meets a dont-touch net or
       instance (see Synchronizers), and on every long link from a net with
       functional loads (see Isolation of long links)
   * - ``cells.hold``
     - list of strings
     - hold-cell candidates (delay cells and small buffers in every flavor)
   * - ``cells.prefix``
     - string
     - reserved prefix of every instance and net that the tool adds
       (default ``lulua_``)
   * - ``cells.flavor``
     - table of string to string
     - Vt flavor by master-name suffix, for example ``{ "_R" = "RVT",
       "_L" = "LVT", "_SL" = "SLVT" }``
   * - ``place.detour_weight``
     - float
     - weight of the macro detour term (default 1.0)
   * - ``place.neighbours``
     - integer
     - candidate-list size of the local search (default 10)
   * - ``place.seed``
     - integer
     - seed of every random choice (default 1)
   * - ``place.keep_link_multiple``
     - float
     - on a netlist drop, an earlier link longer than this multiple of the
       fresh order's median link in its group is not kept (default 3.0)
   * - ``place.keep_wire_fraction``
     - float
     - on a netlist drop, the wire that a kept piece may add over the fresh
       order's over the same elements, as a fraction (default 0.05)
   * - ``cts.isolate_link_um``
     - float
     - length above which ``cts`` puts an isolation buffer on a link whose
       source net has a functional load (default 20.0, at least 0)
   * - ``margins.shift_hold_uncertainty_ps``
     - float
     - hold uncertainty of the scan clock in the shift SDC (at most 10)
   * - ``margins.hold_target_ps``
     - float
     - hold slack that a scan link must reach at ``route``
   * - ``margins.setup_margin_ps``
     - float
     - slow-corner setup slack that a hold cell must leave on the link and on
       every other load of the driving net
   * - ``margins.estimation_error_ps``
     - float
     - hold estimation error before routing; ``cts`` fixes only links whose
       predicted deficit is larger
   * - ``margins.added_area_fraction``
     - float
     - cap on the added cell area, as a fraction of the input's
       standard-cell area (default 0.02)
   * - ``shiftsim.models``
     - list of strings
     - simulation models of the macros, for ``shiftsim``
   * - ``route.rcx_rules``
     - string
     - OpenRCX rules file for extraction at ``route``
   * - ``route.signal_layers``, ``route.clock_layers``
     - string
     - routing layer ranges for the ECO route, such as ``"M2-M7"``
   * - ``route.layer_adjustment``
     - float
     - global-route capacity adjustment on every routing layer (default 0)
   * - ``route.filler``
     - list of strings
     - filler-cell masters (glob patterns allowed), removed before the ECO
       and placed again after it
   * - ``route.vt_order``
     - list of strings
     - the master-name suffixes of the threshold-voltage flavors, from the
       slowest to the fastest (``["_R", "_L", "_SL"]`` on ASAP7); required
       by ``route --setup-reference``
   * - ``route.threads``
     - integer
     - threads of the ECO detailed route (default 4)

Scan elements
-------------

A scan element is an instance whose master has a Liberty ``ff`` group with a
scan form. The scan pins are derived from the ``next_state`` function, never
from names:

- The scan-enable pin is the input ``s`` for which ``next_state`` equals
  ``s ? a : b`` for two other inputs ``a`` and ``b``, checked over the whole
  truth table.
- The scan-in pin is ``a``, the input selected when ``s`` is 1. The data pin
  is ``b``.
- The scan output is the first output pin whose function is the state
  variable or its complement. The element's polarity is 1 when the scan
  output is the complement of the value taken from the scan-in pin (``QN``
  with function ``IQN``), and 0 otherwise.
- The clock pin and edge come from ``clocked_on``: ``CLK`` is rising,
  ``!CLK`` is falling.

A ``test_cell`` group, where present, is only a cross-check: a
disagreement is bad input. On this kit ``SDFH`` is a rising-edge and
``SDFL`` a falling-edge element, both with polarity 1.

A sequential instance with no scan form, such as a plain flop or a flop
with an asynchronous reset, is bad input unless ``rules.exclude`` covers it.
Excluded instances are listed in the report with their reason. Latches,
clock gates and macros are not scan elements and are not listed.

Clock groups
------------

The clock pin of each element is traced back, net by net, through
buffers, inverters and integrated clock gates (Liberty
``clock_gating_integrated_cell``, traced through their clock pin), counting
every inversion. The first other driver is the clock root: a clock mux, or
a port. A clock mux is a root whose fan-in reaches the scan clock port
through buffers and inverters only. A root that is neither a mux nor the
scan clock port is bad input, because the element would not shift.

A clock group is one root and one effective edge. The effective edge is the
element's own edge, inverted once for every inverter between the root and
its clock pin, so that an SDFH behind a clock inverter is a falling-edge
element. A group is named after the functional clock port that reaches the
root's other data input, followed by ``_rise`` or ``_fall`` (for example
``clk_eg_fall``). The leaf polarity of a net is the number of inversions
between the root and that net, modulo 2.

Dont-touch rules
----------------

An instance is dont-touch when the database flags it or a pattern in
``rules.dont_touch`` matches it. Every change list is checked against these
rules before it is replayed, in Python and again by the replay script, so
that a violation stops the stage before anything is written:

- No dont-touch instance is removed, resized, swapped or moved.
- No pin of a dont-touch instance is connected or disconnected, and no
  dont-touch net gains or loses a pin, with these exceptions at ``place``,
  where the connections are the stitching itself: the unconnected SI or SE
  pin of a dont-touch element is connected once, and the input of a new
  link buffer is connected once to a dont-touch net. The replay clears the
  database flag for that one connection and sets it again at once.
- No stage destroys the wires of a dont-touch net.
- From ``cts`` on, no pin of a dont-touch instance is touched at all.

Synchronizers
-------------

Instances matched by ``rules.synchronizer`` that form a chain (each stage's
output drives the next stage's data pin, directly or through at most four
buffers and inverters, as synthesis leaves it on this kit) make one fixed
segment, in that order. A segment is entered at the first stage's SI pin
and left from the last stage's scan output. The links inside it are fixed
and never reordered, and take hold cells only behind their link buffers.
No chain starts or ends inside a segment.

A net is taken as dont-touch when the database flags it or when it lies on
the path from an output of one stage of a segment to the data pin of the
next, directly or through the buffers and inverters between them, because
the flow flags those nets once the chains exist. Stages of one segment in
two clock groups are bad input (``synchronizer stages in two clock
groups``).

At ``place`` a link buffer of master ``cells.link_buffer`` is put on every
link whose source net is dont-touch or whose sink instance is dont-touch: the entry link into the
first stage, every link inside the segment and, where the last stage's
output net is dont-touch, the exit link. The buffer is placed beside the
sink and made before the nets are flagged, so that its connections to a
dont-touch net or SI pin are part of the stitching. From then on, no stage
edits a dont-touch net or pin.

The same rule holds outside segments, for a link out of a net that the
database flags and for a link into a dont-touch element that is not a
synchronizer stage. A link that meets a dont-touch object at both ends gets
one buffer. Where a lockup latch sits on the link, its data pin counts as a
sink, so the buffer for a dont-touch driving net goes before the latch and
the buffer for a dont-touch sink after it. Where the input database already
flags the driving net, the replay clears the net's flag for the one connect
of the buffer's input and sets it again at once.

.. list-table::
   :header-rows: 1

   * - Link
     - Buffer name
   * - entry of segment ``n``
     - ``<prefix>sync<n>_entry``
   * - inside segment ``n``, into stage ``k`` (counted from 0)
     - ``<prefix>sync<n>_link<k>``
   * - exit of segment ``n``
     - ``<prefix>sync<n>_exit``
   * - link ``k`` of a chain elsewhere (counted from 0 at the scan-in port)
     - ``<prefix><chain>_link<k>``
   * - isolation buffer of link ``k`` of a chain, made at ``cts`` (see
       Isolation of long links)
     - ``<prefix><chain>_iso<k>``, with ``_<n>`` added where the name is taken

A later stage that must delay such a link puts its hold cells between the
buffer's output pin and the net that holds the sink: the buffer drives a
new net into the first hold cell, and the last hold cell drives the sink's
net. The sink's pin and every dont-touch net keep their connections and
their wires, so one rule serves the entry, inside and exit links. The hold
cells are placed beside the buffer, at least 0.5 um from any dont-touch
instance. A link buffer is never removed or swapped, and a second round
takes out only the hold cells after it.

Reordering at ``cts`` changes only the entry buffer's input net, and the
sink of an exit buffer, which is then moved beside its new sink. A link
buffer counts as a scan load and as added area.

Bare scan-out ports
-------------------

A bare scan-out port is one without a port buffer, so that a link ends at
the port itself. From ``cts`` on, a string before such a port drives the
port's net, and the pin that drove that net is moved onto a new net into
the first cell, as behind a link buffer, so that the port keeps its net.

This needs a port net whose only load is the port and whose driver is not
on a dont-touch instance. On any other port net the string starts on the
port's net, and the port is moved onto the string's output net as any
other sink is. A port whose net bears the port's own name never leaves that
net, because OpenROAD's Verilog writer would then give that name to two
nets. A link into such a port whose net cannot be split is left failing
with the reason ``port net cannot be split``, and at ``cts`` the element
that drives such a port stays last in its piece.

Place stage
-----------

1. Read the design facts and Liberty. Find every scan element, its group,
   its segment and its dont-touch state.
2. Order the groups: falling-edge groups first, then rising-edge groups,
   each class by group name. No chain then goes from a rising-edge element
   to a falling-edge one.
3. Cut the group sequence into as many chains as there are scan-in ports,
   each holding ``floor(T/N)`` or ``ceil(T/N)`` bits, where ``T`` is the
   number of scan elements and ``N`` the number of chains. A segment is
   never cut, so a chain whose cut would fall inside a segment of ``n``
   stages may hold up to ``n - 1`` bits more or fewer. A chain that spans
   several groups holds one sub-path for each, joined by a lockup latch.
4. Within a group shared by several chains, split its elements among them by
   recursive bisection along the longer side of their bounding box, with
   the exact counts that the cut gives each chain, so that every chain takes
   a compact region.
5. Match chains to scan port pairs by a minimum-cost assignment, the cost
   being the distance from the scan-in port to the chain's first region plus
   the distance from its last region to the scan-out port.
6. Order each sub-path on its own as an open path between its ends. A
   chain's first end is its scan-in port and its last end its scan-out
   port. Between two sub-paths, the junction is the closest pair of
   elements of the two regions, and the latch is placed beside the source
   element of that pair. Ordering starts from a nearest-neighbour path and
   improves it with 2-opt and or-opt moves on candidate lists of the
   ``place.neighbours`` nearest elements. No move crosses a sub-path
   boundary. A segment moves as one unit and keeps its direction.
7. Write the change list: the latches, the link buffers, every SI
   connection, the scan-in and scan-out connections and SE connections that
   are missing.

The link cost is the Manhattan distance from the source's output pin to the
sink's input pin, plus a detour term. When both L-shaped routes between
the two pins cross a macro blockage, the shorter way around that blockage is
added, multiplied by ``place.detour_weight``.

A scan-out port that the input database drives from a tie cell, directly
or through buffers, is joined to the chain's last output net. The input of
the buffer nearest the tie cell (or the port itself, where there is no
buffer) is moved onto that net, and the tie cell is removed when it drives
nothing else. A port buffer that the flow put there is kept. An SE pin that is not connected is connected to the scan-enable
port. An SE pin connected to any other net is bad input.

Lockup latches
--------------

A lockup latch sits between two sub-paths. Its data input is the source
element's scan output, its output drives the sink's SI pin (or the entry
buffer), and its clock pin is on the source element's leaf clock net. It is
placed beside the source. Its type follows the phase in which it must be
transparent, measured at the clock mux output, and is then corrected for the
leaf polarity of the net it is wired to:

.. list-table::
   :header-rows: 1

   * - Source edge
     - Sink edge
     - Transparent while the mux output is
     - Master on a direct leaf net
     - Master on an inverted leaf net
   * - rising
     - rising (other tree)
     - low
     - ``lockup_low``
     - ``lockup_high``
   * - falling
     - falling (other tree)
     - high
     - ``lockup_high``
     - ``lockup_low``
   * - falling
     - rising
     - low
     - ``lockup_low``
     - ``lockup_high``
   * - rising
     - falling
     - not made, because the group order avoids it
     -
     -

A latch counts as 0 bits. Which pin of a latch master is transparent on a
high or low clock is read from its Liberty ``latch`` group (``enable`` of
``CLK`` or ``!CLK``).

Change list
-----------

``changes.tcl`` is a plain Tcl script for OpenROAD, replayed on the stage's
input database. It uses only odb commands and, from ``cts`` on,
``detailed_placement`` with every unchanged cell locked. Its lines are of
these kinds, in this order:

.. list-table::
   :header-rows: 1

   * - Change
     - Meaning
   * - add instance
     - master, name (with the reserved prefix), location in database units,
       orientation, placement status ``PLACED``
   * - move instance
     - name, orientation and location in database units (``cts`` only, for
       a link buffer whose sink changed)
   * - add net
     - name (with the reserved prefix)
   * - disconnect
     - instance pin, or a port
   * - connect
     - instance pin or port to a net
   * - remove instance
     - a tie cell left with no load, or a cell the tool added earlier
   * - swap master
     - instance and new master: only the route stage writes it, for a
       functional cell that takes a faster flavor of the same cell (see
       Functional setup recovery) or a slower one (see Functional hold
       recovery). A link buffer is never swapped.

Every line names its objects by their full names, so the script replays on
any copy of the input. Each instance and net that the tool adds carries the
reserved prefix. Replaying ``changes.tcl`` in a fresh OpenROAD session on the
input gives the same ``result.v`` as the stage wrote.

SCANDEF
-------

``scan.def`` follows the SCANDEF syntax of DEF 5.8. Each chain of the block
is written as consecutive SCANDEF chains, split at every lockup latch and at
both ends of every fixed segment:

- A piece is named ``<chain>_<index>``. The chain name is ``chain<i>``, with
  ``i`` the position of its scan-in port in ``design.scan_in``, and the index
  counts pieces from 0 at the scan-in port.
- Each piece holds one clock group, given by ``+ PARTITION <group>``.
- The first piece starts at ``+ START PIN <scan-in port>`` and the last stops
  at ``+ STOP PIN <scan-out port>``. A piece that ends at a latch stops at
  the latch's data pin, and the next starts at its output pin. A piece that
  ends at a segment stops at the entry link buffer's input pin, and the
  segment's piece starts at that buffer's output pin. The piece after a segment starts
  at the last stage's scan output, where the segment's piece stops. Where a
  latch is followed at once by an entry link buffer, the pieces join at the
  latch, and the buffer is an ordinary cell on the link. Every other link
  buffer is an ordinary cell on its link. No
  piece is written without an element: a segment at a chain's start or
  end, or next to another segment or a latch, joins its neighbour
  directly.
- Free elements are listed under ``+ FLOATING`` and segment stages under
  ``+ ORDERED``, in stitched order, each as ``<instance> ( IN <si> ) ( OUT
  <output> )``.

A later stage reads the SCANDEF of the one before it. It may reorder
FLOATING elements within their piece and move them between pieces of the
same partition when both chain lengths are kept. It never changes an ORDERED
list.

Report
------

``report.json`` has these keys, and ``report.txt`` gives the same facts as
text:

.. list-table::
   :header-rows: 1

   * - Key
     - Content
   * - ``stage``, ``top``, ``runtime_s``
     - the stage, the block and the wall time of the stage
   * - ``inputs``
     - each input file with its SHA-256
   * - ``chains``
     - per chain: name, scan-in, scan-out, bits, groups in order, latches,
       estimated or routed scan wirelength
   * - ``balance``
     - mean length, shortest, longest, largest deviation from the mean in
       bits and in percent
   * - ``latches``
     - per latch: name, master, source, sink, leaf net, its polarity, the
       phase in which it is transparent
   * - ``links``
     - per link: chain, source pin, sink pin, cells on it, length, slacks by
       mode and corner where timed, state (``ok``, ``fixed``, ``failing``)
       and, for a failing link, its reason
   * - ``excluded``
     - every sequential instance left out of the chains, with its reason
   * - ``changes``
     - counts of each change kind, and the added cell area in square microns

Every link that a stage leaves failing has one of these reasons: ``no
candidate meets the margins``, ``sink is dont-touch``, ``no legal site within
reach``, ``added-area cap reached``, ``functional regression removed``,
``driving net is dont-touch`` (a link into a free sink whose driving net is
dont-touch and carries no link buffer, as in a database stitched by another
tool), ``made failing by the reroute`` (a link with no cells of its own that
was at or above the target before the ECO route and is below 0 after the
last round), ``port net cannot be split`` (see Bare scan-out ports), and at
``cts`` only ``within the estimation error, left to route``. ``sink is
dont-touch`` is given only for a link into a dont-touch sink that carries no
link buffer.

The standard-cell area that the cap and the bar are taken from counts
every instance with a signal pin, so SRAMs, filler, tap, end-cap and decap
cells are left out.

Every link can take hold cells, whatever its sink: an SI pin, a lockup
latch's data pin or a scan-out port. A string before a scan-out port is
placed as near the port's pin as it fits within the core.

Checks
------

``check`` traces every chain in the netlist from its scan-in port. From each
net it follows every path through buffers, inverters and delay cells,
counting inversions, until it reaches a scan sink: an SI pin of a scan
element, the data pin of a latch, or a scan-out port. Exactly one scan sink
must be reachable from each scan output. The trace then continues from the
element's scan output, or from the latch's output. The check fails when:

- the traced order of elements differs from the SCANDEF's, or a chain has
  more or fewer bits than the SCANDEF says
- an element's scan pins or output differ from those the SCANDEF lists
- a chain changes clock group without a lockup latch, or has a latch where
  the group does not change
- a latch is not transparent in the phase that the lockup table gives for
  its source and sink, after the leaf polarity of its clock net
- a chain ends anywhere but its scan-out port, forks, or loops

``check --structure`` judges the cells that the tool added:

- Every instance with the reserved prefix takes its data input only from a
  scan output, a scan-in port or another such instance, and drives only SI
  pins, latch data pins, scan-out ports or other such instances. A scan-out
  port reached through buffers that serve nothing else counts as a scan-out
  port. A latch's clock pin is on a clock net.
- Every net of the base netlist reaches the same loads in the checked
  netlist, except that an SI pin, a latch data pin, a scan-out port or a
  link buffer's input may sit behind a string of prefixed cells that starts
  on the same net, and a prefixed net, or a net whose only load is a
  scan-out port, may be driven through a string of prefixed cells from its
  former driver.
- No instance of the base netlist is missing, except a tie cell that fed
  only scan-out ports. No instance of the checked netlist is new unless it
  has the prefix, and no base instance changed its master other than to
  another flavor of ``route.vt_order`` (the same name with another suffix),
  which the route stage's setup and hold recovery may make. Filler, tap and
  other instances with no signal pin are left out of the comparison.

``measure`` gives chain lengths and balance, the latches at every group
change, the added cell area (the area of every prefixed instance), and the
scan-connection wirelength.

Scan-connection wirelength is the routed length that serves only scan
loads. A scan load is an SI pin, a latch data pin, a scan-out port, or the
input of a buffer, inverter, delay cell or latch whose own loads are all scan
loads, found transitively. Each routed net is read as a tree of wire
segments from its driver. A segment counts when every pin below it is a scan
load. A net that feeds functional logic therefore counts only its scan
branches, from their branch point. The same command measures the baseline
and the tool's result. A net that has loads but no routed wire is an error,
not a zero.

``shiftsim`` writes a testbench from the SCANDEF and the netlist, and
simulates the netlist with the platform's cell models and the SRAM model.
By default it simulates the part of the netlist that decides shifting: the
scan elements, the lockup latches and the whole fan-in of their scan-in,
scan-enable and clock pins, with every element's data pin driven to X, so
that an element that does not see scan-enable at 1 fails. ``--full``
simulates the whole netlist, which takes about an hour at full size.
With ``test_mode`` and ``scan_enable`` at 1 it loads a random pattern into
every chain, checks the scan output of every element by instance name with
its polarity, then unloads every chain and checks the stream. An all-zero
load and one load for each bit of the element index follow, so that two
swapped elements are always told apart. A bit is
checked only after enough clocks that it cannot be left from before the load.

Margins and sizes
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - scan elements of the packet buffer
     - about 7,000
     - flops at about 15% of 45,000 cells
   * - chain length
     - about 875 bits
     - 7,000 elements over 8 chains
   * - balance bar
     - 2% of the mean, 17 bits
     - the place stage cuts to within one bit, and later stages keep the
       lengths
   * - lockup latches
     - about 4
     - one at each group change in a sequence of 5 groups over 8 chains
   * - shift hold uncertainty
     - 10 ps
     - A rising SDFH link with no skew has 19 ps (SLVT) to 31 ps (RVT) of
       hold margin at the fast corner. Launch and capture use the same edge
       of one tester clock, so edge jitter cancels. 10 ps leaves 9 ps on the
       fastest link, so that most links inside one tree close without a cell
   * - estimation error before routing
     - 8 ps
     - the difference between estimated and extracted hold slack on short
       links; ``cts`` fixes only links predicted below minus this figure
   * - hold target at ``route``
     - 5 ps
     - An ECO route moved slack by up to 7 ps on nets that it rerouted.
       Hold cells are inserted on the SI side, so only the link's own last
       branch is rerouted, and the target covers that shift
   * - setup margin
     - 5% of the period
     - a hold cell must leave the slow-corner shift setup of its link and the
       functional setup of the driving net's other loads above this
   * - added area cap
     - 2% of the standard-cell area without fillers, taps, end caps and
       decaps (153 um2 on baseline 5)
     - every prefixed cell counts against it: link buffers, lockup latches
       and hold cells of all three stages. The place stage's link buffers
       and latches took 13.9 um2 on the packet buffer (the tool run record,
       run 5), which leaves room for about 1,350 HB4xp67 cells (0.102 um2
       each)
   * - link isolation limit
     - 20 um
     - A link left on a functional net can lose its load after the
       post-tree hold repair has counted it, when a later repair buffers the
       link or routing shortens it, and the functional paths then lose
       the clock-to-output delay that the repair sized its buffers for. The
       run record "Packet buffer netlist drop: traces of the new functional
       hold misses at the fast corner" found 4.9 ps more fast-corner clock
       to output on a flop whose net kept about 45 um of link wire, about
       0.11 ps a micron. A link of 20 um can take about 2.2 ps from a
       functional path, a fifth of the flow's 10 ps hold repair margin. On
       the packet buffer's full-size cts stages (the release run's repeat
       at 9489e4d and drop run 1) 70 and 107 links are above 20 um with a
       functional load on their source net, which take 5.1 and 7.8 um2 of
       buffers, about 0.1% of the standard-cell area. The counts are 145
       and 294 above 10 um and 21 and 26 above 45 um. An isolated link no
       longer shares its source net's route, so its wire counts in full as
       scan-connection wire, and a lower limit costs scan wire as well as
       area
   * - run time
     - ``place`` 3, ``cts`` 5, ``route`` 20 minutes
     - one ECO detailed route at this size takes about 15 minutes

CTS stage
---------

Clock arrival of every element at the fast and slow corners is read in
shift mode, with the scan clock through every clock mux. A stage fails when
its shift session leaves any SI pin, latch data pin or scan-out port
unclocked, because such an endpoint would never be fixed and never be
listed. Each session reads one corner, because a session with several
corners mixes their clock latencies, and the two run in parallel.

The predicted hold slack of a link is the source's clock arrival plus its
clock-to-output delay at the fast corner, plus the wire delay of the link,
less the sink's clock arrival, its hold time and the shift hold
uncertainty. The common part of the two clock paths is taken from the tree,
so that its pessimism is removed. The wire delay per micron and the extra
delay per micron of load on the source are fitted, at every run, to the
slacks that the session reports for the links as they stand.

Each FLOATING piece is reordered by 2-opt and or-opt, and elements are
swapped between pieces of the same partition where both chain lengths are
kept. The cost is the wire length plus 25 um for each hold cell that a link
would need, a figure chosen from a sweep of 0 to 100 um on the packet buffer
that gave the fewest failing links for the least wire. Latches stay between
the same pieces and are re-created on the right leaf net where their source
changed. Long links from nets with functional loads then get their
isolation buffers (see Isolation of long links). Links whose predicted hold
deficit is larger than the estimation error get their hold cells next, so
that the stock router routes them, and
links within the estimation error are left to ``route`` with the reason
``within the estimation error, left to route``. A string behind a link
buffer is put on the site grid just left of the buffer, or further left
until it is 0.5 um from every dont-touch instance. Any other string is put
just before its sink, before the place of a latch made at this stage, or
in the core row nearest the pin of a bare scan-out port. An exit buffer
whose sink the reorder changed is moved just before its new sink. New and
moved cells are legalized with every other cell locked. The report adds a
``hold`` section with the fitted figures and the count of links below zero
before and after the reorder and after the hold cells.

With ``--facts``, the stage also needs the two sessions' results, under the
key ``timing`` of the facts file.

Isolation of long links
~~~~~~~~~~~~~~~~~~~~~~~

The kit's scan flops have only a QN output, so a scan link leaves its
source on the net that also feeds the source's functional logic. A long
link is then a large load on a functional driver. The stock hold repair
after the tree counts that load when it sizes the hold buffers of the
functional paths, and when a later repair buffers the link or routing
shortens it, those paths lose the clock-to-output delay that the repair
counted on. After the reorder, and before hold cells are chosen, every such
link gets an isolation buffer of master ``cells.link_buffer``, so that its
wire hangs on a net of its own.

A link is isolated when all of these hold:

- its source is a scan element, not a scan-in port, a lockup latch or an
  entry buffer;
- its source net is not dont-touch and has a functional load;
- its length is above ``cts.isolate_link_um``;
- the pin that moves onto the buffer's output is not on a dont-touch
  instance, and is not a scan-out port on a net of its own name;
- the buffer fits within the added-area cap.

The source net is the net that the source drives the link from, behind the
netlist's own buffers and inverters on the link, up to the first cell with
the reserved prefix. A functional load is any load other than an SI pin, a
latch data pin, a scan-out port, an instance with the reserved prefix, or a
buffer or inverter whose own loads are all such loads. The length is the
link's length in the report, the link cost of the Place stage between the
centres of the source and sink cells. Where a prefixed cell already sits on the
link, the length is the link cost from the source to that cell, so a link
that already starts at a link buffer keeps it and gets no other.

The buffer's input is connected to the source net, and its output drives a
new net that takes over the next load of the link: the SI pin, the latch
data pin, the scan-out port or its port buffer, a segment's entry buffer or
a link buffer. The buffer is placed just right of the cell that drives the
source net, as a lockup latch is placed beside its source, and is legalized
with the other new cells. Its name (see Synchronizers) makes it a link
buffer to the later stages, so hold cells of the link go behind it, on the
sink side, and never between it and the source. The stage that makes the
buffer places the link's hold cells before the sink, as on a link with no
link buffer, and a later stage places them beside the buffer, as behind any
link buffer. The buffer is never moved, removed or swapped, and a later
reorder keeps it with its source. It counts as added area and as a scan
load.

Links are taken from the longest down, so that the cap leaves out the
shortest. Every link above the limit with a functional load on its source
net that is not isolated is listed with one of these reasons: ``source is
not a scan element``, ``source net is dont-touch``, ``sink is
dont-touch``, ``port net cannot be split`` and ``added-area cap reached``.

The predicted hold slack of an isolated link takes the source's load term
(see the hold prediction above) over the wire to the buffer only, and adds
the buffer's fast-corner delay read from Liberty as a hold cell's is, at
20 ps of input slew and twice the largest SI pin capacitance. On the link's
wire the buffer is slower than that, so the prediction errs toward more
hold cells.

The report adds an ``isolation`` section:

.. list-table::
   :header-rows: 1

   * - Key
     - Content
   * - ``limit_um``, ``master``, ``delay_ps``
     - the limit, the buffer master and the delay that the prediction
       takes for it
   * - ``buffers``
     - every isolation buffer: ``name``, ``chain``, ``source``, ``sink``,
       ``length_um``, the source net (``net``) and its functional loads
       (``functional_loads``, each pin as ``instance/pin`` or a port name)
   * - ``count``, ``area_um2``
     - the number of isolation buffers and their area
   * - ``left``
     - every link above the limit with a functional load that was not
       isolated: ``chain``, ``source``, ``sink``, ``length_um`` and
       ``reason``

Route stage
-----------

1. Extract parasitics and time four mode and corner pairs in parallel
   sessions: shift fast (hold), shift slow (setup), functional slow (setup)
   and functional fast (hold).
2. For each scan link whose hold slack is below the target, choose the
   fewest cells from ``cells.hold`` whose fast-corner delay covers the
   deficit. The link must keep its slow-corner shift setup margin, and the
   driving net's other loads must keep their functional slow-corner setup
   margin and fast-corner hold slack, both with the SI pin's load replaced by
   the cell's. Among strings of the same length, a string whose masters
   all have an instance in the input database comes before one that
   brings a master new to the block, because the ECO route reuses the
   stored pin access of a like instance (see below) and runs pin access
   over the whole block for a new master. Remaining ties go to the
   smaller area.
3. Insert the cells on the sink side only, behind the link buffer where the
   link has one and in front of the net of a bare scan-out port (see Bare
   scan-out ports), at the nearest legal sites away from nets whose
   functional slack is within the margin and from dont-touch instances. A
   link buffer is known by the names that the Synchronizers section gives,
   so that hold cells are never taken for one.
4. ECO route: incremental global route, the wires of the touched nets and of
   the nets whose pins sit beside new cells destroyed, dont-touch nets
   excepted, detailed route inside the window around them, fill.
5. Re-extract and re-time. Each functional endpoint is compared with the
   no-edit rerun, and the cells behind any endpoint that got worse are
   removed and their links reported. A second round runs only for leftovers
   and is reported as over the time budget.

The input is a routed database with its filler cells (``6_final.odb`` of
the flow) and the SCANDEF of ``cts``, or of ``place`` in a flow without
``cts``. ``route --no-edit`` may run without a SCANDEF, as on the
baseline's routed database, whose chains the tool did not make; its report
then lists no links and no ``scan.def`` is written. The stage writes the
stage outputs, with ``result.odb`` routed and filled. ``changes.tcl`` holds
the cell changes only (add instance, add net, connect, disconnect, and the
master swaps of Functional setup recovery and Functional hold recovery),
and its
replay reproduces ``result.v``. The wires come from the ECO route.

An input database with a signal net of two or more pins and no wire is bad
input (``database is not routed``).

Extraction uses OpenRCX with ``route.rcx_rules`` and writes
``parasitics/<corner>.spef`` for the slow and fast corners. The platform's
rules file holds one process corner, so both files come from one extraction
of each database. Each timing session loads one corner's Liberty, that
corner's SPEF and then the mode's SDC with ``::clock_tree_built`` set to 1,
so that an I/O budget taken from the routed tree's clock arrival (as the
test blocks' ``at_mean_arrival`` takes it) sees the tree's wires, and writes
the slack of every endpoint that it times: in shift mode every SI pin, latch
data pin and scan-out port, in functional mode every endpoint. A link whose
sink is unclocked in the shift session stops the stage, as at ``cts``.

The fast-corner delay of a string of hold cells is read from Liberty at
20 ps of input slew, each cell driving the next and the last driving twice
the SI pin's capacitance, the smaller of rise and fall. A string's cells
are put in the order that delays most. The slow-corner delay that the shift
setup margin is checked with takes the larger of rise and fall.
The driver's change in delay is its steepest load slope in Liberty times the
difference between the first cell's input capacitance and the SI pin's.
A bare scan-out port counts as the largest SI pin capacitance of the block.
Behind a link buffer, and before a bare scan-out port that keeps its net,
the string drives the sink's net in place of its former driver and has a
net of its own at its input, so it changes no other load.

A string is placed in one free stretch of a row, on the site grid, as near
to its link buffer, or to its sink where the link has none, as it fits
within 10 um (Manhattan, centre to centre). Filler cells count as free. A
stretch must keep 0.5 um from every cell in its row on a functional path
whose slow-corner setup slack is below ``margins.setup_margin_ps``, and
0.5 um in any direction from every dont-touch instance. A string before a
bare scan-out port is searched from the core row point nearest the port's
pin. The ECO route destroys the wires of the net that the string starts on
or drives, of the new nets, and of every net other than a clock net on a
cell that lies in the same row within 0.5 um of a new cell, except
dont-touch nets. A clock net is left routed because its reroute would move
the clock arrival at every flop it feeds. A change list that would destroy
the wires of a dont-touch net stops the stage.

The detailed route runs inside the window around the rerouted nets: the
bounding box of their pins, of their global-route guides and of the new
cells, widened by 2 um and snapped to the gcell grid. The die area and the
gcell grid are set to the window for the detailed route and put back after
it, so that the router's workers tile the window only. A net that keeps its
wires and whose guides leave the window gets, for this route, one guide on
each of its layers over its guide extent inside the window, because guides
cut to the window can fall apart and the router stops on a piece that
reaches none of the net's pins (DRT-0218). The router leaves a net with
wires alone in its incremental passes and reroutes it only to repair a
violation, inside the window. The session fails if a wire of a net clear of
the window changes. A window over more than 60% of the die, or one whose
rerouted nets reach a port, is routed as the whole die with the input's
guides.

Each new cell takes the pin access class of an unmoved instance of the same
master, orientation and offsets to the preferred tracks of its pin layers
and the layer above, which is the class that the router's own pin access
gives it. The confined route then uses the access points stored in the
database instead of running pin access on the whole block. Where a new cell
has no such instance, the router runs its own pin access. A confined route
that fails, reruns in the session included, is run again on the whole die
in a fresh session, and the report keeps the failure.

A net that reaches a port is never rerouted for lying beside a new cell. A
run with nothing destroyed and nothing added, such as a no-edit rerun, has
no detailed route and reports the input's figures: the violations recorded
by the detailed route that made it (its DRC markers) and its routed wire
length. An input without such markers then stops the stage.

A detailed route that stops on a pin without access point (DRT-1231) writes
nothing, so it is run again in the same session, at most twice: inside a
window moved by four gcells down and left, so that the workers are cut
differently, or, where the window cannot move or the whole die is routed,
with the wires of the nets on that pin's instance destroyed as well,
dont-touch nets excepted (its clock net only when the stopped pin is on
it).

An endpoint "got worse" when its slack after the edits is below the no-edit
rerun's by more than 1 ps and below the functional margin
(``margins.setup_margin_ps`` for setup, 0 for hold). The no-edit rerun is
the same steps with an empty change list, on a copy of the input, run in
parallel with the edited one. ``route --no-edit`` runs only that, writes its
result as the stage outputs with an empty ``changes.tcl``, and is the
reference of the bars (see Judging the bars).

The cells of a link are behind an endpoint that got worse when the driving
net, a new net or a net rerouted beside one of its cells lies on that
endpoint's worst path. An endpoint with no such link is listed as
unexplained, and no cell is removed for it. The second round starts again
from the input database with the whole change list: the cells behind a
regression taken out, and a longer string for every link that the first
round left below the target, including a link that the reroute alone made
fail. Endpoints that got worse in the second round are reported and not
acted on.

The target decides which links get cells. After the ECO, a link is
``failing`` when its fast-corner hold slack is below 0, and keeps the reason
given when its cells were chosen, or ``no candidate meets the margins`` when
its cells fell short, or ``made failing by the reroute`` when it had no cells
of its own. In a ``--no-edit`` run every link below the target is
``failing`` with the reason ``no-edit rerun``.

The report adds a ``route`` section: the failing scan links and the worst
shift hold slack at the fast corner before and after, the functional worst
and total negative slack of both modes and corners before, after and in the
no-edit rerun, the count of endpoints that got worse and the links whose
cells were removed for them, the ECO route's wirelength, violation count
and run time, and whether a second round ran. Each link in ``links``
carries its slacks before and after.

.. list-table::
   :header-rows: 1

   * - Key of ``route``
     - Content
   * - ``links_before``, ``links_after``
     - shift links, those below 0 and below the target, the worst and the
       total negative fast-corner hold slack
   * - ``timing``
     - for ``before``, ``no_edit``, ``round1`` and ``round2`` where run, the
       endpoint count, WNS, TNS and unconstrained endpoints of each session
       (``shift_fast_hold``, ``shift_slow_setup``,
       ``functional_slow_setup``, ``functional_fast_hold``)
   * - ``endpoints_worse``, ``worse``, ``worse_unexplained``,
       ``removed_links``
     - the endpoints that got worse with their slacks and links, those with
       no link, and the links whose cells were removed
   * - ``eco``
     - for each ECO run, ``wirelength_um``, ``violations``, ``runtime_s``,
       the rerouted nets, the window (``window_um``, ``confined``), whether
       the stored pin access served (``stored_access``), the failure of a
       confined route that was run again on the whole die
       (``confined_failure``), the detailed-route attempts and the
       instances that stopped it, and the
       times of the global route, detailed route, fill, re-extraction and
       re-timing (``global_route_s``, ``detailed_route_s``, ``fill_s``,
       ``extraction_s``, ``timing_s``)
   * - ``rounds``, ``second_round``, ``over_budget``
     - the rounds run, and whether the stage went over its time budget
   * - ``hold_cells``, ``hold_cell_area_um2``, ``tool_area_um2``,
       ``area_cap_um2``
     - the cells added at ``route`` and the prefixed area against the cap

The slacks of a link are ``shift_fast_hold_ps_before``,
``shift_slow_setup_ps_before`` and the same keys ending in ``_after``, in
picoseconds.

Functional setup recovery
~~~~~~~~~~~~~~~~~~~~~~~~~

The stitched netlist goes through global placement again, so the tool's
layout and the reference's differ on paths that the tool never touched. A
path above the flow's repair margin is left as placement put it in both,
and such a group can end a few picoseconds below the reference's (the
crossings group of the packet buffer by 4.9 ps, the parser's core clock by
4.2 ps). ``route --setup-reference REPORT`` closes that gap with no cell
added and no wire changed.

Every timing session of the functional slow corner also writes the worst
slack of each path group (each clock's own group, ``path delay`` for the
set_max_delay paths, and the others that the SDC makes, the unconstrained
group excepted). A path to a latch data pin is left out, as in the bar,
because a borrowing lockup latch reads 0 ps by construction. The report keeps them under ``route.groups`` for each
timing run (``before``, ``no_edit``, ``round1``, ``round2``,
``recovered``). ``REPORT`` must be the ``report.json`` of a ``route
--no-edit`` run with groups under ``no_edit``, or the stage stops with bad
input, as it does when ``route.vt_order`` is missing, when it is given
with ``--no-edit`` or ``--facts``, or when a group of the reference has
no path in the design's functional timing before the edits (a reference
of another design).

After the last ECO round, each group whose worst slack is below the
reference's gets a target of the reference's slack plus 2 ps, because the
two results are timed on their own extractions. One session with the slow
corner's Liberty of every flavor, the functional SDC and the final round's
slow SPEF then repeats one step: on the worst path of each group below its
target, every cell that may change takes the next faster flavor in
``route.vt_order``, and the group is timed again. A cell may change when it
is combinational (a buffer and an inverter count), the slow Liberty holds
its master with the next suffix, it is not dont-touch, it does not carry
the tool's prefix and no clock arrives at any of its pins as a clock (it
is in no clock network, clock-as-data gates included). Flops, latches and
clock gates never change, so no scan link's launch moves. The step stops
for a group when it reaches its target or when its worst path holds no
cell that may change (the group is reported ``stuck``), and for all groups
after 2,000 swaps. The flavors share a footprint and pin shapes, so the
swaps are replayed on the final database by ``swapMaster`` with no new
placement or routing. The timer names an instance without the database's
escapes before brackets, so a frozen instance is known by either name and
a swap is written under the database's name.

The result is timed in all four sessions with the final round's
parasitics. A functional endpoint at the fast corner below 0, or a scan
endpoint below the hold target, that is more than 1 ps worse than before
the swaps fails hold. The swaps on the worst hold path of each such
functional endpoint are undone, every swap when a scan endpoint fails, and
the result is timed again. Swaps that still leave a failure after a second
undo are all dropped. The swaps that stand are added to ``changes.tcl`` as
``swap_master`` entries, the endpoint comparison with the no-edit rerun is
made again on the recovered result, and ``route.recovery`` records, for
each group, the reference's slack, the target, the slack before and after
and whether it was stuck (``groups``, each with ``reference_ps``,
``target_ps``, ``before_ps``, ``after_ps`` and ``stuck``), with the swaps
kept by flavor (``by_flavor``, ``swaps``) and those undone (``undone``).
The leakage of a faster flavor is higher, which no bar judges.

Functional hold recovery
~~~~~~~~~~~~~~~~~~~~~~~~

The stock hold repair of the flow works each functional path to its own
margin on its own estimates, and routing can take a path that it left
just above the margin below zero at the fast corner (six SRAM write-data
pins of the packet buffer in the release run of 2.0.0, with no tool cell
on their paths). With ``--setup-reference``, after the setup recovery, the
stage closes such misses with no cell added and no wire changed, by a
slower flavor on the path.

It takes the fast-corner functional timing of the result so far (after
the setup recovery's swaps, or of the last ECO round when there were none)
and every functional endpoint below 0 ps in it. The endpoint's worst hold
path is read from the endpoint back: its data part runs to the first
sequential instance (the launching register) and stops there, or at a
port. Its cells are tried in order, the launching register first and then
the cells from it toward the endpoint, and the first that may change takes
the next slower flavor in ``route.vt_order`` (the flavor before its own).
A cell may change when the fast Liberty holds its master with that
suffix, it is not dont-touch, it does not carry the tool's prefix, it is
not the endpoint's own instance and it is not a macro, a clock gate or a
tie cell. A flop may change here, because a slower launch only adds delay
to every hold check it starts, its own scan link's among them. Each
endpoint gives at most one swap, and a cell is swapped once. The timer's
names lack the database's escapes before brackets; an instance is matched
by its name with them removed.

The swaps are replayed on the database of the result so far and the result
is timed in all four sessions with the final round's parasitics. They
fail when a functional path group ends below its floor at the slow corner,
the floor being its slack before the hold swaps or, where lower, its
target of Functional setup recovery (reference plus 2 ps) for a group that
the reference names and 0 ps for one it does not; when a functional or
shift endpoint at the slow corner below 0 is more than 1 ps worse than
before; or when an endpoint fails hold as in Functional setup recovery
(functional below 0, scan below the hold target, more than 1 ps worse than
before). A setup failure undoes every hold swap; a hold failure undoes
the swaps on the worst hold path of each failing functional endpoint, or
every swap when a scan endpoint fails; the result is timed again, and
swaps that still leave a failure after a second undo are all dropped. The
swaps that stand are added to ``changes.tcl`` as ``swap_master`` entries,
the endpoint comparison with the no-edit rerun is made again, and
``route.hold_recovery`` records the failing functional endpoints at the
fast corner before and after (``endpoints_before``, ``endpoints_after``),
the worst slack before and after (``worst_before_ps``,
``worst_after_ps``), the swaps kept (``swaps``) and undone (``undone``),
and each kept swap with its endpoint and that endpoint's slack before and
after (``cells``: ``instance``, ``from``, ``to``, ``endpoint``,
``before_ps``, ``after_ps``). ``route.groups`` and ``route.timing`` gain
``hold_recovered``. Without ``--setup-reference`` the step does not run.

Judging the bars
----------------

.. list-table::
   :header-rows: 1

   * - Bar
     - Judge
   * - shift hold zero at the fast corner on scan paths, bar a listed few
     - signoff timing in shift mode after extraction, 5% derate, endpoints at
       SI pins, latch data pins and scan outputs
   * - a lockup latch at every domain or edge change, every length within 2%
       of the mean
     - ``check`` and ``measure`` on the final netlist
   * - scan-connection wirelength at least 10% below the baseline's
     - ``measure`` on both final databases
   * - functional setup and hold, DRC and overflow no worse than a rerun
       with no edits
     - signoff in fresh processes, against the empty-change ECO steps run on
       the baseline's routed database (``route --no-edit`` without a
       SCANDEF), which is the reference; the same steps on the tool's own
       routed database, with the SCANDEF of ``cts``, isolate the effect of
       ``route``
   * - added cell area at most 2% of the baseline's standard-cell area
     - the prefixed cells of all three change lists
   * - functional logic equal to the baseline's with ``scan_en`` and
       ``test_mode`` at 0
     - signoff's equiv
   * - added cells only on scan paths
     - ``check --structure``
   * - every chain shifts end to end in the SCANDEF's order
     - ``shiftsim`` on the final netlist

"No worse" is read figure by figure, with no tolerance: at the slow
corner, the worst functional setup slack of each clock's group to flops
and ports (a borrowing lockup latch's data pin reads 0 ps by construction
and is listed beside it) and of the group of set_max_delay paths between
the clocks is at least the reference's; at each corner, the worst
functional hold slack is at least the reference's, and the failing
endpoints and their total negative slack are no more than the
reference's; signoff's routing check passes with no more router markers
than the reference, the ECO routes end with none, and the global route's
overflow is no more than the baseline's. ``flow/bars.py`` writes these
verdicts from the run's reports. The endpoint rule of the route stage
(1 ps and the setup margin, see ``route``) decides only what the stage
removes; it does not judge the bar.

The shift hold bar is met when sign-off finds no failing scan endpoint, or
when every failing endpoint that it lists is the sink of a link that
``route`` leaves failing with a reason that shows no cell can fix it:
``sink is dont-touch``, ``driving net is dont-touch`` or ``port net cannot
be split``. Every other reason names a limit of the search or of the cap,
not of the link, so its endpoint misses the bar. An endpoint with no hold
check in shift mode cannot be judged and misses it too. Endpoints are
matched to link sinks by name, with the backslashes before brackets that
the database keeps and the timer drops taken out of both. The scan report
counts as endpoints the SI pins, the latches' data pins and one scan-out
port for each chain.

Netlist drop
------------

A netlist drop is a new revision of a block's netlist that the place stage
stitches again. It keeps the earlier order wherever it still holds, so that
pattern generation and the earlier timing closure of the chains carry over.

Inputs
~~~~~~

``place`` takes the earlier SCANDEF (``--scandef``) and, as its own input,
the earlier netlist (``--earlier-netlist``): the flat Verilog netlist at the
stitching point from which the earlier chains were stitched, before any
scan connection was made. The earlier netlist is read with the same Liberty
and configuration as the new one, and its scan elements and clock groups are
found by the same rules, without the configuration's patterns having to
match in it. The patterns are not applied there at all, because they name
the new netlist's instances: every instance of the earlier netlist whose
master has a scan form and whose clock pin traces to a clock root is an
earlier element, and any other sequential instance is none. The earlier
SCANDEF is checked against the earlier netlist: an element that is not a
scan element of the earlier netlist, an element listed twice, or a chain
that does not start and stop on the configured ports is bad input. Earlier
elements whose names the new netlist lacks are listed in the report, not
rejected. Without ``--earlier-netlist`` the new netlist serves as the
earlier one, so every SCANDEF element must then be a scan element of it, as
for a stage that is run again on the same netlist. ``--earlier-netlist``
without ``--scandef`` is bad input.

Matching
~~~~~~~~

Every element of the new netlist is matched to at most one element of the
earlier one, and the other way round.

1. By name: a new element whose instance name is an earlier element's is
   matched to it.
2. By connection: each element still unmatched is given its fan-in set and
   its fan-out set. The fan-in set holds every object reached backwards from
   the element's data pin through combinational instances (every input pin
   of each) up to the first register stage: the output of a sequential
   instance or a macro, or an input port. The fan-out set holds every
   object reached forwards from the element's outputs through combinational
   instances up to the first register stage: an input pin of a sequential
   instance or a macro, or an output port. Both are traced through
   functional pins only. SI and SE pins, clock pins, scan-in and scan-out
   ports, the scan-enable, test-mode and scan-clock ports, constant drivers
   and instances with the tool's prefix are never entered or collected. An
   object is written as the earlier netlist's name of an element or macro
   that is matched, as its own name for a port or for another sequential
   instance whose name both netlists hold, with the pin name for a macro
   or a port bus bit. An object that is none of these is counted as
   unmatched and not named.
3. An unmatched new element and an unmatched earlier element are
   candidates when they have the same clock group, the same effective edge,
   masters with the same Liberty ``ff`` function (``next_state``,
   ``clocked_on``, ``clear`` and ``preset`` over the pins' roles) and the
   same polarity, and equal fan-in and fan-out sets with equal counts of
   unmatched objects. At least one of the two sets must name an object.
   Candidates fall into classes of equal keys. A class of exactly one new
   and one earlier element is matched. In a larger class, the index tuple
   of each name (every bracketed number in it, in order, so that
   ``g_egress[2].u_fifo.memory[3][17]`` gives ``(2, 3, 17)``) breaks the
   tie: a new and an earlier element with the same tuple are matched when
   no other member of the class on either side has that tuple. The rest of
   the class stays unmatched in this round.
4. Macros are matched as elements are, by name and then by connection,
   but are never chain members. A macro's fan-in set is traced from all its
   input pins but the clock, and its fan-out set from all its outputs. Two
   macros are candidates when they have the same master and equal sets, in
   place of the clock group and function of an element. Steps 2 to 4 are
   repeated, with the sets written again from the matches so far, until a
   round matches nothing, so that a renamed unit is matched from its
   boundary inward.

An element left unmatched is a new element and is ordered as any other.

Kept links
~~~~~~~~~~

An earlier link runs from one SCANDEF element to the next in its chain,
whatever latch or buffer lies between them. It is eligible to keep when both
its ends are matched, both new elements are in one clock group, and neither
end is a stage of a synchronizer segment of the new netlist or matched to a
stage of an earlier synchronizer segment (see Configuration patterns). A
link into or out of a segment is never kept, because a segment moves as one
and its entry and exit links are made afresh.

The place stage first orders every chain of the new netlist as if there
were no earlier order (the fresh order). Two rules then cut eligible links,
in this order:

1. A link whose cost (see Place stage) is more than
   ``place.keep_link_multiple`` times the median link cost of the fresh
   order within the same clock group is cut (``longer than the fresh
   order's links``).
2. The remaining links join elements into pieces. The fresh wire of a
   piece ``e1 … ek`` is the sum of the fresh order's link costs into
   ``e2 … ek``, and its kept wire the sum of the costs of its own links. The
   fresh order's link into an element runs from the element before it in
   its chain, across a latch where there is one, or from the scan-in port
   for the chain's first element. The median of rule 1 is taken over the
   fresh order's links between two elements of the group. A
   piece whose kept wire is more than ``1 + place.keep_wire_fraction``
   times its fresh wire is cut at its costliest link (the first on a tie),
   and both parts are judged again (``more wire than the fresh order``).
   A piece of one element is a free element.

Each piece of two or more elements is an ORDERED piece. It moves as one,
keeps its direction and is written under ``+ ORDERED`` in the SCANDEF. The
chains are then cut, partitioned and ordered as usual around the pieces. A
piece is cut again where a chain's share of its group needs it (``chain
balance``), at the head size nearest the share. Every cut is listed in the
report with its two elements and its reason. The reasons for links that
were not eligible are ``end not matched``, ``end no longer a scan
element``, ``clock groups differ`` and ``synchronizer segment boundary``.

The chains keep their scan-in and scan-out ports, as they do on every
place stage run, since the ports come from ``design.scan_in`` and
``design.scan_out`` in chain order.

``cts`` reorders only FLOATING elements and never changes an ORDERED
piece, a kept one or a segment. A kept link that is predicted to fail hold
gets hold cells, as a link inside a segment does.

Configuration patterns
~~~~~~~~~~~~~~~~~~~~~~

Every setting that names instances is renamed with the drop. A pattern of
``rules.synchronizer``, ``rules.dont_touch`` or ``rules.exclude`` that
matches no instance of a stage's input database is bad input, at every
stage and not only on a drop, because a renamed unit would otherwise turn
its synchronizer stages into free elements with no segment and no link
buffer (``configuration pattern matches no instance``).

An earlier synchronizer segment is an ORDERED list of the earlier SCANDEF of
two or more elements that forms a stage chain in the earlier netlist (each
element's output drives the next one's data pin, directly or through at most
four buffers and inverters) and whose first element's data pin is driven
from outside its clock group (another group's register, a port or a
constant). A new element matched to a stage of such a segment that is not a
synchronizer stage of the new netlist, while it still drives the next
matched stage's data pin as a stage does, stops the stage (``matched to an
earlier synchronizer stage but is not one``): the configuration then misses
a renamed synchronizer. The last stage has no next one, so it is judged by
the stage before it and stops the stage when that stage's output still
drives its data pin. An element matched so whose chain to the next stage
is gone is not an error. It is ordered as a free element, and no link into
or out of it is kept (``synchronizer segment boundary``).

Report
~~~~~~

The place report on a drop adds the key ``drop``:

.. list-table::
   :header-rows: 1

   * - Key
     - Content
   * - ``matched_by_name``, ``matched_by_connection``
     - counts of new elements matched each way
   * - ``connection_rounds``
     - for each connection round, the elements and macros that it matched
       (``elements``, ``macros``)
   * - ``macros_matched_by_name``, ``macros_matched_by_connection``
     - counts of macros matched each way
   * - ``renamed``
     - every pair of an earlier name and the new name matched to it by
       connection
   * - ``new_elements``
     - count and names of the new elements left unmatched
   * - ``earlier_unmatched``
     - names of earlier elements matched to nothing
   * - ``earlier_links``, ``eligible_links``, ``kept_links``
     - counts of the earlier SCANDEF's links, of those eligible to keep and
       of those kept in the final order
   * - ``cuts``
     - every earlier link not kept: its two earlier elements and the reason
       (``source``, ``sink``, ``reason``)
   * - ``pieces``
     - count of ORDERED pieces kept and their bits (``count``, ``bits``)
   * - ``kept_wire_um``, ``fresh_wire_um``
     - the kept pieces' wire and the fresh order's wire over the same
       elements, by group and in all (``by_group``, ``all``), and under
       ``order`` the total estimated scan wire of the final order and of
       the fresh one, each summed from the scan-in ports through the
       elements to the scan-out ports

Changes from the plan
---------------------

The following differ from the architecture as first planned:

- A tool-owned link buffer is put on every link that meets a dont-touch net
  or instance at ``place``: the entry link into a synchronizer and the links
  inside it. The plan froze the entry link from ``cts`` on and left the
  inside links on the dont-touch net between the stages, so a link that the
  clock tree skewed could never be repaired, although one delay cell would
  repair it. The full-size run with the place stage showed such inside
  links failing shift hold by up to 8.2 ps.
- Functional timing, DRC and overflow are judged against the empty-change
  ECO steps run on the baseline's routed database. A rerun on the tool's
  own database already holds the edits of ``place`` and ``cts`` and would
  hide their cost. The rerun on the tool's database is kept to isolate the
  route stage.
- On a netlist drop, the plan compared a kept piece's wire with the fresh
  order's over the same elements without saying how a scattered set is
  measured. The fresh wire of a piece is the sum of the fresh order's links
  into its elements after the first, which counts one link for each of the
  piece's own links.
- An earlier synchronizer segment is recognized from the earlier SCANDEF
  and netlist by structure (a stage chain whose first stage's data comes
  from outside its group), because the configuration's patterns are renamed
  with the drop and need not match the earlier names. A stage chain inside
  one group, such as a shift register kept in an ORDERED piece, is not one.
- A configuration pattern that matches nothing is bad input at every
  stage, not only on a drop.
- The place stage may connect the unconnected SI pin of a dont-touch
  element, since that connection is the stitching and no stage can stitch
  the element otherwise.
- A link whose source net feeds functional logic and that is longer than
  ``cts.isolate_link_um`` gets an isolation buffer at ``cts`` (Isolation
  of long links). The plan let a scan link share its source's functional
  net, and on the drop's full-size run the cts stage's order ended a chain
  with a 128 um link from a flop that also drives an SRAM's write data
  (drop run 1). The stock post-tree repair counted that link's 23 fF, put
  one hold buffer on the functional path and stopped, and once the link
  had been buffered and routed the path failed hold at the fast corner by
  3.1 ps.
- The route stage may swap functional cells to a faster flavor of the same
  footprint (Functional setup recovery). The plan changed nothing off the
  scan paths after routing, but the bar on functional setup compares the
  tool's own global placement with the reference's, and on both blocks one
  group above the flow's repair margin ended a few picoseconds below the
  reference with no tool cell on or beside its paths.
- The route stage may swap a functional cell, a launching flop included, to
  a slower flavor where a functional endpoint fails hold at the fast corner
  (Functional hold recovery). The plan left functional hold to the stock
  repair, but in the release run of 2.0.0 it left six SRAM write-data pins
  of the packet buffer failing by up to 3.8 ps, with no tool cell on their
  paths, where the reference passes them.

Routed wire facts
-----------------

``measure`` reads the routed wire of each net from a JSON file written by a
Python script run in OpenROAD (``openroad -python``). The script decodes the
net's wire, exactly as stored in the database, into straight centre-line
segments and vias, and finds where each pin meets that wire. Every
coordinate and length is an integer in database units.

The file holds ``top``, ``dbu_per_micron`` and ``nets``, a list with one
record for every signal and clock net, or for the nets named by the caller:

.. list-table::
   :header-rows: 1

   * - Key
     - Content
   * - ``name``, ``type``
     - net name as stored, and its signal type
   * - ``routed``
     - true when the net has at least one wire segment or via
   * - ``length``
     - sum of the segment lengths, or null when ``routed`` is false
   * - ``segments``
     - list of ``{"layer", "from", "to", "length"}``, each ``from`` and
       ``to`` an ``[x, y]`` point
   * - ``vias``
     - list of ``{"name", "lower", "upper", "at"}``, with the two layers
       that the via joins
   * - ``links``
     - list of ``{"kind", "from_layer", "from", "to_layer", "to"}`` for a
       wire path that starts away from its junction point, of kind ``short``
       or ``virtual``. A link has no length.
   * - ``patches``
     - list of ``{"layer", "at"}`` for the router's minimum-area patches,
       with their anchor point only. A patch has no length.
   * - ``terminals``
     - pins that the wire itself names at a point (``instance`` and ``pin``,
       or ``port``, with ``at``). The router writes none.
   * - ``pins``
     - one record for every instance pin and port on the net

A pin record holds ``instance`` and ``pin``, or ``port`` for a block port,
with these keys:

.. list-table::
   :header-rows: 1

   * - Key
     - Content
   * - ``direction``
     - ``input``, ``output`` or ``inout`` as in LEF, or as declared for a port
   * - ``drives``
     - true for an output pin of an instance and for an input port
   * - ``layers``, ``location``
     - routing layers of the pin shapes, and the centre of their bounding box
   * - ``attach``, ``attach_layer``
     - the wire point nearest to the pin shapes and its layer
   * - ``distance``
     - Manhattan gap between that point and the nearest pin shape, 0 when
       they touch
   * - ``on_pin_layer``
     - false when the wire reaches none of the pin's layers, so that the
       attach point was taken on any layer
   * - ``touches``
     - list of ``{"layer", "at"}``, every wire point that lies on a pin
       shape of the same layer

A segment length is the centre-line length between two consecutive points of
a wire path. Wire end extensions are not counted, so the net length equals
the sum over its routing in DEF. The nearest point is searched only among
segments and via landings on the layers of the pin's own shapes. Where the
wire reaches none of them, every layer is searched. The router may reach one
pin at several points and leave the pin metal to join the wire pieces, which
is why every such point is listed. A net with pins and no wire has
``routed`` false and null attach points. It is never given a zero length.

``lulua_scan.openroad.wire_graph`` builds one net record into a graph. Its
nodes are ``(layer, x, y)`` points. Every segment is split at each segment
end, via landing, link end, attach point and touch point that lies on it. A
via joins its two landings, a link its two ends and a pin its attach point to
each of its touch points, all with length 0. Each pin maps to its attach
point, or to none when the wire does not touch it (no wire, or a distance
above 0). The routing tree of a net is the graph searched from the node of
its driving pin.
