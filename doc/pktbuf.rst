Packet buffer
=============

``pktbuf`` is a shared packet buffer with an output scheduler. Packets enter on
the ingress ports in the ``clk_in`` domain, are stored in twelve single-port
SRAM macros (``fakeram7_256x32``) in the ``clk_core`` domain, and leave on the
egress ports in the ``clk_eg`` domain. Each packet names a queue on its first
word. Every queue belongs to one egress port, and each egress port serves its
queues by deficit round robin. The block is a test case for scan stitching, so
its RTL is written to be synthesized and placed as it stands, with every
register turned into a scan flop by the layout flow.

Data path
---------

Each ingress port writes its words into its own asynchronous FIFO. On the core
side a writer takes the words out of the FIFO and stores them into pages of the
buffer. Once the last word of a packet is stored, the packet is appended to the
list of its queue. For each egress port a reader picks a queue by deficit round
robin, reads the packet's pages word by word and writes the words into the
egress FIFO of its port. The egress port takes the words out of that FIFO and
presents them on its outputs.

The buffer is divided into pages of ``PAGE_WORDS`` words. A page lies within
one bank, so the page number is the bank number followed by the slot within the
bank, and the SRAM address is the slot followed by the word within the page.
With the full configuration there are 192 pages of 16 words.

The core keeps these tables in registers (``u_lists``):

=================  ==========================  =========================================================
Table              Entries                     Content
=================  ==========================  =========================================================
next page          one for each page           the page that follows in the same packet or queue
end flag           one for each page           set when the page holds the last word of a packet
last word          one for each page           index of that last word, valid with the end flag
queue head, tail   one for each queue          first page of the oldest packet, end page of the newest
queue count        one for each queue          packets in the queue
free list          head, tail, count           pages handed back, linked through the next-page table
fresh pages        bank and slot counter       pages not used since the last core reset
=================  ==========================  =========================================================

A core reset empties every queue and the free list and rewinds the fresh-page
counter, so no table needs to be walked at reset. Fresh pages are handed out
with the bank number running fastest, which spreads the first packets over all
banks.

All changes to the tables go through one operation a cycle, granted round robin
among the writers and readers:

==========  =========  ================================================================================
Operation   Requester  Effect
==========  =========  ================================================================================
allocate    writer     takes the head of the free list, or a fresh page, as the writer's spare page
link        writer     sets the next page of a full page to the spare page, and clears its end flag
append      writer     sets the end flag and last word of the packet's end page, links the packet
                       behind the tail of its queue (or makes it the head of an empty queue)
release     both       links a chain of pages behind the tail of the free list
pop         reader     moves the head of the queue to the page after the packet's end page, and
                       releases that end page
==========  =========  ================================================================================

A writer always holds one spare page, so that the first word of a packet and
the first word after a full page can be stored at once. A reader releases each
page after starting the read of its last word, and pops the queue with the end
page, so a packet stays in its queue until its last page is read.

Every bank has a round-robin arbiter among the writers and readers that address
it. The address, write data, chip enable and write enable of each macro come
straight from registers, and its read data is captured in a register in the
cycle after the read. A read granted in core cycle *n* therefore delivers its
word in cycle *n* + 3. A reader starts a read only while the egress FIFO has
room for it and for every read still on its way.

Scheduler
---------

Queue *k* of an egress port has a quantum of ``QUANTUM`` × (*k* + 1) words. A
reader visits the queues of its port in turn. On arriving at a queue that holds
a packet, it adds the quantum to the queue's deficit counter. It then starts
packets from that queue while the counter is above zero, and subtracts one for
every word it reads. A queue's counter is cleared whenever the reader finds the
queue empty, which it checks in the cycle after each pop, or once a flush of its
egress FIFO is over if the pop falls in one. The counter may end below zero by
up to one packet length, which the next visit makes up for. With
queues that stay backlogged, queue *k* therefore receives the share
(*k* + 1) / (1 + 2 + ... + ``QUEUES_PER_PORT``) of its port's words.

