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
     - Start 6's baseline (``runs/mended-rtl.md``): clk_core +97.4 ps
       (7.0%) and clk_eg +75.7 ps (6.3%) are within it; clk_in ends at
       +111.0 ps, 10.2% of 1.09 ns, above it as on start 5 (10.2%) and
       start 4 (10.4% of 1.125 ns). The repair works clk_in's worst path to
       about the same slack at either period. The block was not rebuilt
       again for it. The parser's baseline is within it on both clocks
       (7.2% and 7.5%).
   * - Baseline signoff (``--only timing,routing``)
     - Start 6's baseline (``runs/mended-rtl.md``): SIGNOFF FAIL on slack,
       electrical and crossings. Three hold misses at the fast corner in
       functional mode and two in shift mode (worst -20.8 ps), where the
       stock stitcher linked a synchronizer stage's dont-touch QN net
       (``g_egress[1].u_fifo.u_sync_write.stage[3]``) to an SI pin and the
       stock repair could not buffer it; 2 pins over the 0.32 ns slew limit
       (0.346 ns) on another synchronizer stage that the stitcher ended a
       chain at, which also fails crossings and the port-buffer rule at
       ``scan_out[1]``. Routing, clocks, constrained, exceptions, sdc,
       corners and parasitics pass.
   * - Signoff of the tool's database
     - Run of the mended RTL (``runs/mended-rtl.md``), ``--only
       timing,routing,placement,structure,crossings,equiv`` on each route
       stage's result. Packet buffer: 11 of 13 checks pass; slack fails on
       shift-mode output hold at four ``in_ready`` ports (4 of 156
       endpoints by 24.5 ps in all, worst -7.8 ps at ``in_ready[2]`` from
       ``g_ingress[2].u_port.discard``), where the reference passes by
       +0.05 ps, and electrical on 7 pins at the fast corner over the
       0.32 ns slew limit (worst 0.3228 ns). No bar judges shift-mode hold
       at functional ports, and the route stage acts on shift hold only at
       scan endpoints; these were not traced further. Drop: 12 of 13 pass;
       clocks fails on 2 of 7,362 clock pins over the 60 ps slew limit at
       the typical corner (70.3 ps at ``g_ingress[2].u_fifo.memory[4][6]``
       CLK, outside the route stage's ECO window) against 23.9 ps at most
       in the reference; not traced. Parser: all 13 pass. Every baseline
       and reference of the packet buffer and the drop fails slack,
       electrical and crossings (see Baseline signoff).
   * - Header parser's clk_line setup no worse than the reference
     - Not met in the run of the mended RTL (``runs/mended-rtl.md``):
       +51.0 ps against the reference's +56.1 ps; clk_core (+89.3 against
       +83.1) and the crossings (+158.5 against +125.2) are met. The tool's
       worst clk_line path runs from the input port ``desc_ready`` (538.6 ps
       of input delay) through seven cells, all already SLVT and none the
       tool's, into the enable of the 476-bit descriptor output register
       (``u_egress.out_data[278]`` D); 55 ps of it is the wire of the
       enable net's last placement buffer (34 fF). The route stage's setup
       recovery took the group from +44.9 to +51.0 ps in its own timing and
       reports it stuck, because it swaps flavors only and every cell left
       is of the fastest. The reference's worst path is another (``in_valid``
       into ``u_in_fifo.memory[3][46]``). The layouts differ from the stock
       global placement after stitching on, and the stock repair reaches
       neither one's 85 ps margin on this clock. One attempt (the setup
       recovery) has been made; resizing or buffering at the route stage
       would be the next.
   * - Packet buffer's route stage within 20 minutes
     - Not met in the run of the mended RTL: 1,278.6 s, and 1,353.2 s when
       run again at c8b5d8d (``runs/mended-rtl.md``), both with three flows
       on the machine, and 1,378.5 s in a third run of the same stage with
       only the drop's checks beside it, so the time is not the load's. The stage adds one HB1xp67 R cell for a link 0.5 ps
       under the 5 ps target. With the flow's dont-use list restored, the
       stock repair places no HB cell, so the only like instances are the
       cts stage's 16, and none of them gave the new cell a stored access
       class (``stored_access`` false in the ECO report). The router then runs pin access itself, the confined
       route stops on DRT-1231 at another pin, and the whole-die ECO route
       takes 904 and 1,058 s. Attempt 1 (c8b5d8d) ranks strings whose
       masters stand in the block first; it left the choice unchanged
       (the same change list), because the one-cell BUFx2 options were not
       taken for this link, a cause not traced further. Choosing the new
       cell's site among those whose access class is stored would be the
       next attempt. The release runs of 1.0 and 2.0.0 (301.6 and 372.1 s)
       had thousands of HB cells from the stock repair, with stored access.
   * - Header parser size of about 25,000 cells
     - The flow's synthesis gives 27,811 cells (6,127 registers), 11% over
       the plan. The size follows from the function (a 96-byte frame
       buffer, a 74-byte L3 window and a 476-bit descriptor held in four
       places), and nothing was added or cut to reach a size.
   * - Reduced header parser for CI
     - 11,164 cells and 2,871 registers, against 6,556 for the reduced
       packet buffer, because the frame buffer and the L3 window do not
       shrink with the line word. Its tool flow took 22 minutes on 4 cores
       on a shared machine (``runs/parser-reduced.md``, before the FIFO's
       busy bit); it is not in CI.
   * - Drop's clk_eg setup no worse than the reference
     - Not met in the run of the mended RTL (``runs/mended-rtl.md``):
       +66.2 ps against +77.8 ps; clk_core, clk_in and the crossings are met.
       The one endpoint below the reference's figure is the output port
       ``out_last[2]``. Its launching flop's QN net
       (``g_egress[2].u_port.out_last``) also feeds the data pin of the
       tool's lockup latch ``lulua_chain4_lockup0``, and the stock repair put
       a placement buffer (BUFx3 SL, 22.7 ps) between that net and the
       port's path, which the reference's worst path (``out_valid[2]``) does
       not carry; the port's required time also follows the mean clk_eg
       arrival, which differs between the two trees. The route stage's setup
       recovery reports the group stuck, because every cell left is SLVT
       and it swaps no register. The extra buffer comes from the tool's chain
       end. One
       attempt (the setup recovery) has been made; candidates are a link
       buffer at the latch's data pin beside its source, so that the
       functional net carries only that buffer's input, or letting the
       recovery swap the launching register.
   * - Drop baseline's clk_in within 5 to 10% of its period
     - The drop's baseline of the mended RTL (``runs/mended-rtl.md``):
       clk_core +108.4 ps (7.7%) and clk_eg +77.8 ps (6.5%) are within it,
       clk_in ends at +109.7 ps, 10.1% of 1.09 ns (drop run 1 and the
       release run of 2.0.0: 10.7%). Its period must be derived again once
       for the drop, which needs an SDC of the drop's own and a new start,
       baseline and tool flow; not done. Start 6's clk_in also ends above
       the window (10.2%). The stock repair works every path to its 85 ps
       margin and the routed slack of clk_in's worst path stays near 110 to
       117 ps at 1.09 and 1.125 ns. A period over about 1.17 ns would put
       that slack under 10% but take the clock further from its limit; a
       shorter one lands in the window only where the repair no longer
       reaches its margin, which no run has found.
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
     - Run of the mended RTL (``runs/mended-rtl.md``): 928 of 6,833
       eligible earlier links are kept in 744 pieces, 14%. 4,386 earlier
       links are cut as longer than the fresh order's links and 1,519 as
       costing more wire than the fresh order, because the drop's global
       placement moves the elements from their places in the packet
       buffer's layout (51.6 um at the median in drop run 1). The final
       order estimates 10.2% more wire than a fresh order of the drop, and
       the scan wire still ends 12.1% below the baseline's. The rules keep
       the wirelength bar first, as the specification says.
   * - Packet buffer size of about 45,000 cells
     - The flow's synthesis gives 57,682 cells with its settings
       (``SYNTH_ARGS = -noabc``), and the block's cell count run with ABC
       (``flow/cell_count.sh``) gives 48,017. No reduction was found that is
       not a cut of real function.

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
       watts; the report counts them by flavor (42 on start 6, 108 on the
       drop and 23 on the parser in the run of the mended RTL; 28, 104 and
       7 in the release run of 2.0.0). A group whose worst path holds only flops, dont-touch cells,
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
       the swaps. It acted at full size once, on the packet buffer's
       release inputs, and in specification tests that replace the timer;
       in the run of the mended RTL it found no failing endpoint on any of
       the three blocks. The undo has not been seen to act outside those
       tests.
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
