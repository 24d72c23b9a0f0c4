Header parser
=============

``parser`` extracts the header fields of Ethernet frames. The words of a
frame enter on the line side in the ``clk_line`` domain and cross into the
``clk_core`` domain through an asynchronous FIFO. There a frame buffer keeps
the first bytes of each frame, and a four-stage pipeline reads the Ethernet
header with up to two VLAN tags, an IPv4 or IPv6 header and a TCP or UDP
header out of them. Each frame's descriptor crosses back through a second
asynchronous FIFO and leaves on the line side. The block is a test case for
scan stitching, so its RTL is written to be synthesized and placed as it
stands, with every register turned into a scan flop by the layout flow. It
has no SRAMs.

Data path
---------

The line port writes the words of a frame into the line FIFO
(``u_in_fifo``), each with its last-word flag and its count of empty bytes.
On the core side the frame buffer (``u_capture``) takes one word a cycle
out of the FIFO into a register, so that the paths from the FIFO's storage
end at a register, and from there into the buffer. It stores the first 96 bytes of the frame and counts its
length in bytes. The first word of a frame clears the rest of the buffer,
and the bytes after the end of the frame read as zero.

When the last word is stored, the frame waits in the buffer until the
pipeline takes it. The pipeline takes it in the next cycle if the
descriptor FIFO has room for it and for every descriptor still in the
pipeline, so that the pipeline never stalls. The buffer takes the next
frame's first word in the same cycle. Each stage loads every cycle, and
only its valid bit is reset.

==========  ===============  ============================================================
Stage       Registers        Work
==========  ===============  ============================================================
L2          ``u_l2.l2_*``    MAC addresses, VLAN tags, EtherType, and the 74 bytes from
                             the start of the L3 header
L3          ``u_l3.l3_*``    IP version, lengths, protocol and addresses, the 14 bytes
                             after the L3 header, the IPv4 header sum in four parts
L4          ``u_l4.l4_*``    ports and TCP flags, the header checksum and the length
                             checks of the frame and its L3 header
descriptor  ``u_l4.desc``    the L4 length checks, the descriptor as it leaves
==========  ===============  ============================================================

The descriptor is written into the descriptor FIFO (``u_desc_fifo``). The
line side reads it into its output register (``u_egress``) and offers it on
the descriptor port. Descriptors leave in the order in which their frames
arrived, one for each frame.

Parsing
-------

Bytes are numbered from 0 at the start of the frame. A field of several
bytes is big-endian, as on the wire. The frame buffer holds bytes 0 to 95,
and a byte at or after the end of the frame reads as zero. Every rule below
reads the buffer, so a frame cut short is parsed as if zeros followed it.

1. The destination address is bytes 0 to 5 and the source address bytes 6
   to 11. The type at bytes 12 and 13 opens an outer VLAN tag when it is
   0x8100 or 0x88A8. Behind an outer tag, the type at bytes 16 and 17 opens
   an inner tag when it is 0x8100. A tag's control information (priority,
   drop eligibility and VLAN ID) is the two bytes after its type. The
   EtherType is the type after the last tag, and the L3 header starts at
   byte 14, 18 or 22 for 0, 1 or 2 tags. A third tag is not parsed, so its
   0x8100 is the EtherType.
2. The L3 header is IPv4 when the EtherType is 0x0800 and its version is 4,
   and IPv6 when the EtherType is 0x86DD and its version is 6. Any other
   frame has no L3 header, and its L3 and L4 fields read as zero.
3. An IPv4 header is 4 × IHL bytes long. Its L3 length is the total length
   field, its protocol the protocol field, and its addresses fill the low 32
   bits of the address fields. An IHL below 5 is a header error. A header
   whose fragment offset is not zero is a later fragment and has no L4
   header.
4. An IPv6 header is 40 bytes long. Its L3 length is 40 plus the payload
   length field, its protocol the next header field, and its addresses fill
   the address fields. Extension headers are not followed, so a frame with
   one has no L4 header and reports the extension header's number as its
   protocol.
