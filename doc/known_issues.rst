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
   * - ``route`` stage, with the no-edit rerun on the baseline's and on the
       tool's routed databases (R19)
     - The place stage, the checks and the test block came first.
   * - Matching renamed elements by their connections on a netlist drop
       (R22)
     - Needed for the second release. Elements are matched by name only,
       and names of an earlier SCANDEF that no longer exist are dropped
       without being listed in the report.
   * - Header parser test block
     - Needed for the second release.

Open targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - State
   * - Full-size start and baseline recorded
     - The packet buffer's start is built and the baseline was being routed
       when this list was written. Its figures are not recorded yet, and
       the start is not frozen.
   * - Every bar at full size
     - Not judged yet. Only the place stage has run at full size
       (``runs/pktbuf-place.md``).
   * - Packet buffer size of about 45,000 cells
     - The flow's synthesis gives 57,478 cells with its settings
       (``SYNTH_ARGS = -noabc``), and a plain Yosys count with ABC gives
       47,891. No reduction was found that is not a cut of real function.
   * - CI time of 20 to 25 minutes
     - The reduced block's detailed route dominates. Its stock flow took 49
       minutes on 4 cores with the machine loaded, 128 CPU-minutes, of
       which detailed routing took 95.

Weaknesses
----------

.. list-table::
   :header-rows: 1

   * - Weakness
     - Detail
   * - ``shiftsim`` run time at full size
     - Icarus takes about 0.35 s a clock on the whole netlist, so a full
       load and unload of 900-bit chains takes about an hour. The default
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
   * - Dont-touch nets
     - The Python check before replay covers instances only. A connect to a
       flagged net is refused by the replay script itself.
   * - Cell classification corner
     - Cells are classified from the slow corner's Liberty. The other
       corners are only checked to exist and to parse.
   * - OpenROAD crash
     - A crashed OpenROAD session gives a Python traceback and exit code 1,
       not the one-line error form.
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
   * - Specification gaps found by its tests
     - The values of the design-facts fields (direction, net type, status,
       orientation) and the key names inside ``measure``'s JSON are not
       fixed by the specification. R16 is tested by two identical runs and
       by re-reading the SCANDEF through ``place --scandef``, not by a
       re-write command.
