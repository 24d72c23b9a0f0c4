Known issues
============

Every missed target, failing test, part not yet built and known weakness is
listed here with its reason. Figures name the run in ``runs/`` that made
them.

Not built yet
-------------

Nothing of the plan is left unbuilt since the release run of 2.0.0
finished (``runs/release-2.0.md``); what that run missed is under Open
targets.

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
   * - New functional hold misses at the fast corner
     - Release run of 2.0.0 on the packet buffer: functional hold at FF is
       not met on the count of failing endpoints, 7 against the
       reference's 4, while the worst slack (-4.6 against -35.2 ps) and the
       total (13.5 against 81.3 ps) are better. All seven pass in the
       reference. The trace (``runs/pktbuf-release2-hold-trace.md``):
       ``g_ingress[2].u_fifo.u_sync_read.q[3]`` D (-4.6 against +21.0 ps)
       is release 1.0's synchronizer miss, two dont-touch stages that the
       stock tree put on different branches (18.3 ps less common-path
       pessimism removed). Six SRAM write-data pins of banks 2 and 3 (-3.8
       to -0.1 ps against +10.4 to +27.8) have no tool cell on their
       paths: their clock arrives 4.4 to 8.0 ps later than in the
       reference through the same leaf buffers, and the stock hold repair
       put one HB4xp67 on each path where it put four to seven BUFx2 in the
       baseline's flow, 25 to 35 ps less delay. The route stage's timing
       has the same seven slacks before its first edit. In release 1.0's
       repeat, without the isolation of long links, one of the six was at
       -0.7 ps and the others at +1.2 to +30.0 ps; whether the isolation
       moved them below zero was not run apart. The route stage may add
       cells only on scan paths and swap only to faster flavors, and these
       paths hold RVT cells of minimum size. Attempt 1, the route stage's
       functional hold recovery (e7488a0, ``runs/pktbuf-hold-recovery.md``),
       swaps each miss's launching flop to a slower flavor; run again on
       the release run's inputs, it swapped the six ``ram_data`` flops from
       LVT to RVT and left one miss at FF (the synchronizer pair, -4.6 ps)
       against the reference's 4, so the bar is met on that rerun. A
       ``make pktbuf-all`` with it has not been run, and the release's own
       bar table (9acd86d) stays as run. Sign-off's timing views of the
       SRAM are typical only, so its figures on these pins are estimates.
   * - Signoff of the tool's database
     - Release run of 2.0.0, on the packet buffer's route-stage result
       (``--only timing,routing,placement,structure,crossings,equiv``): 12
       of 13 checks pass, electrical and crossings among them. Slack fails
       on the seven functional hold misses at FF (see New functional hold
       misses at the fast corner) and on the six SRAM write-data pins in
       shift mode (worst -3.8 ps, 8.9 ps in all; not scan endpoints). On
       the route stage's rerun with the functional hold recovery, slack
       fails on the synchronizer miss alone (35 of 36 items pass). The
       baseline and the reference fail crossings, slack and electrical. On
       the drop, slack fails on all three databases, the tool's result on
       its two synchronizer misses; the parser passes all 13 checks run.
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
   * - New functional hold misses on the drop
     - Release run of 2.0.0: two endpoints fail hold at FF in the tool's
       result and pass in the reference, the synchronizer pairs
       ``g_egress[1].u_eg_fifo.u_sync_read.q[5]`` D (-6.1 against +21.7
       ps) and ``u_reset_eg.u_sync.q`` D (-1.7 against +20.1 ps). Drop run
       1's trace (run record "Packet buffer netlist drop: traces of the new
       functional hold misses at the fast corner") put both on clock leaves
       that the stock tree builder chose apart; their nets are dont-touch,
       and no tool cell or latch is on their clock paths. The bar is met
       (2 misses by 7.8 ps against the reference's 8 by 48.2 ps). Drop run
       1's third miss, ``u_banks.g_bank[0].u_ram/wd_in[14]``, which the
       tool's flow caused through a 128 um chain-end link, is gone: the
       cts stage's isolation of long links put a buffer on that link
       (130.4 um) among 107.
   * - Drop baseline's clk_in within 5 to 10% of its period
     - Drop run 1 and the release run of 2.0.0
       (``runs/pktbuf-drop-baseline.md``, ``runs/release-2.0.md``):
       clk_core +96.8 ps (6.9%) and clk_eg +73.4 ps (6.1%) are within it,
       clk_in ends at +116.8 ps, 10.7% of 1.09 ns. Its period must be
       derived again once for the drop, which needs an SDC of the drop's
       own and a new start, baseline and tool flow (about four hours of
       the machine with the other blocks idle); not done. Start 5's clk_in
       also ends above the window (10.2%). The stock repair works every
       path to its 85 ps margin and the routed slack of clk_in's worst
       path stays near 110 to 117 ps at 1.09 and 1.125 ns. A period over
       about 1.17 ns would put that slack under 10% but take the clock
       further from its limit; a shorter one lands in the window only where
       the repair no longer reaches its margin, which no run has found.
   * - Renamed share of the drop
     - The revision renames 1,417 of start 6's 7,245 flops (19.6%, with 2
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
       watts; the report counts them by flavor (28 on start 5, 104 on the
       drop and 7 on the parser in the release run of 2.0.0). A group whose worst path holds only flops, dont-touch cells,
       clock cells or cells of the fastest flavor is reported stuck and left
       below the reference; no resizing or buffering is tried. The hold
       check after the swaps and its undo have not been seen to act at full
       size (no swap was undone in the three runs of
       ``runs/setup-recovery.md`` or in the release run) or in a unit
       test.
   * - Hold recovery's reach
     - The functional hold recovery makes one swap per failing endpoint, one
       flavor step, in one pass, so a miss larger than that step (about 6
       to 8 ps on a scan flop at the fast corner) stays failing. It adds no
       delay cell, so a miss whose data path holds only dont-touch cells or
       cells already of the slowest flavor (the synchronizer pairs of the
       packet buffer and the drop) is left. A swapped launching flop also
       launches its scan link later, which the shift sessions time after
       the swaps. It ran at full size once, on the packet buffer's release
       inputs, and in specification tests that replace the timer; the
       undo has not been seen to act outside those tests.
   * - Isolation's scan wire
     - An isolated link's wire counts in full as scan-connection wire, and
       the buffer adds a short stub. In the release run of 2.0.0 the
       packet buffer's scan wire is 32.6% below its baseline's against
       34.1% in release 1.0's repeat (70 links isolated), the drop's 13.4%
       against drop run 1's 15.5% (107), the parser's 17.8% against 18.2%
       (3); each block's layout also differs from the cts stage on, so the
       isolation's own share was not run apart. A link whose source net is
       dont-touch is left unisolated (one of 49.7 um on the packet buffer,
       a synchronizer stage's).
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
