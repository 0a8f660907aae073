Sunshine-DFA interface
======================

Sunshine-DFA takes flow-tagged segments on one AXI4-Stream and returns match
records on another. Both streams run on ``clk_pkt``. The DFA walk itself runs on
``clk_core``, which is asynchronous to ``clk_pkt``. This document gives what can
be seen at the ports, fully enough to build a testbench from it. The internal
structure is in the specification.

Ports
-----

========================  =====  ======  ========  ==================================================
Port                      Dir    Width   Clock     Use
========================  =====  ======  ========  ==================================================
``clk_core``              in     1                 walker clock, 900 MHz
``clk_pkt``               in     1                 stream clock, 800 MHz
``rst_core_n``            in     1       async     core reset, active low
``rst_pkt_n``             in     1       async     interface reset, active low, resets the whole block
``s_axis_tdata``          in     64      clk_pkt   segment bytes, byte 0 in bits 7:0
``s_axis_tkeep``          in     8       clk_pkt   byte mask, contiguous from byte 0
``s_axis_tlast``          in     1       clk_pkt   last beat of a segment or configuration packet
``s_axis_tid``            in     6       clk_pkt   flow context
``s_axis_tuser``          in     2       clk_pkt   bit 0 flow start, bit 1 configuration packet
``s_axis_tvalid``         in     1       clk_pkt
``s_axis_tready``         out    1       clk_pkt
``m_axis_tdata``          out    64      clk_pkt   match or end record
``m_axis_tlast``          out    1       clk_pkt   high on every end record
``m_axis_tvalid``         out    1       clk_pkt
``m_axis_tready``         in     1       clk_pkt
``scan_en``               in     1       both      scan shift enable, 0 in functional mode
``scan_in``               in     16      both      scan chain inputs
``scan_out``              out    16      both      scan chain outputs (tied low in the RTL)
========================  =====  ======  ========  ==================================================

The number of flow contexts is the parameter ``CONTEXTS`` (32 to 48). Its value
in this design is given in the specification.

Input stream
------------

A packet is the run of beats up to and including the beat with ``s_axis_tlast``.
A packet with ``s_axis_tuser[1]`` low is a data segment. A packet with
``s_axis_tuser[1]`` high is a configuration packet. ``s_axis_tid`` and
``s_axis_tuser`` must be steady over all beats of one packet. Packets are never
interleaved: every beat belongs to the packet that the last ``s_axis_tlast``
closed.

Data segments
~~~~~~~~~~~~~

A segment's bytes belong to flow ``s_axis_tid``. The bytes of a beat are those
with ``s_axis_tkeep`` set, from byte 0 up. A beat with ``s_axis_tkeep`` equal to
0 is legal anywhere, carries no byte, and is dropped. A segment may be empty.

If ``s_axis_tuser[0]`` is high, the segment starts a new flow. Its first byte is
walked from the context's start row, and byte offsets count from 0 again. If it
is low, the walk continues from the state and offset that the flow's previous
segment left. A flow start takes effect even when the segment walks no byte: an
empty flow-start segment, or one whose first beat has a bad mask, still sets the
flow's state to the start row and its offset to 0, after the flow's earlier
segments. A segment discarded for its ``s_axis_tid`` or an unconfigured context
leaves the flow as it was.

Each data segment gives, on the output stream and in arrival order of segments,
its match records in byte order and then exactly one end record.

A segment is discarded, with a flag in its end record, in the cases below. The
first two walk no byte and give no match record.