Interfaces
----------

A word is transferred on an ingress port at a rising edge of ``clk_in`` where
``in_valid`` and ``in_ready`` are both high. ``in_ready`` depends only on
registers of the block, never on ``in_valid``. A source may withdraw or change
a word that has not been taken. The queue is taken from ``in_queue`` with the
first word of a packet. ``in_last`` marks the last word.

The egress outputs are launched on the falling edge of ``clk_eg``. A word is
transferred at a rising edge of ``clk_eg`` where ``out_valid`` and ``out_ready``
are both high, so the receiver has half a cycle from the launch to the capture.
``out_queue`` gives the queue within the port (queue ``e`` × ``QUEUES_PER_PORT``
+ ``out_queue`` of the block). A packet that a reset cuts on its way out is
closed by an error word, which has ``out_last`` and ``out_error`` set and
``out_data`` at zero. The receiver discards such a packet. A word on offer,
an error word included, stays on the outputs, unchanged, until it is taken,
unless an egress reset withdraws it.

The pages are shared by all queues with no limit for each queue, so an egress
port that stays held off ends up holding every page, and then every ingress
port waits.

A packet must not be longer than (*P* / ``INGRESS_PORTS`` - 1) × ``PAGE_WORDS``
words, where *P* is the number of pages. Each writer then holds fewer than
*P* / ``INGRESS_PORTS`` pages, so the writers together can never hold every
page while each waits for one more. The limit is 752 words in the full
configuration and 224 words in the reduced one.

Ports
-----

Widths are given for the full configuration. Port *i* of a bus uses bits
32 × *i* + 31 down to 32 × *i* of the data buses, and bit *i* of the one-bit
buses.

==============  =========  ======  ======================================================================
Port            Direction  Width   Description
==============  =========  ======  ======================================================================
``clk_in``      input      1       ingress clock
``clk_core``    input      1       core clock
``clk_eg``      input      1       egress clock
``rst_in_n``    input      1       ingress reset, active low
``rst_core_n``  input      1       core reset, active low
``rst_eg_n``    input      1       egress reset, active low
``in_valid``    input      4       a word is offered
``in_ready``    output     4       the word is taken
``in_data``     input      128     word, 32 bits a port
``in_last``     input      4       last word of the packet
``in_queue``    input      12      queue of the packet, 3 bits a port, read with the first word
``out_valid``   output     4       a word is offered, launched on the falling edge of ``clk_eg``
``out_ready``   input      4       the word is taken
``out_data``    output     128     word, 32 bits a port
``out_last``    output     4       last word of the packet
``out_error``   output     4       the packet was cut by a reset and must be discarded
``out_queue``   output     4       queue within the port, 1 bit a port
``scan_clk``    input      1       replaces the three functional clocks while ``test_mode`` is high
``test_mode``   input      1       selects ``scan_clk`` in the three clock muxes
``scan_en``     input      1       not read by the RTL, wired by the layout flow
``scan_in``     input      8       not read by the RTL, wired by the layout flow
``scan_out``    output     8       tied low in the RTL, driven by the scan chains after stitching
==============  =========  ======  ======================================================================

Parameters
----------

The full configuration is the set of parameter defaults. The reduced
configuration keeps all three clocks, both clock edges and every kind of
synchronizer, and is given to the flow as ``VERILOG_TOP_PARAMS`` by
``tests/cases/pktbuf/params_reduced.txt``.

===================  =====  =======  ===========================================================
Parameter            Full   Reduced  Meaning
===================  =====  =======  ===========================================================
``INGRESS_PORTS``    4      2        ingress ports
``EGRESS_PORTS``     4      2        egress ports, a power of two
``QUEUES_PER_PORT``  2      2        queues of each egress port, a power of two, at least 2
``BANKS``            12     2        SRAM macros
``PAGE_WORDS``       16     32       words in a page, a power of two that divides 256
``INGRESS_DEPTH``    8      4        words in each ingress FIFO, a power of two
``EGRESS_DEPTH``     8      4        words in each egress FIFO, a power of two
``QUANTUM``          16     16       deficit round robin quantum of queue 0, in words
===================  =====  =======  ===========================================================