5. The L4 header follows the L3 header. It is TCP for protocol 6 and UDP for
   protocol 17, unless the IPv4 header has an IHL below 5 or is a later
   fragment. The ports are its first four bytes, and the TCP flags its byte
   13. The L4 offset is the L3 offset plus the L3 header length, or zero
   without an L3 header.
6. The checksum error is set for an IPv4 header, with an IHL of at least 5,
   whose 16-bit words over 4 × IHL bytes do not sum to 0xFFFF in ones'
   complement.
7. The length error is set when any of these holds:

   - the frame is longer than 16,383 bytes, in which case its length reads
     as 16,383
   - the frame is shorter than its L3 offset
   - an IPv4 header has an IHL below 5, or a total length below 4 × IHL
   - the L3 offset plus the L3 length is more than the frame length
   - a TCP data offset is below 5, or 4 × the data offset is more than the
     L3 length less the L3 header length (the L3 payload)
   - a UDP length is below 8, or differs from the L3 payload

   The L3 payload is taken modulo 2\ :sup:`17`, which matters only for a
   header that already has an error. Bytes after the L3 length are padding
   and are allowed.

The EtherType, tags and addresses are reported as found, whatever errors
the frame has.

==================  ========  ==========================================================
Field               Bits      Content
==================  ========  ==========================================================
length              14        frame length in bytes, 16,383 for a longer frame
mac_destination     48        bytes 0 to 5
mac_source          48        bytes 6 to 11
vlans               2         VLAN tags parsed, 0 to 2
outer_tag           16        control information of the outer tag, or zero
inner_tag           16        control information of the inner tag, or zero
ethertype           16        the type after the last tag
l3                  2         0 none, 1 IPv4, 2 IPv6
l4                  2         0 none, 1 TCP, 2 UDP
protocol            8         IPv4 protocol or IPv6 next header, or zero
ip_source           128       source address, IPv4 in the low 32 bits, or zero
ip_destination      128       destination address, likewise
source_port         16        L4 source port, or zero without an L4 header
destination_port    16        L4 destination port, or zero
tcp_flags           8         byte 13 of the TCP header, or zero
l4_offset           7         byte offset of the L4 header, or zero without an L3 header
length_error        1         rule 7
checksum_error      1         rule 6
==================  ========  ==========================================================

Interfaces
----------

A word is transferred on the line port at a rising edge of ``clk_line``
where ``in_valid`` and ``in_ready`` are both high. Byte 0 of a word is
``in_data[63:56]`` and byte 7 is ``in_data[7:0]``. Every word of a frame is
full except the last, which has ``in_last`` set and ``in_empty`` unused
bytes at its end. ``in_empty`` is read only with ``in_last``. ``in_ready``
depends only on registers of the block, never on ``in_valid``. A source may
withdraw or change a word that has not been taken. A frame is at least one
byte long.

A descriptor is transferred at a rising edge of ``clk_line`` where
``desc_valid`` and ``desc_ready`` are both high. ``desc_valid`` and every
``desc_*`` field come straight from registers. A descriptor is offered
without waiting for ``desc_ready``, and stays on offer until it is taken,
unless a reset withdraws it (see Reset of one domain).

The core takes one word a cycle. A frame enters the pipeline only while
the descriptor FIFO, as the core sees it, has more free entries than there
are descriptors in the pipeline, and the core sees a read of that FIFO a few
cycles late. In the full configuration, frames of 64 bytes or more are taken
at line rate while ``clk_core`` is no slower than ``clk_line`` and
``desc_ready`` stays high, and shorter frames can be held back by these
credits.

Ports
-----

Widths are given for the full configuration.

