Known issues
============

Every missed target, failing test, part not yet built and known weakness is
listed here with its reason. Figures name the run in ``runs/`` that made
them.

Not built yet
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - Release 2.0's run
     - Its run (``make pktbuf-all``, ``make pktbuf-drop-all`` and ``make
       parser-all`` side by side in one clean clone of the release commit,
       from an empty build folder, the packet buffer at the highest priority
       because the drop's tool branch waits for its route stage) was started
       and has not finished, so no bar table of 2.0.0 is recorded. The
       release record (``runs/release-2.0.md``) names the commit and the
       attempts before it, one of which lost the packet buffer's baseline
       route to the kernel's out-of-memory killer. The three blocks' latest
       full-size figures are the earlier runs and the route-stage reruns of
       ``runs/setup-recovery.md``.

Open targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - State
   * - Baseline slow-corner WNS between 5% and 10% of the period
     - Run 5 (``runs/pktbuf-baseline.md``), repeated by the release run:
       clk_core +87.0 ps (6.2%) and
       clk_eg +71.7 ps (6.0%) are within it; clk_in ends at +110.7 ps,
       10.2% of its new period of 1.09 ns, above it again (run 4: 10.4% of
       1.125 ns). The repair works clk_in's worst path to about the same
       slack at either period. The block was not rebuilt again for it.
   * - Baseline signoff (``--only timing,routing``)
     - Run 5, repeated by the release run: SIGNOFF FAIL on slack and
       electrical (and on crossings, see below). Four hold misses at the
       fast corner in functional mode and two in shift mode (worst
       -35.2 ps), where the stock stitcher linked a synchronizer stage's
       dont-touch QN net to an SI pin and the stock repair could not
       buffer it, and 16 pins over the 0.32 ns slew limit at the fast
       corner (worst 0.335 ns). Routing, clocks, constrained, exceptions,
       sdc, corners and parasitics pass.
   * - Functional setup of the crossings group against the reference
     - Release 1.0's run and its repeat at 9489e4d: +99.8 ps against the
       reference's +104.7 ps. The trace (``runs/pktbuf-crossings-trace.md``)
       found no tool cell, latch clock pin or changed scan load on or beside
       the group's worst paths, which sit above the flow's 85 ps repair
       margin in both layouts. The route stage's setup recovery (first
       attempt, ``runs/setup-recovery.md``) swapped 49 cells to faster
       flavors in a rerun of the route stage on the repeat's databases and
       took the group to +118.7 ps as sign-off reads it, with every other
       figure unchanged. The bar is met in that rerun; the release run of
       2.0.0 has not judged it yet.
   * - New functional hold misses at the fast corner
     - Release run and its repeat: three endpoints fail hold in the tool's
       result and pass in the reference (``flow/bars.py`` now lists such
       endpoints for setup at SS and hold at every corner). Their
       arithmetic is in ``runs/pktbuf-crossings-trace.md``.
       ``g_ingress[2].u_fifo.u_sync_read.q[3]`` D, -5.1 ps against
       +21.0 ps: the two synchronizer stages sit 3.3 um apart but on clock
       leaves that share only the root, so 18.2 ps less common-path
       pessimism is removed and the launch is 9.4 ps earlier. The net into
       the D pin lies between two stages and is dont-touch, so nothing may
       buffer it. No tool cell is on either clock path. SRAM pins
       ``u_banks.g_bank[3].u_ram/wd_in[9]`` (-1.8 ps against +16.6) and
       ``g_bank[2].u_ram/wd_in[23]`` (-0.7 against +27.8): the stock
       repair after the tree put no hold buffer or one on these paths
       where it put three or four in the reference, because their
       estimated slack was above its 10 ps margin, and routing took the
       rest. The tool added no cell beside them, and its route stage
       closes scan links only. A route-stage step that closes functional
       hold misses the stock repair left on nets that are not dont-touch
       would fix the two SRAM pins. Bar 4's hold figures are met all the
       same (worst -5.1 against -35.2 ps, 3 against 4 misses, 7.7 against
       81.3 ps in all).
   * - Signoff of the tool's database
     - Release run, on the route stage's result
       (``--only timing,routing,placement,structure,crossings,equiv``): 12
       of 13 checks pass, electrical and crossings among them. Slack fails
       on three functional hold misses at FF (worst -5.1 ps, 7.7 ps in all:
       one synchronizer D pin and two SRAM write-data pins, see New
       functional hold misses) and on the same two SRAM data pins in shift
       mode (worst -1.8 ps, not scan endpoints). Run 5's
       layout also failed electrical on 35 slew pins at the fast corner;
       the release run's, which differs from the cts stage on, has none.
   * - Header parser size of about 25,000 cells
     - The flow's synthesis gives 27,808 cells (6,121 registers), 11% over
       the plan. The size follows from the function (a 96-byte frame
       buffer, a 74-byte L3 window and a 476-bit descriptor held in four
       places), and nothing was added or cut to reach a size.
   * - Reduced header parser for CI
     - 11,042 cells and 2,865 registers, against 6,428 for the reduced
       packet buffer, because the frame buffer and the L3 window do not
       shrink with the line word. Its tool flow took 22 minutes on 4 cores
       on a shared machine (``runs/parser-reduced.md``); it is not in CI.
   * - Functional setup on the drop against its reference
     - Drop run 1 (``runs/pktbuf-drop.md``): clk_core +87.7 against
       +96.8 ps, clk_in +112.8 against +116.8 ps and the crossings group
       +97.5 against +113.3 ps. The cause is the one of start 5's crossings
       group: the worst paths lie above the flow's 85 ps repair margin in
       both layouts, and clk_core's is only 2.7 ps above it, where the
       repair stopped. A rerun of the route stage with the setup recovery
       on drop run 1's databases took clk_core to +99.6, clk_in to +120.1
       and the crossings to +118.0 ps (127 swaps), every group at or above
       the reference (``runs/setup-recovery.md``). It needed a second fix:
       the stage's timing read the SDC before the parasitics, so the
       input budgets took another reference pin and clk_in read 12.6 ps
       better than sign-off on start 5's reference. The release run of
       2.0.0 has not judged the drop yet.
   * - New functional hold misses on the drop
     - Drop run 1: three endpoints fail hold at FF in the tool's result and
       pass in the reference. The run record "Packet buffer netlist drop:
       traces of the new functional hold misses at the fast corner" gives
       their arithmetic. The synchronizer pairs
       ``g_egress[1].u_eg_fifo.u_sync_read.q[5]`` D (-7.2 ps against
       +21.7) and ``u_reset_eg.u_sync.q`` D (-2.0 against +20.1) sit on
       clock leaves that the stock tree builder chose apart, so 9.5 and
       6.6 ps less common-path pessimism is removed and the launch is 16.8
       and 16.1 ps earlier. Their nets are dont-touch, and no tool cell or
       latch is on their clock paths.
       ``u_banks.g_bank[0].u_ram/wd_in[14]`` (-3.1 against +8.3 ps) comes
       from the tool's flow. The cts stage's order ends chain 3 at the
       launching flop, whose 128 um link to the port buffer of
       ``scan_out[3]`` reaches the stock post-tree repair unbuffered. The
       repair counted its 23 fF load, put one hold buffer on the path and
       stopped at an estimated +30.3 ps. Once global routing had buffered
       the link the estimate was +14.4 ps, above the repair's 10 ps margin,
       and routing took the path to -3.1 ps. The cts stage now puts an
       isolation buffer on every link above 20 um whose source net feeds
       functional logic (the specification's Isolation of long links),
       in version 2.0.0. Run
       on drop run 1's cts-stage input as design facts with that stage's
       own shift timing, it reproduces the run's order and isolates this
       link (130.4 um) among 107. The flow after the stage has not been run
       at full size with it, so the miss is not shown closed. An isolated
       link's wire counts in full as scan-connection wire: on the reduced
       block the seven isolated links counted 108.0 um against 49.2 um
       without isolation, and the block 3.0% more (run record "cts stage:
       isolation of long links from functional nets"), so bar 3 has to be
       judged again at full size, where the drop holds it at 15.5% below its
       baseline. Bar 4's hold
       figures are met all the same (worst -7.2 against -12.9 ps, 3 against
       8 misses).
   * - Header parser's core clock against the reference
     - The first full-size ``make parser-all`` stopped in its reports:
       ``flow/endpoint_report.tcl`` read ``ADDITIONAL_LIBS``, which a block
       without macros does not set, and Icarus refused ``shiftsim``'s
       24,496-bit literals (a token over its 16 KiB buffer). Both are
       fixed (7bbaf4b), and the reports and ``shiftsim`` in both modes were
       then run on that run's databases: every bar is met except functional
       setup of clk_core, +75.5 ps against the reference's +79.7 ps
       (``runs/setup-recovery.md``). The route stage's setup recovery,
       rerun on the same databases, took clk_core to +83.3 ps with ten
       swaps, and sign-off timing, equiv, structure and placement passed.
       The release run of 2.0.0 has not judged it yet.
   * - Drop baseline's clk_in within 5 to 10% of its period
     - Drop run 1 (``runs/pktbuf-drop-baseline.md``): clk_core +96.8 ps
       (6.9%) and clk_eg +73.4 ps (6.1%) are within it, clk_in ends at
       +116.8 ps, 10.7% of 1.09 ns. Its period must be derived again once
       for the drop, which needs an SDC of the drop's own and a new start
       and baseline; not done. Start 5's clk_in also ends above the window
       (10.2%).
   * - Renamed share of the drop
     - The revision renames 1,405 of start 5's 7,218 flops (19.5%, with 4
       more that synthesis names otherwise), about twice the tenth of the
       requirements, because the renamed egress FIFO instance stands in
       the loop over the four egress ports (``doc/pktbuf_drop.rst``).
   * - Unreachable flops in the drop
     - Of the drop's 113 added flops, 68 can never be written: synthesis
       rounds the nine queue counts up to 16 entries and port 0's three
       credits up to four. Removing them needs a drop copy of
       ``pktbuf_lists.sv``; not done. Mutants, gate-level simulation and
       crossings on the drop's baseline database were not run.
   * - Earlier order kept on the drop
     - Drop run 1 (``runs/pktbuf-drop.md``): 977 of 6,837 eligible earlier
       links are kept, 14%. The drop's global placement moved the elements
       by 51.6 um at the median from their start 5 places, so 4,412 earlier
       links are cut as longer than three times the fresh order's median
       link and 1,448 as costing more than 5% over the fresh order. The
       final order estimates 6.8% more wire than a fresh order of the drop.
       The rules keep the wirelength bar first, as the specification says.
   * - Packet buffer size of about 45,000 cells
     - The flow's synthesis gives 57,478 cells with its settings
       (``SYNTH_ARGS = -noabc``), and a plain Yosys count with ABC gives
       47,891. No reduction was found that is not a cut of real function.
   * - CI time within 20 minutes
     - The rehearsals of ``.ci/run`` at ca9851d and at bc850ca (the release
       commit's code) passed in 20.9 minutes each beside the release run
       of three full-size blocks (load 20 to 28 on 15 cores), over the 20
       minutes; CI itself took 17.3 minutes at the
       previous landing. The reduced flow is the critical path, its detailed
       route 395 s of it under that load. An idle rehearsal of this version
       was not run (``runs/pktbuf-reduced-ci.md``).

Weaknesses
----------

.. list-table::
   :header-rows: 1

   * - Weakness
     - Detail
   * - ``shiftsim`` run time at full size
     - Icarus takes about 0.35 s a clock on the whole netlist, so a full
       load and unload of 900-bit chains takes about an hour (``--full`` on
       the route stage's result took 2,522 s in the release run). The default
       mode simulates only the logic that decides shifting. Verilator cannot
       read the kit's sequential models.
   * - ``shiftsim`` takes link inversions from the netlist
     - An inverter replaced by a buffer on a link is not noticed by
       ``shiftsim``, only by ``check``.
   * - Place-stage wire estimate
     - Distances are taken between cell centres at global placement, and
       the hop through a scan-out port buffer is left out of the report's
       figure.
   * - Added cells before legalization
     - The place stage puts each added cell beside its reference at ``R0``
       and leaves legalization to the stock placement that follows.
   * - Balance
     - Where segments or kept stretches cannot be packed, a chain can miss
       the one-bit target. This shows in the report's balance section and
       is not an error.
   * - Cell classification corner
     - Cells are classified from the slow corner's Liberty. The other
       corners are only checked to exist and to parse.
   * - Macro halos
     - The flow's macro placement stores no halo in the database, so the
       detour term sees bare macro boxes.
   * - Routed-wire decoding
     - Patches are taken by their anchor point only, because the Python
       binding does not give their size. Shorts, virtual wires and pin
       markers in a wire are decoded but never seen in a test.
   * - Verilog reader
     - Flat netlists with named connections and numeric ranges only.
   * - Packet buffer hazards
     - A packet longer than 752 words (224 in the reduced configuration)
       can deadlock the buffer, and there is no per-queue limit, so an
       egress port held off long enough stops every ingress port. Both are
       documented in the block document and not enforced.
   * - Packet buffer simulation
     - Icarus compiles neither the RTL nor the bench, so Verilator is the
       only RTL simulator. The reduced configuration's bench runs only
       through a copy with the reduced sizes, because the bench may not
       override parameters.
   * - Hold cells at ``cts`` cover the deficit exactly
     - Their delays are read from Liberty at 20 ps of slew and twice the SI
       load, so 23 of 82 repaired links timed slightly negative afterwards
       (worst -8.5 ps) on the full-size trial. Setup margin is not checked
       at this stage.
   * - ``cts`` search and reading limits
     - The reorder is a local search, so each late-clocked island of
       registers still costs one failing link. The clock latency
       is read from OpenSTA's path text, and a change of that text makes
       the stage fail.
   * - ``route`` run time
     - The ECO detailed route is confined to a window around the rerouted
       nets and reuses the stored pin access of a like cell for each new
       cell (``runs/pktbuf-route-time.md``). A hold cell whose master and
       orientation no unmoved instance has (at full size every L and SL
       hold cell) makes the router redo pin access over the whole block
       (the release run's two R cells had stored access, and the stage
       took 301.6 s):
       1,135 s for one ECO session in a trial with L cells, so a stage
       that picks such a cell takes about 25 minutes on 4 threads. The
       window is one box around every edit, so edits spread over the die
       fall back to the whole die (over 60% of it) and its old cost. The
       router may still repair nets near the edits inside the window,
       clock nets included. A session with nothing to reroute skips the
       detailed route.
   * - Route stage's own setup figures
     - The report's worst functional and shift setup slack of each session
       is read from every endpoint, so a transparent lockup latch whose
       data pin borrows reads 0.0 ps and hides the worst flop or port (on
       the reduced block, ``out_data[22]`` at +86.7 ps). The path-group
       figures that the setup recovery uses leave latch checks out, as
       sign-off's ``flow/clock_report.tcl`` does.
   * - Setup recovery's cost and reach
     - The swaps raise leakage, which no bar judges and no report gives in
       watts; the report counts them by flavor (49 on start 5, 127 on the
       drop). A group whose worst path holds only flops, dont-touch cells,
       clock cells or cells of the fastest flavor is reported stuck and left
       below the reference; no resizing or buffering is tried. The hold
       check after the swaps and its undo have not been seen to act at full
       size (no swap was undone in the three runs of
       ``runs/setup-recovery.md``) or in a unit test.
   * - ``route`` with nothing to reroute
     - The stage then skips the detailed route and reports the input's own
       figures: the DRC markers that the flow's detailed route left and the
       wire length from ``report_wire_length``, whose definition differs
       slightly from the detailed route's total (31,818 against 31,754 um
       on the reduced block). ``drt::check_drc`` finds 90 markers on the
       reduced block's final database where the flow's detailed route ended
       at 0, and a rerun of the whole die found 33; the cause is not known.
   * - Bare scan-out port on a shared net named after it
     - A link into a scan-out port with no port buffer, whose net bears the
       port's name and also feeds other loads or is driven from a
       dont-touch instance, takes no hold cells and is left failing
       (``port net cannot be split``). Moving the port off that net would
       give its name to two nets in OpenROAD's Verilog, and moving the other
       loads with the driver would fail ``check --structure``, which
       compares nets by name. The packet buffer's scan-out ports have port
       buffers and are not affected.
   * - Hold cells against dont-touch instances at ``cts``
     - Strings are placed 0.5 um from dont-touch instances, but the
       legalization that follows may pull a cell closer in a crowded row.
       ``route`` keeps the clearance strictly.
   * - Route timing against sign-off near the target
     - On the link into ``scan_out[7]`` of the run with the place stage,
       the route stage's own timing read +2.7 ps where sign-off read
       -3.0 ps. The 5 ps target covers the reroute, not such a difference,
       so a link just above the target after the stage can still fail in
       sign-off.
   * - Capture mode
     - Neither the flow nor sign-off times capture with ``scan_clk``: the
       block has functional and shift modes only, and in shift mode the
       D pins of scan flops have no hold check (proved from Liberty). Hold
       between the three trees on D pins under ``scan_clk`` is therefore
       not repaired.
   * - Tool flow stage digests
     - The place and cts stages of the full-size tool flow are redone when
       ``scan.toml`` changes in any key, route keys included, because the
       file is one input.
   * - ``route`` delay model
     - A string's delay is read from Liberty at 20 ps of slew and twice the
       SI load, which overestimates it by about 5% on the small test block,
       so a fixed link can end under the 5 ps target and start a second
       round, which lengthens the string. The specification test of the
       fewest-cells rule on the final strings fails for this reason and is
       kept as an expected failure.
   * - Setup recovery reruns at earlier code
     - The route-stage reruns of ``runs/setup-recovery.md`` ran at c330eb6,
       4a90d99 and d44e523, which kept a cell from swapping by the pin
       property ``is_clock`` (set by OpenSTA only on a register's clock
       pin), so a clock buffer or a gate that takes a clock as data could
       have changed, and which read a worst path's points after replacing
       cells on it, which aborted OpenROAD on the recovery's test block. The
       specification tests found both, and 27e2ae4 fixed them. No swapped
       cell in those reruns is a clock cell, and none of them aborted.
   * - Route slots
     - ``flow/route_slot.sh`` lets two detailed routes or route stages run
       at once on the machine, whatever their size. The parser's route
       stage (under 3 minutes) waited for a slot behind the packet buffer's
       two detailed routes, of about an hour each, in the 27e2ae4 attempt of
       the release run, and the slots do not count flows that do not use them, such as
       a second clone's or a CI rehearsal with its own ``ROUTE_SLOT_DIR``:
       with such flows beside the release, one packet-buffer route was
       killed for memory (``runs/release-2.0.md``).
   * - Messages found by a new user
     - Trying the user guide on a block configured from scratch found
       messages that do not say what to do: ``cts`` on a database that the
       place stage did not stitch reports a SCANDEF piece joined at an
       instance not in the design instead of naming the wrong input; a
       pattern that matches nothing does not show the escaped form in which
       the database stores bus bits; a bus name given as a scan port is
       reported missing without pointing to its bit names. A stage prints
       nothing when it succeeds, and an existing ``--out`` folder is reused
       with the older files other than the results left in it.
   * - ``route`` retry and blame
     - A DRT-1231 stop is retried in the same session, in a window moved by
       four gcells, and only where the window cannot move with every net of
       the stopped instance rerouted (dont-touch nets excepted). This path
       was tested by treating a finished route as stopped; no real stop has
       been seen since. A regression is blamed on a link only through
       nets on the endpoint's worst path; others are listed as unexplained
       and nothing is removed for them. A second round starts again from
       the input and only reports its own regressions.
   * - Scan hold report of a four-chain block
     - ``flow/scan_report.tcl`` adds eight scan-out ports to the endpoint
       count it prints, so on the header parser the count is four too
       high. The failing count and worst slack are not affected.
   * - Stage stamps of the full-size flow
     - A stage is redone when an input file or a listed value changes. The
       command of a stage that is not passed as a value (the checks and
       reports at the end of ``make pktbuf-all``) is not part of its
       digest, so a change to such a recipe alone keeps the old result.
   * - Baseline's crossings in sign-off
     - The stock stitcher ends two chains at the source registers of
       synchronizers (``g_egress[1].u_fifo.flush``,
       ``g_ingress[2].u_fifo.write_gray[2]``), which then drive scan-out
       ports, and sign-off's synchroniser scheme fails them (baseline 5,
       ``--only crossings`` at a0f7e0e). The tool's chains pass the same
       check.
   * - Reference of the bars
     - The reference is the no-edit rerun of the baseline's routed
       database. Its ECO finds nothing to reroute, so the database is the
       baseline's with the fillers taken out and put back; in the release
       run its sign-off and reports read the same as the baseline's, check
       for check.
   * - Specification gaps found by its tests
     - The values of the design-facts fields (direction, net type, status,
       orientation) and the key names inside ``measure``'s JSON are not
       fixed by the specification. R16 is tested by two identical runs and
       by re-reading the SCANDEF through ``place --scandef``, not by a
       re-write command.
