Packet buffer netlist drop
==========================

The drop is a revision of the packet buffer's RTL that adds an express queue
to the output scheduler and renames about a fifth of the registers, as a
revision of a real block would. Everything else is start 6's: ports,
parameters, clocks, constraints, SRAMs, floorplan and flow settings, so
that the drop's start and baseline differ from start 6's by the netlist
alone. The packet buffer's specification (Packet buffer) holds for the drop
except where this document says otherwise.

The files that change are in ``tests/cases/pktbuf_drop/rtl/`` and keep
their module names. ``tests/cases/pktbuf_drop/rtl_files.txt`` lists them
with the unchanged files of start 6, which are read from
``tests/cases/pktbuf/rtl/``. No start 6 file is changed.

Express queue
-------------

A packet whose first word has bit 31 set is an express packet. Its writer
puts it in the express queue and does not read ``in_queue`` for it. The
express queue belongs to egress port 0. The table operations treat it as
one more queue, after the queues of the egress ports, with its own head,
tail and count, and a core reset empties it with the others.

The reader of port 0 visits queue 0, queue 1 and then the express queue,
by the rule of the specification (Packet buffer, Scheduler). The express
queue takes the place of queue *k* = ``QUEUES_PER_PORT``, so its quantum is
``QUANTUM`` × (``QUEUES_PER_PORT`` + 1), which is 48 words. With all three
queues backlogged, port 0's words divide in the ratio 1 : 2 : 3 among
queue 0, queue 1 and the express queue. The readers of the other ports
work as before.

Express packets leave port 0 with ``out_queue`` at 0. Their words are not
changed, so bit 31 of the first word tells a receiver that the packet came
from the express queue. Packets from one ingress port to the express queue
are delivered in the order they arrived. An express packet may overtake
ordinary packets that arrived before it. Bit 31 of the first word was
ordinary data in start 6, so a sender that does not use the express queue
must keep it low.

Renamed registers
-----------------

.. list-table::
   :header-rows: 1

   * - Start 6
     - Drop
     - Registers
     - Flops
   * - ``g_egress[e].u_fifo``
     - ``g_egress[e].u_eg_fifo``
     - the egress FIFO instance with all its registers, among them the
       synchronizers ``u_sync_read`` and ``u_sync_write``
     - 1,276
   * - ``g_egress[e].u_reader.deficit[k]``
     - ``g_egress[e].u_reader.credit[k]``
     - deficit counters, a two-dimensional array (queue, bit) of the same
       shape in ports 1 to 3 and one entry longer in port 0
     - 96
   * - ``g_egress[0].u_reader.current``
     - ``g_egress[0].u_reader.current[0]``
     - queue of the round, one bit wider in port 0
     - 1
   * - ``g_ingress[i].u_writer.first_page``
     - ``g_ingress[i].u_writer.head_page``
     - first page of the packet being stored
     - 32
   * - ``u_banks.g_bank[b].read_done``
     - ``u_banks.g_bank[b].read_capture``
     - capture enable of the read data register
     - 12

The renames move 1,417 flops, 19.6% of start 6's 7,245. This is about twice
the tenth that the requirements name for a drop, because the egress FIFO
instance stands in the loop over the egress ports, so renaming it renames
all four FIFOs (1,276 flops) at once.

The eight ``sync2`` instances under ``u_eg_fifo`` (96 flops) keep their own
names, so the synchronizer patterns ``*u_sync*.stage*`` and ``*u_sync*.q*``
match every synchronizer of the drop, 198 flops as in start 6. The flow's
``SYNC_INSTANCES`` and the rules of the block configuration are therefore
unchanged. The crossing entries of the sign-off limits that name the egress
FIFO are renamed. The SRAM instances (``u_banks.g_bank[b].u_ram``) keep
their names, so the macro placement script of start 6 puts every SRAM at
its start 6 site.

Flop counts
-----------

The counts compare the flop instances of the two netlists after synthesis
(``1_2_yosys.v`` of ``make pktbuf-start`` and ``make pktbuf_drop-start``),
by name with the suffix that Yosys adds (``$_DFF_P_`` and the like) taken
off. ``flow/flop_compare.py`` makes the comparison and prints these figures::

    python3 flow/flop_compare.py build/pktbuf/results/asap7/pktbuf/start/1_2_yosys.v \
      build/pktbuf_drop/results/asap7/pktbuf_drop/start/1_2_yosys.v

.. list-table::
   :header-rows: 1

   * - Flops
     - Count
   * - start 6
     - 7,245
   * - drop
     - 7,359
   * - same name in both
     - 5,782
   * - renamed by the revision (table above)
     - 1,417
   * - renamed by synthesis alone
     - 2
   * - left unnamed by synthesis (start 6, drop)
     - 44, 45
   * - added
     - 113
   * - removed
     - 0