=========================  =========  ======  =================================================
Port                       Direction  Width   Description
=========================  =========  ======  =================================================
``clk_line``               input      1       line clock
``clk_core``               input      1       core clock
``rst_line_n``             input      1       line reset, active low
``rst_core_n``             input      1       core reset, active low
``in_valid``               input      1       a word is offered
``in_ready``               output     1       the word is taken
``in_data``                input      64      word, byte 0 in the high bits
``in_last``                input      1       last word of the frame
``in_empty``               input      3       unused bytes at the end of the last word
``desc_valid``             output     1       a descriptor is offered
``desc_ready``             input      1       the descriptor is taken
``desc_length``            output     14      descriptor fields, as in the table of Parsing
``desc_mac_destination``   output     48
``desc_mac_source``        output     48
``desc_vlans``             output     2
``desc_outer_tag``         output     16
``desc_inner_tag``         output     16
``desc_ethertype``         output     16
``desc_l3``                output     2
``desc_l4``                output     2
``desc_protocol``          output     8
``desc_ip_source``         output     128
``desc_ip_destination``    output     128
``desc_source_port``       output     16
``desc_destination_port``  output     16
``desc_tcp_flags``         output     8
``desc_l4_offset``         output     7
``desc_length_error``      output     1
``desc_checksum_error``    output     1
``scan_clk``               input      1       replaces both functional clocks while ``test_mode`` is high
``test_mode``              input      1       selects ``scan_clk`` in both clock muxes
``scan_en``                input      1       not read by the RTL, wired by the layout flow
``scan_in``                input      4       not read by the RTL, wired by the layout flow
``scan_out``               output     4       tied low in the RTL, driven by the scan chains after stitching
=========================  =========  ======  =================================================

Parameters
----------

The full configuration is the set of parameter defaults. The reduced
configuration, for the flow in CI, keeps both clocks, both FIFOs and every
stage, and is given to the flow as ``VERILOG_TOP_PARAMS`` by
``tests/cases/parser/params_reduced.txt``.

================  =====  =======  ==================================================================
Parameter         Full   Reduced  Meaning
================  =====  =======  ==================================================================
``WORD_BYTES``    8      4        bytes of a line word, a power of two, at least 2
``IN_DEPTH``      8      4        words in the line FIFO, a power of two
``DESC_DEPTH``    4      2        descriptors in the descriptor FIFO, a power of two
``IPV6``          1      0        IPv6 is parsed, and the address fields are 128 bits wide (32 if not)
``OPTION_WORDS``  10     0        IPv4 option words parsed, 0 to 10
================  =====  =======  ==================================================================

The frame buffer and the L3 window are sized from ``IPV6`` and
``OPTION_WORDS``. With fewer than ten option words, an IPv4 header with a
larger IHL is a header error, treated as an IHL below 5 is in rules 3, 5
and 7, so that its L4 fields and checksum are not read. The full
configuration parses every legal IHL.

Clocks
------

=============  ==========  ============================================================
Clock          Period      Registers
=============  ==========  ============================================================
``clk_core``   1.15 ns     frame buffer, pipeline, read side of the line FIFO, write side
                           of the descriptor FIFO
``clk_line``   0.75 ns     line port, write side of the line FIFO, read side of the
                           descriptor FIFO, output register
=============  ==========  ============================================================

The periods are those of ``tests/cases/parser/design.json``, which the
testbench applies. The two clocks are unrelated, and nothing in the design
depends on their ratio. A functional clock may stop outside a reset, and
the ports of its domain then wait. Each functional clock reaches its
registers through its own clock mux (``u_clock_mux_line``,
``u_clock_mux_core``), which selects ``scan_clk`` while ``test_mode`` is
high. The muxes are the packet
buffer's, an ``AO22x1`` with an ``INVx1`` on its select. All registers take
the rising edge of their clock, and none has an asynchronous set or reset.

Resets
------

Each domain has its own reset input. The input passes through two registers
of its own domain (``u_reset_line/u_sync``, ``u_reset_core/u_sync``) and
then acts as a synchronous reset. The reset takes effect on the second
rising edge after the input falls, and ends on the second rising edge after
it rises. A reset therefore needs its clock to run, and it must last at
least one cycle of its clock. At power-up both resets must be asserted
together for at least ten cycles of ``clk_line``. The ports become ready
once the flush handshakes of both FIFOs have completed after the resets are
released.

