Known issues
============

Every missed target, failing test, part not yet built and known weakness is
listed here with its reason.

.. list-table::
   :header-rows: 1

   * - Item
     - Kind
     - Reason
   * - ``cts`` and ``route`` stages
     - not built
     - The place stage, the checks and the test block come first.
   * - Matching renamed elements by connection on a netlist drop
     - not built
     - Needed for the second release only.
   * - Header parser test block
     - not built
     - Needed for the second release only.