Clocks
------

=============  ==========  =====================================================
Clock          Period      Registers
=============  ==========  =====================================================
``clk_core``   1.40 ns     buffer, tables, writers, readers, macros and their registers
``clk_in``     1.09 ns     ingress ports, write side of the ingress FIFOs
``clk_eg``     1.2 ns      egress ports, read side of the egress FIFOs
=============  ==========  =====================================================

The periods are those of ``tests/cases/pktbuf/design.json``, which the
testbench applies. The three clocks are unrelated, and nothing in the design
depends on their ratio. A functional clock may stop outside a reset, and the
ports of its domain then wait. Every functional clock
reaches its registers through its own clock mux (``u_clock_mux_in``,
``u_clock_mux_core``, ``u_clock_mux_eg``), which selects ``scan_clk`` while
``test_mode`` is high. Each mux is an ``AO22x1`` with an ``INVx1`` on its
select, instantiated by name, because the kit has no two-input multiplexer and
synthesis must keep one mux for each clock. All registers take the rising edge
of their clock except the egress output registers, which take the falling edge
of ``clk_eg``. No register has an asynchronous set or reset.

Resets
------

Each domain has its own reset input. The input passes through two registers of
its own domain (``u_reset_in/u_sync``, ``u_reset_core/u_sync``,
``u_reset_eg/u_sync``) and then acts as a synchronous reset. The reset takes
effect on the second rising edge after the input falls, and ends on the second
rising edge after it rises. A reset therefore needs its clock to run, and it
must last at least one cycle of its clock. At power-up all three resets must be
asserted together for at least ten cycles of ``clk_in``. The ports become ready
once the flush handshakes below have completed after the resets are released.

The pointers of the asynchronous FIFOs are not cleared by the reset of their
own domain, because the other side would see them jump while it may still use
them. Both pointers of a FIFO are cleared only through the flush handshake.

Clock domain crossings
----------------------

Every signal that crosses between domains passes through a two-register
synchronizer (module ``sync2``), or is a word of an asynchronous FIFO read under
a synchronized Gray-coded pointer. Every synchronizer instance has ``u_sync``
in its name.

======================================  ============  ============  ===================================
Signal                                  From          To            Synchronizer
======================================  ============  ============  ===================================
``rst_in_n``                            pin           ``clk_in``    ``u_reset_in/u_sync``
``rst_core_n``                          pin           ``clk_core``  ``u_reset_core/u_sync``
``rst_eg_n``                            pin           ``clk_eg``    ``u_reset_eg/u_sync``
ingress write pointer, flush request,   ``clk_in``    ``clk_core``  ``g_ingress[i].u_fifo/u_sync_read``
flush acknowledge
ingress read pointer, flush, busy       ``clk_core``  ``clk_in``    ``g_ingress[i].u_fifo/u_sync_write``
ingress FIFO words                      ``clk_in``    ``clk_core``  read under the synchronized pointer
egress write pointer, flush request,    ``clk_core``  ``clk_eg``    ``g_egress[e].u_fifo/u_sync_read``
flush acknowledge
egress read pointer, flush, busy        ``clk_eg``    ``clk_core``  ``g_egress[e].u_fifo/u_sync_write``
egress FIFO words                       ``clk_core``  ``clk_eg``    read under the synchronized pointer
======================================  ============  ============  ===================================

The pointers are Gray-coded with one bit more than the FIFO address. Every
signal that enters a synchronizer from another clock domain comes straight
from a register. The FIFO storage is
written in the write domain and read through a multiplexer in the read domain.