Clock domain crossings
----------------------

Every signal that crosses between the domains passes through a
two-register synchronizer (module ``sync2``), or is a word of an
asynchronous FIFO read under a synchronized Gray-coded pointer. Every
synchronizer instance has ``u_sync`` in its name. Both FIFOs are the packet
buffer's ``cdc_fifo``, with its flush handshake.

======================================  ============  ============  ===============================
Signal                                  From          To            Synchronizer
======================================  ============  ============  ===============================
``rst_line_n``                          pin           ``clk_line``  ``u_reset_line/u_sync``
``rst_core_n``                          pin           ``clk_core``  ``u_reset_core/u_sync``
line FIFO write pointer, flush          ``clk_line``  ``clk_core``  ``u_in_fifo/u_sync_read``
request, flush acknowledge
line FIFO read pointer, flush, busy     ``clk_core``  ``clk_line``  ``u_in_fifo/u_sync_write``
line FIFO words                         ``clk_line``  ``clk_core``  read under the synchronized pointer
descriptor FIFO write pointer, flush    ``clk_core``  ``clk_line``  ``u_desc_fifo/u_sync_read``
request, flush acknowledge
descriptor FIFO read pointer, flush,    ``clk_line``  ``clk_core``  ``u_desc_fifo/u_sync_write``
busy
descriptor FIFO words                   ``clk_core``  ``clk_line``  read under the synchronized pointer
======================================  ============  ============  ===============================

The flush handshake and the way each side clears its pointer only while the
other is stopped are described in the packet buffer's document (Packet
buffer, Flush handshake). The pipeline's credit check reads the descriptor
FIFO's free entries on the write side, which a flush can show too low but
never too high.

Reset of one domain
-------------------

A reset of one domain drops the frames that it cuts, whole. Every frame
gets exactly one descriptor or none, and descriptors leave in the order in
which their frames arrived. The line port takes no word while the line
domain is in reset, and the descriptor port offers none after the third
rising edge of ``clk_line`` that follows the fall of ``rst_line_n``, until
the descriptor FIFO has completed its flush. During a core reset both
ports stop once the flushes reach them, within the bounds given below, and
both stay stopped until both flushes have completed after the
reset ends.

Line reset (``rst_line_n``)
  ``in_ready`` is low after the second rising edge of ``clk_line`` that
  follows the fall of ``rst_line_n``, and ``desc_valid`` after the third.
  The source is reset with the domain and starts again at a frame boundary.
  Both FIFOs are flushed, so the words in the line FIFO, a frame partly
  stored in the frame buffer, and the descriptors in the descriptor FIFO and
  the pipeline when the flush reaches the core are dropped. A frame already
  complete in the frame buffer may still be delivered after the reset.

Core reset (``rst_core_n``)
  The frame buffer and the pipeline are emptied, and both FIFOs are
  flushed. ``in_ready`` and ``desc_valid`` are low after the fifth rising
  edge of ``clk_line`` that follows the third rising edge of ``clk_core``
  after ``rst_core_n`` falls. Until then the line port may take words,
  which are dropped, and the descriptor port may deliver descriptors
  already on the line side. A descriptor on
  offer when the flush reaches the line side is withdrawn. No frame taken
  before the end of the reset is delivered after it. If the flush reaches
  the line port in the middle of a frame, the port takes the rest of that
  frame after the flush and discards it.

A reset that is shorter than the first half of the handshake (about ten
cycles of the slower clock) still completes it, but the frames lost are
then the ones in flight when the handshake reaches the other side, after
the reset has ended.

Sizes
-----

The register count follows from the parameters. The counts below are those
that synthesis keeps for the full configuration. It removes the registers
whose values nothing reads: bytes 6 to 11 and half of byte 12 of the L4
window, with the bytes of the buffer and the L3 window that only they
would need, the low bits of the header length and the L4 offset, which are
always zero, and the top bit of each Gray pointer or of its binary twin,
which are equal.