======================================================  ===================  ===============
Case                                                    Bytes walked         End record flag
======================================================  ===================  ===============
``s_axis_tid`` at or above ``CONTEXTS``                 none                 ``tid``
context not configured by the commands ahead of the     none                 ``unconfigured``
segment in the stream
a beat whose ``s_axis_tkeep`` is not contiguous from    the beats before it  ``mask``
byte 0 (for example ``8'b0000_0101``)
======================================================  ===================  ===============

In the last case the beat with the bad mask and every later beat of the segment
are dropped, even when the earlier beats have long been walked and their match
records sent (a 2 KB segment with a bad beat 201, for example). Matches found in
the earlier beats are valid and come before the flagged end record, and the
flow's state and offset are those left by the last byte walked, so the flow's next
segment continues from there. Flags add up, so a segment of an unconfigured
context with a bad mask carries both ``unconfigured`` and ``mask``.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

Each beat of a configuration packet with ``s_axis_tkeep`` equal to ``8'hFF``
carries one command in ``s_axis_tdata``. Beats with any other mask are ignored.
``s_axis_tid`` and ``s_axis_tuser[0]`` are not read. A configuration packet
gives no record and takes no segment number.

A command takes effect after every byte of every earlier data segment has been
walked, and before any byte of a later segment is walked. Commands apply in
order. So a segment always sees one version of the tables, and a context
command never meets a walk of the same context.

=======  ===============  ==============================================================
Opcode   Command          Fields of ``s_axis_tdata``
(63:60)
=======  ===============  ==============================================================
1        class map        39:32 byte value, 31:0 class map word, written to all four copies
2        bank word        58:56 bank, 50:40 word address, 31:0 two entries; check bits
                          are computed
3        raw bank word    58:56 bank, 50:40 word address, 38:0 codeword as stored
4        context          53:48 context, 40 enable, 33:32 rule group, 14:0 start row
others   none             ignored
=======  ===============  ==============================================================

A context command with enable high configures the context: its rule group and
start row are set, its state is set to the start row and its offset to 0. With
enable low the context becomes unconfigured. A context command for a context at
or above ``CONTEXTS`` is ignored.

Fields not named in the table are not read.

Tables
------

Class map
~~~~~~~~~

The class map has 256 words of 32 bits, addressed by the byte value. Bits
``8g+5:8g`` of the word are the class (0 to 63) of that byte in rule group ``g``.
Bits ``8g+7:8g+6`` are not read. Each of the four lanes has its own copy, and
the class map command writes all four.

Transition entries
~~~~~~~~~~~~~~~~~~

An entry is 16 bits:

=========  ============  ==========================================
Bits       Field         Meaning
=========  ============  ==========================================
15         accept        the transition ends a match
14:12      bank          bank of the next state's row
11:0       offset        entry offset of the next state's row
=========  ============  ==========================================

Bits 14:0 together are the row of the next state. A state's row is 64
consecutive entries in one bank, one for each class. The entry for class ``k``
of the row at ``{bank, offset}`` lies in that bank at entry ``offset + k``, taken
modulo 4096. Entry ``e`` is the lower half (bits 15:0) of word ``e >> 1`` if bit 0
of ``e`` is 0, and the upper half (bits 31:16) otherwise. Each bank has 2048
words.

SEC-DED code
~~~~~~~~~~~~

A bank word holds a 39-bit codeword: data in bits 31:0 and check bits
``c[6:0]`` in bits 38:32. Data bit ``i`` has the column ``h[i]``, the ``i``-th
(from 0) of the 7-bit numbers with exactly three bits set, in increasing order
(``h[0] = 7``, ``h[1] = 11``, ``h[2] = 13``, up to ``h[31] = 98``). Check bit
``c[j]`` is the XOR of the data bits ``i`` whose column has bit ``j`` set.

On a read, the syndrome is the stored check bits XOR the check bits computed
from the stored data.

=================================  ===============================================
Syndrome                           Outcome
=================================  ===============================================
0                                  no error
equal to ``h[i]``                  data bit ``i`` is flipped back; flag ``corrected``
exactly one bit set                a check bit is wrong, data used as read;
                                   flag ``corrected``
any other value                    uncorrectable; flag ``uncorrectable``
=================================  ===============================================

An uncorrectable read ends the transition without a match record: the byte is
consumed, its offset counts, and the context returns to its start row. Flags
are collected into the end record of the segment whose byte was walked. The
stored word is never rewritten by a read.

Output stream
-------------

Every beat is one 64-bit record. ``m_axis_tlast`` is high on end records and low
on match records.

========  =========  ===================================================================
Bits      Field      Match record (kind 0)
========  =========  ===================================================================
63:62     kind       0
61:56     flow       the segment's ``s_axis_tid``
55:54     group      the context's rule group
53:47     segment    the segment number
46:32     state      row of the state that the accepting transition enters
31:0      offset     flow offset of the byte whose transition accepted
========  =========  ===================================================================

========  =========  ===================================================================
Bits      Field      End record (kind 1)
========  =========  ===================================================================
63:62     kind       1
61:56     flow       the segment's ``s_axis_tid``
55:54                0
53:47     segment    the segment number
46:22                0
21:16     flags      bit 16 uncorrectable, 17 corrected, 18 mask, 19 tid,
                     20 unconfigured, 21 aborted
15:0                 0
========  =========  ===================================================================

Segment numbers count data segments in arrival order from 0 after each reset,
modulo 128. The flow offset of a byte counts the bytes of the flow since its
last flow start, or since the context command that configured it, from 0 and
modulo 2^32. Only the ``tid`` flag is set when ``s_axis_tid`` is at or above
``CONTEXTS``.

``m_axis`` follows AXI4-Stream: once ``m_axis_tvalid`` is high, the beat stays
unchanged until ``m_axis_tready`` takes it. Records leave in the order given
above whatever ``m_axis_tready`` does.

Match rate
~~~~~~~~~~

Match records are written into the match buffer at one a core cycle, and the
buffer holds 64. When a walk step would write a record and finds no room, the
step is done again later with the same result, so no record is lost and
``s_axis_tready`` falls once the input fills up. One buffer place is kept for the
oldest segment still being output.

Resets
------

Both resets are asynchronous at the port and may be asserted at any time. A
reset must stay low for at least four ``clk_pkt`` cycles while both clocks run.
At the specified frequencies that holds at least four ``clk_core`` cycles too.
A chip that runs ``clk_core`` slower must keep the reset low for four cycles of
each clock.
Both clocks must run while a reset is released. Either clock may run slower
than its rated frequency, or stop between cycles outside a reset, and the
block goes on when it runs again. Each reset is synchronized into both clock
domains, so it acts within four cycles of each clock after the port goes low,
and "asserted" below means from then on. Counting rising edges from the fall,
a transfer at the first four edges counts as before the reset, and from the
fifth edge ``s_axis_tready`` (and, for ``rst_pkt_n``, ``m_axis_tvalid``) is low.

============  ==========================================================================
Reset         Effect
============  ==========================================================================
rst_pkt_n     Resets the whole block. ``s_axis_tready`` and ``m_axis_tvalid`` are low
              while it is asserted and until the block is ready again.
              Configuration commands not yet applied are dropped too.
              The source must not continue an input packet that this reset cut,
              since the block would take its remaining beats as a new packet.
rst_core_n    Resets the walker and both sides of every clock crossing. Every segment
              and record inside the block is dropped. ``s_axis_tready`` is low while it
              is asserted and until the walker is ready again.
              An input packet that was cut is accepted to its end and dropped.
              A beat that ``m_axis`` presents when the reset comes stays until taken.
              If the output packet was cut (its last beat taken was a match record),
              the next beat is an end record with the flow and segment number of that
              match record and only the ``aborted`` flag.
              Configuration commands not yet applied are dropped too.
============  ==========================================================================

After either reset every context is unconfigured and segment numbers restart
at 0. The class maps and transition banks keep their contents through both
resets in functional mode. A segment sent after a reset to a context that
is not yet configured again gets an end record with the ``unconfigured`` flag.

At the specified frequencies, ``s_axis_tready`` rises no later than 40
``clk_pkt`` cycles after the later of the two resets is released. With either
clock slower, it rises no later than 16 ``clk_pkt`` cycles plus 16
``clk_core`` cycles after that release. The block takes a beat offered in the
first cycle after release like any other.

Throughput
----------

The walker takes up to four bytes a core cycle. One context walks at most one
byte every seven core cycles, so a single flow runs at 1/7 byte a cycle, and at
least 28 flows must be ready for the peak. With 32 flows of one rule group in
round-robin order, segments of 8 to 64 bytes in full beats (eight bytes a beat
but the last of each segment), random payload and the rule compiler's bank
spread, the sustained rate is at least 3.5 bytes a cycle while the accept rate
stays within the figure that the specification gives. The sustained rate is
measured as the bytes taken over a window in which the input is held back,
leaving out the start and the drain.

Fair share
~~~~~~~~~~

The walker takes the flows in turn. The byte buffer hands out one word a core
cycle, and a flow that has a word waiting gets it before any other flow gets a
second one, so traffic on other flows never holds a flow back for long. A flow
whose state lies in a bank that no other flow uses, and whose match records
find room, walks a byte at least every ``CONTEXTS`` + 16 core cycles (48 with
32 contexts, 64 with 48) while it has bytes in the block. The bound covers
``CONTEXTS`` - 1 words for other flows, the word load and the seven-cycle loop.
For example, with 32 contexts, when the oldest segment accepts on every byte
and 30 other flows send one-byte beats, its match records leave at most 48 core
cycles apart, measured at ``m_axis``, give or take two ``clk_pkt`` cycles for
the crossing.

Scan
----

With ``scan_en`` high, every clock gate is open and no memory is read or written.
Scan chains are stitched in the layout, and their order is in the layout's scan
report.

The tables do not survive a scan session. The last shift leaves arbitrary values
in every flip-flop, the configuration unit's write registers and both reset
synchronizer stages included. Once ``scan_en`` falls, the first clock edge can
write an arbitrary word of a bank or class map before a held reset has reached
those registers, and every capture cycle can do the same. After any scan session
both resets must be applied and every class map word and bank word loaded again,
before the contexts are configured.