The Gray and binary forms of a pointer share their top bit, so synthesis
keeps one flop and gives it either name. The two syntheses chose differently
on the write pointer of ``g_ingress[1]`` and the read pointer of
``g_ingress[2]``, the two flops renamed by synthesis alone. They also chose
differently on five top bits of the egress FIFOs (``g_egress[1]`` to
``g_egress[3]``), which are counted with the revision's renames. The
unnamed flops (``_106454_`` and the like in start 6) are numbered afresh by
every synthesis, so none of their names match.

The 113 added flops are:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
   * - head, tail and count of the express queue in ``u_lists``
     - 24
   * - one more queue bit in each writer (``queue``, ``op_queue``)
     - 8
   * - credit of the express queue and the second bit of ``current`` in
       port 0's reader
     - 13
   * - queue counts 9 to 15 in ``u_lists`` and credit entry 3 in port 0's
       reader
     - 68

Synthesis maps the queue counts of ``u_lists`` and the credits of port 0's
reader as memories of 16 and 4 entries, the next powers of two above the 9
queues and 3 counters that the RTL declares. Start 6's sizes were powers of
two already. The extra entries are never written, and their 68 flops stay
in the netlist as scan elements like the rest.

Flow and settings
-----------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Drop
   * - ``tests/cases/pktbuf_drop/flow/config.mk``
     - start 6's values, with the nickname ``pktbuf_drop`` and the drop's
       sources; start 6's SDC, ``pins.tcl`` and ``macros.tcl``
   * - ``tests/cases/pktbuf_drop/flow/config_reduced.mk``
     - start 6's reduced settings with the nickname ``pktbuf_drop_reduced``
       and ``tests/cases/pktbuf_drop/params_reduced.txt``, which holds start
       6's reduced parameters
   * - ``tests/cases/pktbuf_drop/scan.toml``
     - start 6's block configuration, unchanged, since none of its patterns
       or constraint files names a renamed instance
   * - ``signoff/pktbuf-drop.limits.toml``
     - start 6's limits with the egress FIFO's crossing entries renamed, and
       the merged pointer bits of the drop's synthesis in place of start 6's

``make pktbuf_drop-start`` and ``make pktbuf_drop-baseline`` build the
drop's start and baseline in ``build/pktbuf_drop`` as the targets of start 6
do, on 8 threads unless ``PKTBUF_DROP_CORES`` says otherwise.
``make pktbuf_drop_reduced-start`` and the other ``pktbuf_drop_reduced``
targets build the reduced configuration. ``make pktbuf-drop-freeze`` writes
``runs/pktbuf-drop-freeze.sha256``, which covers the drop's folder, the
start 6 files that the drop uses and ``flow/``, and which the full-size
targets check first.

Verification
------------

The testbench is start 6's with these changes:

- One packet in ten (``EXPRESS_PERCENT``) is an express packet, sent with a
  random ``in_queue``.
- The express packets of each ingress port form a flow of their own and are
  checked for order, loss and duplication like the other flows.
- An express packet must leave port 0 with ``out_queue`` at 0 and its flag
  in the first word.
- The ``weights`` run sends 8-word packets to queue 0, queue 1 and the
  express queue of port 0 in the ratio 1 : 2 : 3, and checks each queue's
  share of the first 640 words within two quanta.

The flows are kept in an array of queues whose size is a power of two,
because Verilator 5.046 loses pushes onto an array of queues of any other
size.

All twelve runs of start 6 are kept, with their plusargs, among them a
reset of each domain alone in mid-traffic, an access in the first cycle
after each reset ends and the ``races`` run. The sign-off run
``pktbuf-drop-baseline`` of the design, bench and coverage checks (signoff
1.6d, ``signoff run signoff/pktbuf-drop.toml --only design,bench`` and
``--only coverage``) passed every run, and the runs covered 99.4 % of the
RTL's lines (346 of 348) and 98.4 % of its branches (180 of 183). The code
not reached is ``cdc_fifo``'s unused write-state code, which only the FIFO's
own bench forces. The ``weights`` run counted 112, 192 and 336 words against
shares of 106, 213 and 320, and the ``races`` run 512 words from each
ingress port with the buffer full. The runs printed these figures:

==================  =========  =======  ===  =========  ======
Run                 Delivered  Dropped  Cut  Completed  Cycles
==================  =========  =======  ===  =========  ======
``traffic``         240        0        0    240        3,151
``stalls``          240        0        0    240        8,433
``small``           600        0        0    600        2,455
``weights``         160        0        0    160        4,890
``fill``            280        0        0    280        4,408
``scan_clock``      240        0        0    240        3,501
``reset_in``        229        1        0    230        2,826
``reset_core``      197        39       4    236        3,640
``reset_eg``        235        1        4    240        3,544
``resets`` seed 10  375        5        16   396        6,086
``resets`` seed 11  317        69       14   396        7,618
``races``           1,247      904      110  2,229      13,507
==================  =========  =======  ===  =========  ======

The bench was seen to fail on two faults planted by hand in copies of the
RTL. With the writer ignoring the express flag, the ``traffic`` run failed
on an express packet that came out on queue 6. With the express queue given
queue 0's quantum, the ``weights`` run failed on queue 0 taking 160 of the
640 words. The mutants and gate-level simulation checks were not run on the
drop.