==============================  ======  ==============================================================
Registers                       Count   Derivation
==============================  ======  ==============================================================
line FIFO storage               544     8 words × (64 data + last + 3 empty)
descriptor FIFO storage         1,904   4 descriptors × 476 bits
FIFO pointers, handshakes       86      47 for the line FIFO and 39 for the descriptor FIFO,
                                        synchronizers included
frame buffer                    818     the word register (69), 96 bytes less 5 that nothing reads,
                                        length, count, flags
L2 stage                        714     74-byte L3 window less 5 bytes, MAC addresses, tags, type,
                                        length, valid
L3 stage                        587     IP addresses, 60 bits of the L4 window, 76 bits of header
                                        sum, lengths, the L2 fields
L4 stage                        514     the descriptor fields and the lengths for the L4 checks
descriptor and output register  954     2 × (476 + valid)
line port, reset synchronizers  6       2 in the port, 2 × 2 reset registers
total                           6,127
==============================  ======  ==============================================================

The cell counts below are from the flow's synthesis (``make parser-start``
and ``make parser_reduced-start``, ``synth_stat.txt``): Yosys with the slang
front end, ``SYNTH_ARGS = -noabc``, the three Vt flavors of the asap7
platform, DFFHQx4 and DFFLQx4 barred. The planned size was about 25,000
cells.

=============  ======  =========  ========================
Configuration  Cells   Registers  Standard cell area (µm²)
=============  ======  =========  ========================
full           27,811  6,127      3,757
reduced        11,164  2,871      1,553
=============  ======  =========  ========================

Registers are 22.0 % of the cells in the full configuration. The layout
flow adds buffers, tie cells and the clock tree, and changes the count
accordingly.

Verification
------------

The testbench ``parser_tb`` drives the full configuration. It holds its own
reference model of the rules of Parsing, written from this document. Each
frame that it sends is built from random fields of a chosen kind, and the
model computes its descriptor from the frame's bytes alone. Every
descriptor received is checked against the oldest frame still expected,
field by field. The destination address carries the frame's number, so a
descriptor of the wrong frame is found at once.

The model follows the rules of a reset of one domain. When either reset
starts, every frame taken and not yet delivered may be lost, and so may a
frame that is taken while a reset is in progress. When a core reset ends,
every frame taken before it is gone, and must never come out. A frame that
may be lost and never arrives counts as dropped. A frame that must arrive
and is skipped, a descriptor that arrives twice, out of order or after its
frame was gone, and any field that differs all fail the run. The bench
also checks the bounds of Reset of one domain: ``in_ready`` and
``desc_valid`` low from the third ``clk_line`` cycle of a line reset, a
descriptor on offer whenever the sink has waited 100 cycles with a frame
outstanding, and both ports idle at the end. The bound of a core reset is
counted in clock edges, as Core reset states it. From the fifth rising
edge of ``clk_line`` that follows the third rising edge of ``clk_core``
after ``rst_core_n`` falls, until the second rising edge of ``clk_core``
after it rises, ``in_ready`` and ``desc_valid`` must stay low and no word
may be taken. Every other reset of either domain is preceded by 50 cycles
in which the sink takes nothing, so that a descriptor is on offer when the
reset starts.
After each reset the bench offers a word and takes a descriptor in the
first cycle after the reset input rises. The source drops its frame while
``rst_line_n`` is low, and again on the edge where the line domain's reset
takes effect, because after a pulse of about one cycle that edge comes
only once the input has risen. The clocks run at the periods of
``design.json``, each with a slow drift of 0.4 %, and a watchdog ends any
run after 40 µs.

==================  ===================================================================================
Run                 Content
==================  ===================================================================================
``traffic``         400 frames of every kind, payloads of up to 64 bytes, one in ten with an error,
                    light random backpressure on both sides
``back_to_back``    800 frames with payloads of up to 8 bytes, one in ten cut to a single word, with
                    no backpressure, so that frames follow each other in consecutive cycles
