Design review
=============

The plan was worked through on concrete cases before any design work. Each
row gives the failing case, its severity, the fix now in the specification or
the reason for none, and the test or run that covers it. A covering test
named here that does not exist yet is listed in the known issues.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An SDFH behind a clock inverter is a falling-edge element. A DLL wired
       to that inverted leaf net opens while the mux output is high, closes
       at the source's launch edge and reopens at the sink's capture edge, so
       the sink takes the old value and the chain is one bit longer than the
       SCANDEF says. The DHL between two falling trees is open at the launch
       edge for the same reason. A check that counts latches as 0 bits does
       not notice.
     - serious
     - The latch type follows the phase needed at the mux output, corrected
       for the leaf polarity of the net it is wired to. ``check`` verifies
       each latch's phase against its source and sink.
     - unit tests of all four edge pairs on direct and inverted leaf nets;
       ``check`` seen to fail on a latch of the wrong type
   * - R2
     - One chain of 64 falling and 811 rising egress elements ordered as one
       open path gives R R F R F F R. Every rising-to-falling link loses a
       bit and the later changes have no latch.
     - serious
     - One sub-path per clock group, between fixed ends. No move crosses a
       sub-path boundary.
     - unit test with interleaved groups in one region; shift simulation of
       the reduced block
   * - R3
     - A stock hold buffer in the middle of a short link, or a hold cell
       beside an SI pin, stops the pruning, so the wire before it counts as
       functional. About a quarter of the links carry such a cell on this
       kit, enough to move the figure by more than the 10% bar.
     - serious
     - A buffer, inverter, delay cell or latch whose loads are all scan
       loads is itself a scan load, transitively, and each link counts from
       its branch point.
     - unit tests of QN to HB to HB to SI, and of a mid-link buffer whose
       driver also feeds logic
   * - R4
     - ``check --structure`` against one base netlist cannot both pass and
       fail correctly: the start flags every clock and repair buffer, the
       baseline differs in every stock cell, and the route stage's input
       hides the latches of the earlier stages.
     - serious
     - Every added cell carries a reserved prefix. Its fan-in and fan-out
       must stay on scan paths, and each functional net may differ from the
       route stage's input only by SI pins moved behind prefixed cells.
     - ``check --structure`` seen to fail on a hold cell placed on a
       functional load
   * - R5
     - Synchronizer flops flagged dont-touch stop the stock tree builder
       (ODB-0370), and a replayed connect on a dont-touch SI pin fails partway
       (ODB-0369, ODB-0373). Forbidding every link of a synchronizer also
       forbade its first-to-second stage link, and no test block had a
       scanned synchronizer.
     - serious
     - Dont-touch comes from the configuration and the database flag. Links
       inside a synchronizer are fixed. Every change is checked before
       replay. The SI pin of a dont-touch element is connected once at
       ``place``. Both test blocks scan their synchronizers.
     - unit test of a refused change on a dont-touch pin; the reduced block
       with scanned synchronizers through the flow
   * - R6
     - Hold cells beside a crowded SRAM edge make the ECO reroute an
       untouched net near the worst path, and functional setup ends a few ps
       worse than the rerun. A hold cell whose input load is smaller than
       the SI pin's speeds up the driver, and functional hold at the fast
       corner was never timed.
     - serious
     - Four timing sessions, functional fast included. Every functional
       endpoint is compared with the no-edit rerun and the cells behind a
       regression are removed. Hold cells keep away from near-critical nets.
     - full-size route stage against the no-edit rerun, per endpoint
   * - R7
     - A clock gate whose test enable is held at 1 in the shift SDC passes
       no edge in OpenSTA. The elements behind it get no arrival and their
       SI endpoints are unclocked, never fixed and never listed, while
       signoff times them.
     - serious
     - A stage fails when its shift session leaves any SI pin, latch input
       or scan-out port unclocked.
     - unit test of an element behind a clock gate; ``cts`` on the reduced
       block
   * - R8
     - One ECO detailed route took about 15 minutes at this size on this
       kit, and one stopped after 10 with DRT-1231. Three rounds of route,
       extraction and four timing sessions take about an hour.
     - serious
     - Budgets of 3, 5 and 20 minutes. Predicted hold cells go in at ``cts``
       so that the stock router routes them. One ECO round is the normal
       case, with the wires of the nets beside new cells destroyed too.
     - stage times of every full-size run
   * - R9
     - At the kit's rate of 800 hold buffers for 2,900 scan flops, 7,000
       flops need about 1,900 cells, 2.0% to 3.6% of the cell area. A shift
       hold uncertainty of 25 ps fails every link.
     - serious
     - The stock repair times shift paths inside each tree in both flows.
       The shift hold uncertainty is at most 10 ps. At most about 1,000
       links may reach ``route``, and ``route`` stops at the area cap.
     - failing-link count after ``cts`` and added area of every full-size
       run
   * - R10
     - Judged against the baseline, a run that differs in 7,000 nets from the
       start, bar 4 would fail by chance, because detailed routing moves
       setup by 20 to 45 ps on this kit against a margin of 40 to 80 ps.
     - serious
     - Functional timing, DRC and overflow are judged against a rerun with
       no edits (see R19). Added area is counted from the change lists.
     - full-size bar table in runs/
   * - R11
     - CI's 20 minutes were spent before any planted bug ran, and each bug
       needs a run up to the check that catches it.
     - serious
     - Planted bugs run on the databases built earlier in the same CI run,
       only as far as the check that catches them.
     - CI time of every landing
   * - R12
     - ``cts`` after the stock post-tree repair leaves that repair's hold
       buffers on links that the reorder breaks.
     - minor
     - ``cts`` runs before the stock repair.
     - reduced flow
   * - R13
     - On a netlist drop, ``place`` read no earlier SCANDEF, and renamed
       flops match nothing by name.
     - minor
     - The earlier SCANDEF is an input, and elements match by name first
       (see R22 for renamed ones).
     - netlist-drop run
   * - R14
     - An asynchronous-reset flop with no scan form was left out of every
       chain without a word.
     - minor
     - Every sequential cell left out is listed with its reason, and one
       that the configuration does not exclude stops the stage.
     - unit test with such a flop
   * - R15
     - The kit's Liberty has no ``test_cell``, so a tool relying on it finds
       no scan flops.
     - minor
     - Scan pins are derived from ``next_state``. ``test_cell`` is only a
       cross-check.
     - unit test on the kit's SDFH and SDFL
   * - R16
     - One SCANDEF chain spanning two groups lets a later reorder move a
       falling element past the latch.
     - minor
     - Chains are split at every latch and fixed segment, one PARTITION per
       clock group.
     - SCANDEF round-trip test
   * - R17
     - Twelve SRAMs with the platform's default halo of 10 um leave no room
       for rows at 65% utilization.
     - minor
     - Halo and arrangement are derived in the block's physical document.
     - full-size floorplan run
   * - R18
     - A full-size evaluation takes about four hours, so only two fit in a
       working day.
     - minor
     - The routed database before ``route`` is kept for route-stage work,
       and the slow equivalence check runs at release.
     - run records
   * - R19
     - The no-edit rerun starts from the tool's own routed database, which
       already holds the order, latches and hold cells of ``place`` and
       ``cts``. If they cost 8 ps of functional setup, the rerun carries the
       same loss and the bar passes, although the block is 8 ps worse than
       one the tool never touched. DRC, overflow, functional hold and the
       area cross-check are hidden the same way.
     - serious
     - The empty-change ECO steps also run on the baseline's routed
       database, and functional timing, DRC and overflow are judged against
       that. The rerun on the tool's database is kept to isolate ``route``.
       Added area counts the prefixed cells of all three change lists.
     - full-size bar table in runs/ (not run yet)
   * - R20
     - ``place`` picks the element that feeds a synchronizer by distance
       alone. If the tree later clocks the synchronizer 25 ps after that
       SLVT source, the 19 ps margin less 10 ps of uncertainty leaves
       -16 ps. ``cts`` may not change the link and ``route`` leaves it
       because its sink is dont-touch, although one delay cell would fix it.
       Two FIFOs with two 5-bit pointers each already give 20 such links.
     - serious
     - ``place`` puts a prefixed entry buffer before every synchronizer's
       first stage. Later stages change only the buffer's input, and the
       dont-touch flop is never touched again.
     - unit test of the segment with its entry buffer; shift hold of the
       entry links in the full-size runs (none among the listed misses of
       the tool's flow with the place stage, ``runs/pktbuf-tool.md``)
   * - R21
     - A reset of one domain alone corrupts a Gray-coded FIFO. With a
       16-entry FIFO empty at pointer 20, a core reset alone sets the read
       pointer to 0, the apparent occupancy becomes 20, the ingress side
       keeps accepting during the reset, and afterwards 20 words are read
       from 16 entries. The jump also changes several Gray bits at once.
     - serious
     - A reset of either domain clears both sides of every FIFO between
       them through a reset handshake, and the ports behind it are held not
       ready until both sides acknowledge. The packet buffer's document
       states what happens to packets in flight.
     - the packet buffer's testbench: each reset alone in mid-traffic, and
       an access in the first cycle after each reset ends
   * - R22
     - A netlist drop renames about 700 of 7,000 flops. Matched by name
       alone, a link survives only when both its ends keep their names, so
       about 1,300 links are lost although their order still holds.
     - minor
     - ``place`` may also read the earlier netlist and match the remaining
       elements by their connections to matched elements, ports and macros.
       An ambiguous match is a new element.
     - netlist-drop run (not built yet)