Flush handshake
---------------

Each asynchronous FIFO (``cdc_fifo``) empties itself through a four-phase
handshake that its read side starts. The write side raises ``flush_request``
while its own reset is asserted. The read side raises ``flush`` when its own
reset is asserted or when it sees the request, but only once it sees
``flush_acknowledge`` low, so that an acknowledge left from an earlier flush is
not taken for a new one. Beside ``flush``, the read side sends a busy bit that
is high whenever it is not running, and the write side takes no word while it
sees that bit high.

1. The read side raises ``flush`` and stops reading.
2. The write side, once its own reset has ended, sees ``flush``, stops writing,
   drops its request, clears its pointer and raises ``flush_acknowledge``.
3. The read side sees the acknowledge, clears its pointer and, once its own
   reset has ended, drops ``flush``.
4. The write side sees ``flush`` fall and drops the acknowledge. The read side
   sees the acknowledge fall and resumes, or starts the next flush if it sees a
   request or its own reset came while it waited.
5. The write side sees the busy bit fall and resumes, unless its request is
   raised again.

A read-side reset that arrives while the acknowledge is still high waits for
it to fall before it raises ``flush`` again. The busy bit stays high all that
time, so the write side stays stopped through both flushes.

A write-side reset that arrives while the write side acknowledges does not end
the acknowledge early. It raises the request again, and a second flush follows
the first. Neither state machine has a reset, because a reset must take it
through a flush rather than hold it. Every code of either state, the unused
one included, finds its way into the handshake: the write state's unused code
goes to the flush while ``flush`` is seen and to idle otherwise, and the read
state's unused code acts as the drain, and both states carry
``fsm_encoding = "none"`` so that synthesis keeps this encoding. A one-hot
recoding that started from all zeros would never leave that code.

Each side clears its pointer only while the other side is stopped, so neither
side ever uses a pointer that jumps. A write side that resumes before the
synchronized read pointer has settled sees a count of words between zero and
twice the depth, and treats a count above the depth as full, so it can only
underestimate the room. The ports behind a FIFO are held not ready while either
side of the FIFO is not running.

Reset of one domain
-------------------

A reset of one domain drops the packets that it cuts, whole. Every packet is
delivered whole and unchanged, closed by an error word, or not at all. Packets
from one ingress port to one queue are delivered in the order they arrived, and
no packet is delivered twice. An ingress port takes no word while its own domain
is in reset, and an egress port offers none while its own domain is in reset.
During a core reset the ports stop once the flush reaches them, within the
bounds given below, and what they pass before that is dropped or closed by an
error word.

Ingress reset (``rst_in_n``)
  ``in_ready`` is low after the second rising edge of ``clk_in`` that
  follows the fall of ``rst_in_n``, and stays low until every ingress FIFO
  has completed its flush after ``rst_in_n`` rises. The sources are reset with the domain and
  start again at a packet boundary. The core drops every packet whose last word
  had not been stored when the flush reached it: the packet being stored is
  handed back to the free list, and words still in the FIFO are discarded.
  A packet is stored once its last word has left the ingress FIFO, so only a
  packet whose last word is among the last ``INGRESS_DEPTH`` + 2 words taken on
  its port can be lost. Packets already stored are delivered.

Core reset (``rst_core_n``)
  Every queue, the free list and every packet in the buffer are dropped, and
  every ingress and egress FIFO is flushed. ``in_ready`` is low after the fifth
  rising edge of ``clk_in`` that follows the third rising edge of ``clk_core``
  after ``rst_core_n`` falls, and
  stays low until the flushes are complete after ``rst_core_n`` rises. Words taken in
  those first cycles are dropped with their packets. If the flush reaches an
  ingress port in the middle of a packet, the port takes the rest of that
  packet after the flush and discards it. An egress port may go on sending
  words already in its FIFO until the flush reaches it, and launches none after
  the eighth rising edge of ``clk_eg`` that follows the fourth rising edge of
  ``clk_core`` after ``rst_core_n`` falls. If it is then in the middle of a
  packet, it closes that packet with an error word, and it starts no new packet
  until the flush is complete. A word already on offer when the flush reaches
  the port stays until it is taken, and the error word follows it.