``variants``        every combination of five tag arrangements (none, 0x8100, 0x88A8, 0x88A8 and 0x8100,
                    two of 0x8100), seven L3 kinds (IPv4, IPv4 with options, IPv6, other types, IPv4
                    type with version 6, IPv6 type with version 4, a third tag) and four L4 kinds
                    (TCP, UDP, another protocol, a later fragment), each once clean and once with an
                    error; every value of ``vlans``, ``l3``, ``l4`` and both error flags must be seen
``errors``          300 frames, each with one error: a wrong header checksum, a cut frame, a frame that
                    ends near its L3 offset, an IHL below 5, a total length below the header, a TCP
                    data offset below 5 or past the segment, a UDP length below 8 or wrong, and two
                    frames of more than 16,383 bytes, each sent once the sink has been held until
                    five descriptors wait, so that it waits for a credit
``stalls``          300 frames, the sink held off for 400 cycles at a time, so that both FIFOs fill
``scan_clock``      ``test_mode`` high and ``scan_clk`` running both domains, with the functional clocks
                    still running
``reset_line``      three line resets in the middle of traffic
``reset_core``      three core resets in the middle of traffic
``resets``          eight resets of random domains, two seeds, each reset followed half the time by a
                    second one of 1 to 4 cycles that lands in the first one's handshake
``line_then_core``  36 line resets of 1.25 cycles, each followed by a core reset of 20 cycles that
                    falls 6 to 15 line cycles after it, in the line reset's flush handshake
==================  ===================================================================================

Each run prints the frames it delivered, dropped and completed at the line
port, and its length in core cycles. In signoff's design, bench, coverage
and mutants checks (signoff 1.6d), all eleven runs passed, and they covered
99.2 % of the RTL's lines (263 of 265) and 97.8 % of its branches (131 of
134). The two lines and three branches not reached are the unused code of
the write state in ``cdc_fifo``, which the bench cannot set because it may
not reach inside the design. The packet buffer's bench of ``cdc_fifo`` alone
tests it (Packet buffer, Verification). The runs caught 29 of the 30
mutants drawn over all modules, where three others were proved equivalent,
and 16 of the 20 drawn in control logic. The survivors are a word register
that is not emptied by a flush, which only a word held over a whole flush
behind a waiting frame could expose, two that let the pipeline take a frame
while the descriptor FIFO's write side is not active (in the first cycle of
a core reset, or always), which loses only descriptors of frames that a
reset may drop, and two in which a FIFO's read side goes back to idle after
a drain instead of straight into the second flush that a reset landing in
the handshake asks for. The same eleven runs passed in signoff's gatesim
check, from three random starts and from all ones, on a netlist of 21,510
cells that Yosys synthesized from the RTL as the packet buffer's cell count
run does (Packet buffer, Sizes), and on the flow's synthesized netlist of
the start and the baseline's final netlist (``signoff run
signoff/parser.toml -D variant=baseline --only gatesim``, 20 of 20 items,
in the full-size run of ``runs/mended-rtl.md``).
Built by hand, every
kind of run also passed over six seeds at the periods of ``design.json``,
with ``clk_core`` and ``clk_line`` at 0.7 and 1.0 ns, and at 1.3 and
0.5 ns.

An earlier draw of mutants left two survivors that the bench now catches:
a descriptor port that waited for ``desc_ready`` when empty, and a wrong
L3 offset in the short-frame check. A frame buffer that recomputed the
oversize flag while a frame waited also survived, until the ``errors`` run
held the sink before each oversize frame. Each was seen to fail the bench
as a copy of the RTL with the fault.

The testbench needs the kit's cells of the clock muxes. Built by hand with
Verilator (``--binary --timing``), it takes the platform's models
``asap7sc7p5t_AO_RVT_TT_201020.v`` and ``asap7sc7p5t_INVBUF_RVT_TT_201020.v``
from ``$FLOW_HOME/platforms/asap7/verilog/stdcell`` as libraries (``-v``).
Signoff builds the same cells from their Liberty and needs no file for
them. The bench reads the period of ``clk_line`` from the plusarg
``+line_period_ns`` in ``design.json``, which must change with the period
of that clock.
