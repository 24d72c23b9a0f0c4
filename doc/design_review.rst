Design review
=============

The plan was worked through on concrete cases before any design work. Each
row gives the failing case, its severity, the fix now in the specification or
the reason for none, and the test or run that covers it with its result. The
change of R23 was worked through the same way, against the requirements and
the specification alone, and R24 to R36 are what that found. R37 to R41
come from the same review of the second release's plan (the netlist drop
and the header parser), and R42 to R46 from the full-size runs of the
second release and their traces, reviewed the same way.

A unit test is named by file and function, and its result is that of the
whole unit-test suite on the revision that last changed this table. A run is
named by its record in ``runs/`` (the start, baseline, tool and CI run
records) and the record's section. Where nothing covers a case, the row says
so, and a serious case is then also listed in the known issues.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 33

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
     - ``tests/unit/spec/test_place_groups.py::test_r1_lockup_master_by_edge_and_leaf``
       and
       ``tests/unit/spec/test_check.py::test_check_fails_on_wrong_latch_type``,
       passed
   * - R2
     - One chain of 64 falling and 811 rising egress elements ordered as one
       open path gives R R F R F F R. Every rising-to-falling link loses a
       bit and the later changes have no latch.
     - serious
     - One sub-path per clock group, between fixed ends. No move crosses a
       sub-path boundary.
     - ``tests/unit/spec/test_place_groups.py::test_r2_interleaved_groups``,
       passed; ``shiftsim`` of the reduced block passed (CI run record, route
       stage on the whole die)
   * - R3
     - A stock hold buffer in the middle of a short link, or a hold cell
       beside an SI pin, stops the pruning, so the wire before it counts as
       functional. About a quarter of the links carry such a cell on this
       kit, enough to move the figure by more than the 10% bar.
     - serious
     - A buffer, inverter, delay cell or latch whose loads are all scan
       loads is itself a scan load, transitively, and each link counts from
       its branch point.
     - ``tests/unit/checks/test_scan_wirelength.py::test_hold_cells_on_a_link_count_whole``
       and ``::test_mid_link_buffer_counts_from_the_branch_point``, passed
   * - R4
     - ``check --structure`` against one base netlist cannot both pass and
       fail correctly: the start flags every clock and repair buffer, the
       baseline differs in every stock cell, and the route stage's input
       hides the latches of the earlier stages.
     - serious
     - Every added cell carries a reserved prefix. Its fan-in and fan-out
       must stay on scan paths, and each functional net may differ from the
       route stage's input only by SI pins moved behind prefixed cells.
     - ``tests/unit/spec/test_check.py::test_structure_fails_on_hold_cell_on_functional_load``,
       passed; ``check --structure`` passed on the reduced block (CI run
       record, route stage on the whole die)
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
     - ``tests/unit/spec/test_replay.py::test_r5_dont_touch_refused_before_replay``
       and
       ``tests/unit/spec/test_place_rules.py::test_r5_synchronizer_segments``,
       passed; the reduced block's scanned synchronizers passed through CI (CI
       run record, route stage on the whole die); the header parser is not
       built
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
     - ``tests/unit/routestage/test_route_functional_hold.py`` (both tests) and
       ``tests/unit/routestage/test_route_parts.py::test_endpoint_worse_than_the_rerun_blames_the_link_on_its_path``,
       passed; no endpoint worse than the no-edit rerun (tool run record,
       run 5)
   * - R7
     - A clock gate whose test enable is held at 1 in the shift SDC passes
       no edge in OpenSTA. The elements behind it get no arrival and their
       SI endpoints are unclocked, never fixed and never listed, while
       signoff times them.
     - serious
     - A stage fails when its shift session leaves any SI pin, latch input
       or scan-out port unclocked.
     - ``tests/unit/cts/test_cts_openroad.py::test_cts_gated_clock_fails_the_stage``
       and
       ``tests/unit/routespec/test_routespec_bad_input.py::test_unclocked_sink``,
       passed; ``cts`` on the reduced block passed (CI run record, route stage
       on the whole die)
   * - R8
     - One ECO detailed route took about 15 minutes at this size on this
       kit, and one stopped after 10 with DRT-1231. Three rounds of route,
       extraction and four timing sessions take about an hour.
     - serious
     - Budgets of 3, 5 and 20 minutes. Predicted hold cells go in at ``cts``
       so that the stock router routes them. One ECO round is the normal
       case, with the wires of the nets beside new cells destroyed too.
     - place 20.5 s, cts 80.2 s (tool run record, run 5); route 840 s in
       one round with the confined ECO route on run 5's change list, 2,433 s
       on the whole die before it (route-time record); an L or SL hold cell
       still costs whole-block pin access (known issues)
   * - R9
     - At the kit's rate of 800 hold buffers for 2,900 scan flops, 7,000
       flops need about 1,900 cells, 2.0% to 3.6% of the cell area. A shift
       hold uncertainty of 25 ps fails every link.
     - serious
     - The stock repair times shift paths inside each tree in both flows.
       The shift hold uncertainty is at most 10 ps. At most about 1,000
       links may reach ``route``, and ``route`` stops at the area cap.
     - 26 predicted failing links after ``cts``, 23.69 um2 added by place and
       cts, 1,938 stock hold buffers against the baseline's 5,175 (tool run
       record, run 5);
       ``tests/unit/routespec/test_routespec_limits.py::test_area_cap``, passed
   * - R10
     - Judged against the baseline, a run that differs in 7,000 nets from the
       start, bar 4 would fail by chance, because detailed routing moves
       setup by 20 to 45 ps on this kit against a margin of 40 to 80 ps.
     - serious
     - Functional timing, DRC and overflow are judged against a rerun with
       no edits (see R19). Added area is counted from the change lists.
     - the bar table of the release run record: setup of every clock,
       hold, DRC and overflow no worse than the reference; the crossings
       group's setup 4.9 ps below it, not met (known issues)
   * - R11
     - CI's 20 minutes were spent before any planted bug ran, and each bug
       needs a run up to the check that catches it.
     - serious
     - Planted bugs run on the databases built earlier in the same CI run,
       only as far as the check that catches them.
     - planted bugs F1 to F5 caught beside the flow; the rehearsal of
       ``.ci/run`` at aff5f0a passed in 11.1 minutes (CI run record)
   * - R12
     - ``cts`` after the stock post-tree repair leaves that repair's hold
       buffers on links that the reorder breaks.
     - minor
     - ``cts`` runs before the stock repair.
     - ``cts`` between the tree and the stock repair, in CI and in the tool run
       record, run 5
   * - R13
     - On a netlist drop, ``place`` read no earlier SCANDEF, and renamed
       flops match nothing by name.
     - minor
     - The earlier SCANDEF is an input, and elements match by name first
       (see R22 for renamed ones).
     - ``tests/unit/core/test_core_place.py::test_earlier_order_is_kept``,
       passed; the netlist-drop run is not built
   * - R14
     - An asynchronous-reset flop with no scan form was left out of every
       chain without a word.
     - minor
     - Every sequential cell left out is listed with its reason, and one
       that the configuration does not exclude stops the stage.
     - ``tests/unit/spec/test_place_rules.py::test_r14_async_flop_stops_place``
       and ``::test_r14_excluded_flop_listed_with_reason``, passed
   * - R15
     - The kit's Liberty has no ``test_cell``, so a tool relying on it finds
       no scan flops.
     - minor
     - Scan pins are derived from ``next_state``. ``test_cell`` is only a
       cross-check.
     - ``tests/unit/spec/test_place_rules.py::test_r15_kit_scan_cells_without_test_cell``,
       passed
   * - R16
     - One SCANDEF chain spanning two groups lets a later reorder move a
       falling element past the latch.
     - minor
     - Chains are split at every latch and fixed segment, one PARTITION per
       clock group.
     - ``tests/unit/spec/test_scandef.py::test_r16_pieces_split_at_latches_and_segments``
       and ``::test_r16_reread_keeps_order``, passed
   * - R17
     - Twelve SRAMs with the platform's default halo of 10 um leave no room
       for rows at 65% utilization.
     - minor
     - Halo and arrangement are derived in the block's physical document.
     - 63% utilization at the start (start record, Figures), routed at 65.3%
       with 0 DRC (baseline run record, run 5)
   * - R18
     - A full-size evaluation takes about four hours, so only two fit in a
       working day.
     - minor
     - The routed database before ``route`` is kept for route-stage work,
       and the slow equivalence check runs at release.
     - ``route`` ran on the kept routed database, and signoff's equivalence
       check passed on both final netlists (tool run record, run 5)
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
     - the no-edit rerun on the baseline's routed database found nothing to
       reroute; in the release run its sign-off passes 10 checks and fails
       crossings, slack and electrical, as the baseline's does, and added
       area is 24.07 um2 over the three change lists (release run record)
   * - R20
     - ``place`` picks the element that feeds a synchronizer by distance
       alone. If the tree later clocks the synchronizer 25 ps after that
       SLVT source, the 19 ps margin less 10 ps of uncertainty leaves
       -16 ps. ``cts`` may not change the link and ``route`` leaves it
       because its sink is dont-touch, although one delay cell would fix it.
       Two FIFOs with two 5-bit pointers each already give 20 such links.
     - serious
     - ``place`` puts a prefixed entry buffer before every synchronizer's
       first stage. Later stages change only the buffer's input net and put
       hold cells behind its output (R23), and the dont-touch flop is never
       touched again.
     - ``tests/unit/spec/test_place_rules.py::test_r5_synchronizer_segments``
       and
       ``tests/unit/cts/test_cts_linked.py::test_cts_closes_synchronizer_latch_and_port_links``,
       passed; no entry link among the shift-hold misses (tool run record,
       run 5)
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
     - runs ``reset_in``, ``reset_core``, ``reset_eg`` and ``resets`` of the
       packet buffer's testbench, passed in signoff's bench check (the packet
       buffer's document, Verification)
   * - R22
     - A netlist drop renames about 700 of 7,000 flops. Matched by name
       alone, a link survives only when both its ends keep their names, so
       about 1,300 links are lost although their order still holds.
     - minor
     - ``place`` may also read the earlier netlist and match the remaining
       elements by their connections to matched elements, ports and macros.
       An ambiguous match is a new element.
     - ``tests/unit/test_drop_spec.py::test_r37_renamed_element_matched_by_connection``
       and ``tests/unit/test_drop_code.py::test_a_renamed_unit_is_matched_from_its_boundary_inward``,
       passed; the full-size drop run (drop run record)
   * - R23
     - Found on the full-size run with the place stage. A synchronizer
       segment links one stage's QN to the next stage's SI over the net
       between them, which the flow holds dont-touch, and the link failed
       shift hold by 8.2 ps at the fast corner. No stage may buffer that net
       and the sink is a dont-touch flop, so the link could never be fixed,
       although one delay cell would do it.
     - serious
     - At ``place`` every link whose source net or sink instance is
       dont-touch gets one prefixed link buffer, made before the nets are
       flagged. Later stages put hold cells only behind its output, on nets
       that the tool owns. The entry buffer of R20 is the case of a
       dont-touch sink.
     - ``tests/unit/core/test_core_link_buffers.py::test_entry_and_inside_links_buffered_free_exit_not``,
       ``tests/unit/routestage/test_route_linked.py::test_route_closes_every_link_whatever_its_sink``
       and ``::test_route_edits_no_dont_touch_net_or_pin``, passed; no
       synchronizer link among the shift-hold misses (tool run record, run 5)
   * - R24
     - The input database already flags the net that a link buffer must be
       connected to, as on every flagged exit link. OpenROAD refuses the
       connect (ODB-0373) and the replay stops partway.
     - serious
     - At ``place`` the input of a new link buffer may be connected once to
       a dont-touch net. The replay clears the net's flag for that connect
       and sets it again.
     - ``tests/unit/spec/test_replay_link_buffers.py::test_buffers_on_flagged_nets_replayed``,
       passed
   * - R25
     - An inside link needs more than about 8 ps, so the link buffer is
       swapped for an HB3 or HB4, one or two sites wider with its pins
       elsewhere. The ECO must then reroute the buffer's input wire, which
       is on the dont-touch net between the stages. Chosen by its own delay,
       a swap to HB1xp67_R also gains only 0.9 ps over BUFx2_R for a 10 ps
       deficit.
     - serious
     - No swap. Every buffered link takes its hold cells between the
       buffer's output and the net that holds the sink, so the dont-touch
       net keeps its wires.
     - ``tests/unit/routestage/test_route_linked.py::test_route_keeps_the_wires_of_every_dont_touch_net``
       and ``::test_route_closes_every_link_whatever_its_sink`` (no swap),
       passed
   * - R26
     - A hold string on an entry link lands within 0.5 um of the first stage
       in one row, and the ECO destroys the wires of every net on that
       stage, its dont-touch net among them.
     - serious
     - No stage destroys the wires of a dont-touch net, and new cells keep
       0.5 um from dont-touch instances.
     - ``tests/unit/routestage/test_route_linked.py::test_route_strings_sit_behind_the_link_buffers``
       and
       ``tests/unit/routestage/test_route_links.py::test_rip_up_list_never_holds_a_dont_touch_net``,
       passed
   * - R27
     - A segment at a chain's start or end, two segments back to back (a
       FIFO's pointer synchronizers sit together), or a segment beside a
       lockup latch leaves a SCANDEF piece with no element and no clock
       group.
     - serious
     - No piece is written without an element. The segment's piece takes the
       adjoining boundary.
     - the nine arrangement tests of ``tests/unit/core/test_core_segments.py``,
       from ``test_segment_at_chain_start`` to
       ``test_flagged_exit_of_a_segment_before_a_latch_and_at_the_end``, each
       with a SCANDEF round trip, passed
   * - R28
     - The synchronizer pattern also matches the source-domain flop, so one
       segment spans two clock groups. The fixed inside link crosses groups
       with no latch, and from rising to falling it loses a bit.
     - serious
     - Bad input: ``synchronizer stages in two clock groups``.
     - ``tests/unit/core/test_core_segments.py::test_segment_in_two_clock_groups_is_bad_input``,
       passed
   * - R29
     - A dont-touch synchronizer stage arrives with its SE pin unconnected.
       The SI exception does not cover SE, so ``place`` stops on legal
       input.
     - serious
     - The SE pin of a dont-touch element is connected once at ``place``,
       like its SI pin.
     - ``tests/unit/spec/test_replay.py::test_r5_dont_touch_open_se_replayed``,
       passed
   * - R30
     - A second round takes out the cells behind a regression. On a link
       whose only cell is the link buffer, that leaves the SI pin undriven.
     - minor
     - A link buffer is never removed. A second round takes out only the
       hold cells after it.
     - ``tests/unit/routestage/test_route_links.py::test_second_round_takes_out_only_the_hold_cells_after_a_buffer``,
       passed
   * - R31
     - The cap's base counts filler cells once the database is routed, about
       169 um2 against the 110 um2 of the bar, and the sizes table ignores
       the link buffers and latches.
     - minor
     - The standard-cell area counts only instances with a signal pin. The
       sizes table takes the link buffers and latches from the cap.
     - ``tests/unit/routestage/test_route_linked.py::test_area_base_of_a_routed_database_leaves_its_fillers_out``,
       passed
   * - R32
     - The specification said both that inside links get no hold cell and
       that every link can take cells, and a ``cts`` reorder that changes an
       exit link's sink leaves its buffer beside the old sink.
     - minor
     - Inside links take cells only behind their buffers. An exit buffer
       moves beside its new sink.
     - ``tests/unit/routestage/test_route_links.py::test_cts_moves_an_exit_buffer_beside_its_new_sink``
       and
       ``tests/unit/cts/test_cts_linked.py::test_cts_closes_synchronizer_latch_and_port_links``,
       passed
   * - R33
     - Stages joined through an inverter have no single net between them, so
       the rule for a dont-touch source net did not say which net is meant.
     - minor
     - Every net on the path from one stage's output to the next stage's
       data pin is dont-touch.
     - ``tests/unit/routestage/test_route_links.py::test_net_between_synchronizer_stages_counts_as_dont_touch``,
       passed
   * - R34
     - The cut at 875 bits falls inside a three-stage segment, giving 874 or
       877 bits, outside the floor and ceiling of T/N that the specification
       stated.
     - minor
     - A chain may hold up to n - 1 bits more or fewer for a segment of n
       stages. The 17-bit balance bar still holds.
     - ``tests/unit/core/test_core_segments.py::test_cut_inside_a_segment_keeps_it_whole``
       and
       ``::test_cuts_inside_segments_move_each_chain_by_less_than_a_segment``,
       passed
   * - R35
     - The no-edit rerun on the baseline's routed database needs a SCANDEF,
       and the baseline never ran ``cts``.
     - minor
     - ``route --no-edit`` runs without a SCANDEF and lists no links. The
       baseline's rerun is the reference of the bars.
     - ``tests/unit/routestage/test_route_stage.py::test_route_no_edit_runs_without_a_scandef``,
       passed; the full-size no-edit rerun on the baseline's routed database
       ran without one (tool run record, run 5)
   * - R36
     - On a netlist drop, the earlier SCANDEF starts and stops pieces at
       pins of tool-added buffers that the new netlist lacks.
     - minor
     - On a drop, piece ends that name prefixed instances are ignored.
     - ``tests/unit/test_drop_spec.py::test_drop_report_counts_and_cuts``,
       whose earlier SCANDEF joins two pieces at a lockup latch that the
       earlier netlist lacks, passed
   * - R37
     - Release 2. A chain ran ``u_ing/hdr_reg[5]`` into ``u_core/cnt_reg[0]``
       and the drop renames ``u_ing``. Matched by connection against a
       stitched earlier netlist, the old fan-out of ``hdr_reg[5]`` holds
       ``cnt_reg[0]`` through its SI pin and the new one does not, so the pair
       never matches, and both its links are lost, as is every chain's last
       element.
     - serious
     - The earlier netlist is the one at the stitching point, and both sets
       are traced through functional pins only, never through SI pins,
       scan-out ports or prefixed cells.
     - ``tests/unit/test_drop_spec.py::test_r37_renamed_element_matched_by_connection``,
       ``::test_r37_stitched_earlier_netlist_matches_alike`` and
       ``tests/unit/test_drop_code.py::test_scan_connections_of_a_stitched_earlier_netlist_are_not_traced``,
       passed
   * - R38
     - Release 2. A long-link cut relative to the median of the kept links
       scales with the kept links themselves. The drop is placed afresh and
       every flop moves away from its old neighbours, so the median grows,
       almost no link is cut, and the kept wire ends near three times a
       fresh order's, which fails the wirelength bar and cannot be recovered
       at ``cts`` inside ORDERED pieces.
     - serious
     - Every group is first ordered afresh at the drop's placement. Kept
       links are cut against that order's median, and a piece is kept only
       while its wire stays within ``place.keep_wire_fraction`` (5%) of the
       fresh order's over the same elements.
     - ``tests/unit/test_drop_spec.py::test_r38_long_link_cut_against_fresh_order``,
       ``::test_r38_piece_with_more_wire_cut_at_costliest_link`` and
       ``::test_r38_report_gives_kept_and_fresh_wire``, passed; the
       full-size drop run's wirelength bar (drop run record)
   * - R39
     - Release 2. Settings name instances. If the drop renames the unit that
       holds the synchronizers, the synchronizer pattern matches nothing,
       the stages become free elements with no segment and no link buffer,
       and the run passes with dont-touch broken. A renamed SRAM unit breaks
       the frozen macro placement.
     - serious
     - Every setting that names instances is renamed with the drop. A
       configuration pattern that matches no instance is bad input at every
       stage, and an element matched to an earlier synchronizer stage that
       is not one now stops the stage.
     - ``tests/unit/test_drop_spec.py::test_r39_pattern_matching_nothing_is_bad_input``,
       ``::test_r39_pattern_matching_nothing_stops_cts`` and
       ``::test_r39_matched_earlier_stage_that_is_not_one_stops_place``,
       passed; the drop's start with every synchronizer a segment (drop run
       record)
   * - R40
     - Release 2. Release 1.0 rejects a SCANDEF whose elements are not in
       the netlist, so every drop stops before any matching.
     - minor
     - The earlier netlist is an input of its own, the earlier SCANDEF is
       checked against it, and names that the new netlist lacks are listed
       in the report.
     - ``tests/unit/test_drop_spec.py::test_r40_removed_flops_listed_not_rejected``
       and ``::test_r40_scandef_checked_against_earlier_netlist``, passed
   * - R41
     - Release 2. A renamed register array ``mem_reg[7:0][31:0]`` gives bit
       j of all eight entries identical matched sets. A tie-break on the bit
       index alone leaves 256 flops ambiguous, and they become new elements.
     - minor
     - Ties are broken on the whole index tuple of the name.
     - ``tests/unit/test_drop_spec.py::test_r41_array_matched_by_whole_index_tuple``
       and ``tests/unit/test_drop_code.py::test_ties_are_broken_on_the_whole_index_tuple``,
       passed
   * - R42
     - Release 2. The tool's flow places the stitched netlist again, so a
       path group above the flow's repair margin ends a few picoseconds
       below the reference with no tool cell on or beside its paths (start
       5's crossings group by 4.9 ps, the parser's core clock by 4.2 ps,
       the drop's clk_core by 9.1 ps), and bar 4 fails for placement alone.
     - serious
     - The route stage takes the reference's no-edit report
       (``--setup-reference``) and swaps combinational cells on each short
       group's worst path to the next faster flavor of the same footprint,
       with no cell added, no wire changed and hold checked after the swaps.
     - ``tests/unit/routestage/test_route_setup_recovery.py`` (the swaps,
       their limits and bad input) and
       ``tests/unit/checks/test_structure_flavors.py``; the route-stage
       reruns on start 5, the drop and the parser (setup recovery record)
       and the release run of 2.0.0 (release 2.0 record), every group at
       or above its reference
   * - R43
     - Release 2. The route stage's sessions read the SDC before the
       parasitics, and an input budget whose reference pin follows the
       routed tree's clock arrival then takes another flop's pin: clk_in's
       input paths read 12.6 ps better than sign-off on start 5's reference,
       and the recovery saw no deficit on the drop's clk_in.
     - serious
     - Every session of the route stage reads the SPEF before the SDC.
     - The drop's second route-stage rerun, whose reference figures equal
       sign-off's to 0.1 ps and whose clk_in is recovered (setup recovery
       record)
   * - R44
     - Release 2. ``shiftsim`` writes each chain's stream as one literal,
       and a 1,530-bit chain at 16 loads gives a 24,496-bit token, which
       Icarus's lexer refuses, so the parser's chains never simulate.
     - minor
     - Long streams are written as concatenations of 4,096-bit literals.
     - ``tests/unit/checks/test_shift_simulation.py::test_long_stream_compiles_in_icarus``;
       ``shiftsim`` in both modes on the parser's route stage result
       (parser tool record)
   * - R45
     - Release 2. The cts stage's order can end a chain at a flop whose QN
       also feeds functional logic, with a long link to the scan-out port
       on the same net. The stock hold repair after the tree counts the
       link's load, sizes too few hold buffers for the functional paths,
       and they fail hold once the link is buffered and routed (the drop's
       ``wd_in[14]``, -3.1 ps at FF against +8.3 in the reference).
     - minor
     - A link above ``cts.isolate_link_um`` whose source net has a
       functional load gets an isolation buffer beside its source at
       ``cts``.
     - ``tests/unit/cts/test_cts_isolation_spec.py`` and
       ``tests/unit/cts/test_cts_isolation.py``; the reduced packet
       buffer's tool flow with and without it (isolation record); the
       release run of 2.0.0, where the drop's link into ``scan_out[3]``
       (130.4 um) is isolated among 107 and ``wd_in[14]`` no longer fails
       hold (release 2.0 record)
   * - R46
     - Release 2. On the packet buffer the tool's flow ends with six SRAM
       write-data pins failing hold at FF by 0.1 to 3.8 ps that pass in the
       reference by 10 to 28 ps, with no tool cell on their paths: the stock
       hold repair put one hold buffer on each where it put four to seven
       in the baseline's flow, and the SRAMs' clock arrives 4 to 8 ps
       later. With the synchronizer miss, 7 endpoints fail against the
       reference's 4, and bar 4's hold count is missed.
     - serious
     - With ``--setup-reference`` the route stage also swaps the launching
       register of each functional endpoint that fails hold at the fast
       corner, or the first cell after it that may change, to the next
       slower flavor, and undoes swaps that cost setup below a floor or
       fail another check (Functional hold recovery).
     - ``tests/unit/routestage/test_route_hold_recovery_spec.py``, passed;
       the route stage of e7488a0 on the release run's inputs (hold
       recovery record): 6 swaps, 1 failing endpoint at FF against the
       reference's 4, met. The release run itself (release 2.0 record)
       missed it