Egress reset (``rst_eg_n``)
  ``out_valid`` falls on the falling edge of ``clk_eg`` after the second
  rising edge that follows the fall of ``rst_eg_n``. A packet in progress on
  an egress port is lost, and its receiver, reset with the same input,
  discards the words it has. Every egress FIFO is flushed during the reset.
  Each reader that is in the middle of a packet walks the rest of its pages
  without reading them, releases them and pops the queue. Packets still queued in the buffer are delivered after the
  flush.

A reset that is shorter than the first half of the handshake (about ten cycles
of the slower clock) still completes it, but the packets lost are then the ones
in flight when the handshake reaches the other side, after the reset has ended.

Sizes
-----

The register count follows from the parameters. For the full configuration:

==============================  ==============  =====================================================
Registers                       Count           Derivation
==============================  ==============  =====================================================
ingress FIFO storage            1,152           4 ports × 8 words × (32 data + last + 3 queue bits)
egress FIFO storage             1,088           4 ports × 8 words × (32 data + last + queue bit)
page tables                     2,496           192 pages × (8 next page + end flag + 4 last word)
macro registers                 900             12 banks × (8 address + 32 write + 32 read + 3 control)
queues and free list            225             8 queues × 24, and 33 for the free list
FIFO pointers and handshakes    392             8 FIFOs × 49, synchronizers included
writers, readers, egress        856             writer 69 and reader 71 for each port, egress stage 74
                                                for each port (36 of them on the falling edge)
arbiters, reset synchronizers   114             12 bank arbiters of 8 requesters, one of 8 for the
                                                tables with a 4-bit writer pointer, 3 × 2 reset
                                                registers
total                           7,223
==============================  ==============  =====================================================

The cell counts below come from the block's cell count run,
``flow/cell_count.sh``, which takes the case folder, a parameter file
(``params_reduced.txt`` for the reduced configuration, ``/dev/null`` for the
full one) and an output folder outside the repository. Yosys 0.69 reads the
RTL with ``read_slang``, runs ``synth -flatten``, maps registers with
``dfflibmap`` and logic with ``abc`` against the RVT TT Liberty files of the
asap7 platform (``DFFHQx4`` and the platform's dont-use cells barred), and
reports with ``stat``, with ``fakeram7_256x32`` read as a black box from its
Liberty file. Rising-edge registers map to ``DFFHQNx1`` with an inverter where
needed, and falling-edge registers to ``DFFLQx4``.

=============  ======  =========  ======  ========================
Configuration  Cells   Registers  Macros  Standard cell area (µm²)
=============  ======  =========  ======  ========================
full           48,017  7,237      12      5,946
reduced        6,556   1,468      2       907
=============  ======  =========  ======  ========================

The cells include the macros. Registers are 15.1 % of the cells in the full
configuration. The count is 14 registers above the derivation, a difference
that was not traced to the single register. The layout flow adds buffers, tie
cells and the clock tree, and changes the count accordingly.

Verification
------------

The testbench ``pktbuf_tb`` drives the full configuration. It holds its own
reference model: every packet it sends is recorded in order for its ingress port
and queue, and every packet received is checked against the head of that list,
word by word, with its length, its egress port and its queue. A packet carries
its number in its first word and a hash of its number and position in the
others, so a word from another packet or another position is found at once.

The model follows the rules of a reset of one domain. An ingress reset may
only lose the packets that Ingress reset allows. A
core or egress reset may lose any packet not yet delivered. When a core reset
ends, every packet taken before it and not yet started at an egress port is
gone, and must never come out. The egress resets of the ``reset_eg`` run may
lose no more than ``EGRESS_DEPTH`` + 2 packets for each port and reset. Packets
that arrive while a reset is in progress may be lost. A packet that may be lost
and never arrives counts as dropped. A packet that must arrive and is skipped,
a packet that arrives twice, out of order or after it was gone, a cut packet
without a reset, and any word that differs all fail the run. The bench also
checks the bounds of the reset of one domain above: ``in_ready`` low from the
third ``clk_in`` cycle of an ingress reset, ``out_valid`` low from the fourth
``clk_eg`` cycle of an egress reset, no packet started on an egress port after
the bound of a core reset, and every port idle at the end. The bound of a core
reset on the ingress ports is counted in clock edges, as Core reset states it.
From the fifth rising edge of ``clk_in`` that follows the third rising edge of
``clk_core`` after ``rst_core_n`` falls, until the second rising edge of
``clk_core`` after it rises, ``in_ready`` must stay low and no word may be
taken. After each reset the bench offers a packet on every ingress port, and
takes on every egress port, in the first cycle after the reset input rises. In
the ``races`` run, whose resets can end before their domain's reset starts, the
sources and sinks instead stay in reset until the domain's reset ends, on the
second rising edge after the input rises, and make that offer in the next cycle.
The clocks run at the periods of ``design.json``, each with a slow drift of
0.4 %, and a watchdog ends any run after 40 µs. Built by hand, every kind of
run also passed over fifteen seeds at the periods of ``design.json``, over
eight seeds with ``clk_core``, ``clk_in`` and ``clk_eg`` at 1.0, 1.25 and
1.1 ns, and over four seeds at 1.5, 2.0 and 0.8 ns.

================  ==============================================================================
Run               Content
================  ==============================================================================
``traffic``       60 packets of 1 to 40 words on each ingress port, light random backpressure
``stalls``        packets of up to 70 words, egress held off for 600 cycles at a time so that the
                  buffer fills
``small``         150 packets of 1 to 3 words on each port with no backpressure, so that the table
                  operations limit the rate
``weights``       8-word packets to the queues of egress port 0 while it is held off, then the
                  shares of the first 640 words are checked against the quanta within two quanta
``fill``          one-page packets with every egress port held off, until the ingress ports stop
                  for 1,000 cycles, then the buffer must hold 184 to 192 packets
``scan_clock``    ``test_mode`` high and ``scan_clk`` running every domain, with the
                  functional clocks still running
``reset_in``      three ingress resets in the middle of traffic
``reset_core``    three core resets in the middle of traffic
``reset_eg``      three egress resets in the middle of traffic
``resets``        eight resets of random domains, two seeds, each reset followed half the time
                  by a second one of 1 to 4 cycles that lands in the first one's handshake
``races``         the shares of the ingress ports with the buffer full, then 64 pairs of resets
                  in which the second lands near the end of the first one's flush
================  ==============================================================================

The ``races`` run starts with one-page packets from all four ingress ports to
the two queues of egress port 0, whose receiver is always ready. Once the
buffer holds all but eight pages, each ingress port must take 512 ± 64 of the
next 2,048 words that the ports take, a quarter within four packets. A core
reset of 20 cycles then empties the buffer. Sixteen steps follow, each with the
four pairs of resets below. A reset is given in cycles of its own clock, and
the second falls at spacings spread evenly over the range across the steps.
The pair of core resets has a second one of 20 cycles in even steps and of
1.25 cycles in odd ones.

====================  =======================  ===============================
First reset           Second reset             Second falls after the first
====================  =======================  ===============================
egress, 1.25 cycles   egress, 40 cycles        5 to 10 ``clk_eg`` cycles
core, 1.25 cycles     egress, 40 cycles        5.5 to 11.5 ``clk_core`` cycles
core, 1.25 cycles     core, 20 or 1.25 cycles  3 to 9 ``clk_core`` cycles
ingress, 1.25 cycles  core, 20 cycles          7 to 13 ``clk_in`` cycles
====================  =======================  ===============================

Each pair starts after 60 core cycles of traffic, packets of 1 to 16 words to
the queues of egress ports 0 to 2. The traffic goes on through the resets,
except in the pairs that end in an egress reset, which start with the sources
idle. In those pairs, once the second reset has taken effect (and the bound of
a core reset on the ingress ports has passed), every ingress port offers a
one-word packet to egress port 3, which is otherwise idle, and each of these
packets must be delivered, although the egress reset is still in progress.
Every packet that starts after every ingress port has been ready again, past
the ends of both resets, must be delivered within 2,000 core cycles, before
the next pair.

Each run prints the packets it delivered, dropped, cut with an error word and
completed at the ingress, and its length in core cycles. In signoff's design,
bench and coverage checks (signoff 1.6d), all twelve runs passed in 0.44 s of
simulation in all, and they covered 99.4 % of the RTL's lines (342 of 344) and
98.3 % of its branches (174 of 177). The two lines and three branches not
reached are the unused code of the write state in ``cdc_fifo``, which the bench
cannot set because it may not reach inside the design. In signoff's mutants
check the runs caught 29 of the 30 mutants drawn over all modules and 15 of
the 20 drawn in control logic, where two others were proved equivalent and
replaced. The survivors are a reader whose deficit is set to zero when a flush
interrupts a read (drawn once over all modules and once in control logic), a
round-robin pointer that moves without a grant, a flush request dropped as
soon as the write side's reset ends, which only a reset too short to reach the
read side could expose, a read-side reset that raises no flush until it ends,
and a writer that forgets a flush arriving while it waits for a table
operation, which shows only if the wait outlasts the flush. The same twelve
runs passed on the netlist of the count run (see Sizes), from three random
starts and from all ones, in signoff's gatesim check with that netlist as the
synthesized one. The fill run finds all 192 pages holding a packet. On a copy of the RTL whose
fresh-page counter stopped at half the slots it found 96 and failed. The
``races`` run finds each ingress port taking 512 of the 2,048 words.

The unused state codes are tested by a bench of ``cdc_fifo`` alone
(``tests/cases/pktbuf/tb/cdc_fifo_tb.sv``, four words of 16 bits), which
forces registers and so cannot be a sign-off bench. The unit tests build it
with Verilator and fail if Verilator is missing or the bench does not print
its pass line. With both clocks stopped, it forces each unused code of either
state with the read side flushing, then requires both sides active within 40
cycles of the slower clock, and the words written read back in order, after
power-up, after 200 ns of running, and after a read-side reset, a write-side
reset and a reset of both. It then forces 2,000 random starts of every state,
handshake, pointer and synchronizer register at each of nine pairs of periods
(0.9, 1.2 and 1.5 ns on either side), and requires the same after a power-up
reset from each. Every start passed, and both sides were active at most 19.0
cycles of the slower clock after the reset inputs were released.

The testbench needs the kit's cells of the clock muxes. Built by hand with
Verilator (``--binary --timing``), it takes the platform's models
``asap7sc7p5t_AO_RVT_TT_201020.v`` and ``asap7sc7p5t_INVBUF_RVT_TT_201020.v``
from ``$FLOW_HOME/platforms/asap7/verilog/stdcell`` as libraries (``-v``).
Signoff builds the same cells from their Liberty and needs no file for them.
Icarus Verilog 13 builds neither the bench nor the RTL, because it lacks array
slices on ports, automatic variables in static blocks and ``inside``.

The macro model is ``tests/cases/pktbuf/model/fakeram7_256x32.sv``, because the
platform's model ORs each write into the old word. The bench reads the periods
of ``clk_in`` and ``clk_eg`` from the plusargs ``+in_period_ns`` and
``+eg_period_ns`` in ``design.json``, which must change with the periods of
those clocks.
