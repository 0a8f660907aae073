Sunshine-DFA specification
==========================

Sunshine-DFA is one walker slice of our deep-packet-inspection coprocessor,
which carries 16 identical slices for 400G inspection. A slice takes
flow-tagged segments from the packet pipeline, walks each flow's DFA one byte
per transition, and returns match records in the order in which the segments
arrived. It is one flat block in ASAP7, planned at about 48,000 cells, with 14
SRAM macros. The walk runs on ``clk_core`` at 900 MHz, and both streams run on
``clk_pkt`` at 800 MHz. What is seen at the ports is specified in
"Sunshine-DFA interface", and this document does not repeat it.

The walk follows the scheme of GenPM, a Generalized Pattern Matching
micro-engine. A state's transitions are a table in memory, each entry holds the
next state together with its accept flag in 16 bits (section 3.2.3), and
several DFAs are walked at once from a memory split into banks behind a
crossbar (sections 3.2.3 and 3.2.5). As in GenPM, the hardware trusts the rule
compiler to spread states over the banks. We differ in three ways:

- A row has 64 entries, one for each byte class, instead of 256.
- Each flow has a context of its own. A flow's bytes are walked in order
  while other flows fill the pipeline.
- The tables are written in-band on the input stream.

Normal operation
----------------

Take a 20-byte segment of flow 5 that continues the flow. It arrives as three
beats of 8, 8 and 4 bytes.

1. The ingress writes each beat into a free slot of the byte buffer, taking
   the slot number from the free-slot FIFO, and sends one descriptor per beat
   (slot, context, byte count, first and last marks) through the descriptor
   FIFO into the core domain.
2. The buffer controller takes the first descriptor, opens segment number
   ``n`` in the segment table, and links the three slots onto context 5's word
   queue.
3. Whenever context 5's next-word register is empty, the controller reads the
   head slot of its queue (the buffer has one read port, shared by all
   contexts), loads the word into the context file a cycle later, and frees
   the slot.
4. Context 5 is ready when its current word holds a byte and no transition of
   it is in flight. The scheduler picks it when its bank is free, and the
   lane walks one byte through the seven stages below. Seven cycles after a
   pick the context can be picked again. A lone flow therefore walks one byte
   in seven cycles, and the 20 bytes take at least 140 cycles.
5. A transition with the accept flag writes a match record (flow, rule group,
   state, end offset) into the match buffer through the record queue.
6. The lane that walks the last byte of the word marked last reports segment
   ``n`` as done.
7. Once ``n`` is the oldest segment not yet released, the reorder stage hands
   its match records to the egress in order, and then an end record that it
   builds from the segment table. The egress reads the records from the match
   buffer, drives ``m_axis``, and returns a read count that frees the slots.

A flow start changes little. The first word of the segment carries the first
mark, and while a context's current word is marked first and its first byte
not yet walked, both the row it reads and its bank request come from the start
row, so the scheduler grants the start row's bank. A segment without bytes
still opens its entry in the segment table, which marks it done at once. If it
starts a flow, the ingress gives it a slot like a data beat, and an empty word
marked first goes onto the context's queue. When that word becomes current,
the context sets its state to the start row and its offset to 0 and moves on
without a lane, so the restart follows the flow's earlier words. Empty beats
that neither start a flow nor close a segment are dropped by the ingress.

With 32 flows sending such segments in turn, the scheduler finds up to four
ready contexts whose banks differ in most cycles, and the slice walks close to
four bytes a core cycle (28.8 Gb/s against 51.2 Gb/s of input capacity).

Sizes
-----

=======================  ===========  =====================================================
Item                     Value        Note
=======================  ===========  =====================================================
``CONTEXTS``             32           accepted from 32 to 48, set after the first synthesis
lanes                    4            one class-map copy each
transition banks         8            2048 words of 39 bits, two entries a word
transition entries       32,768       512 states of 64 classes
rule groups              4            one 8-bit class field each in the class map
=======================  ===========  =====================================================

The depths of the buffers, tables and FIFOs are given with their reasons in
the section on depths below.

The planned size is about 48,000 cells at ``CONTEXTS`` = 32, the smallest
value allowed. Synthesis gives about 60,000, 24% over, and this stands as a
miss. Most of the difference is state held in flip-flops: 17,719
registers, of which the context file holds 7,200 (two 78-bit words and the
walk state of each context), and the slot lists of the buffer controller, the
segment table and the reorder stage another 6,900. Neither padding nor a
cut in function closes the gap, since every one of these registers is named
in the state table below. Each further context adds about 800 cells. The
cells by unit come from ``make synth-units`` (synthesis with the modules
kept, logic optimized across their borders) on commit ``8fd6d65``:

==========================  ======  =====  =================================================
Unit                        Cells   Share  Main content
==========================  ======  =====  =================================================
context file                15,661  26%    two words and the walk state of 32 contexts
walker (own logic)          8,249   14%    address and return crossbars, SEC-DED decoders
buffer controller           8,239   14%    slot lists and read port of the byte buffer
4 lanes                     6,574   11%    stage 2 to 7 registers and entry decode
reorder stage               5,471   9%     per-context record lists
segment table               5,341   9%     128 segment entries
record queue                2,010   3%
8 bank ports                1,968   3%
3 clock-crossing FIFOs      1,596   3%
scheduler                   1,520   3%     round-robin pick across 32 contexts
top level and the rest      3,011   5%     egress, ingress, configuration, class maps,
                                           synchronizers, memory wrappers, clock gates
total                       59,640         59,557 without buffers and ties
==========================  ======  =====  =================================================

Units
-----

Each unit is one module in one file, with the module's name. The walker holds
everything of the seven-stage loop, and the other core units feed it words and
take its records.

=============================  ========  ==============================================================
Module                         Clock     Function
=============================  ========  ==============================================================
``sunshine_dfa``               both      top, wires the units and the read-count synchronizer
``sunshine_reset_ctrl``        both      synchronizes both resets into both domains, sequences them
``sunshine_ingress``           clk_pkt   ``s_axis``, byte-buffer writes, descriptors, discards
``sunshine_egress``            clk_pkt   ``m_axis``, match-buffer reads, aborted end record, read count
``sunshine_async_fifo``        both      Gray-pointer FIFO in flip-flops (three instances)
``sunshine_byte_buffer``       both      wrapper of ``fakeregfile_128x64``
``sunshine_match_buffer``      both      wrapper of ``fakeregfile_64x64``
``sunshine_buffer_ctrl``       clk_core  free list, word queues, prefetch, segment opening
``sunshine_config``            clk_core  decodes configuration beats into table and context writes
``sunshine_segment_table``     clk_core  128 segments with context, flags and done bit
``sunshine_record_queue``      clk_core  record claim in stage 7, four-entry queue, match-buffer writes
``sunshine_reorder``           clk_core  release of the oldest segment's records and end record
``sunshine_walker``            clk_core  hub of the loop
``sunshine_scheduler``         clk_core  stage 1, per-bank round robin and four-of-eight grant
``sunshine_context_file``      clk_core  per-context state, four read ports, five write ports
``sunshine_lane``              clk_core  stages 2, 3 and 7 of one lane, with its class-map copy
``sunshine_class_map``         clk_core  wrapper of ``fakeram7_256x32``
``sunshine_address_crossbar``  clk_core  stage 4, lane addresses to bank ports
``sunshine_bank_port``         clk_core  stage 5, bank read, SEC-DED correction, half select
``sunshine_bank``              clk_core  wrapper of ``fakeram7_2048x39``
``sunshine_secded_decoder``    clk_core  syndrome, correction and error flags
``sunshine_return_crossbar``   clk_core  stage 6, bank results to lanes
``sunshine_find_first``        none      lowest set bit in logarithmic depth
``sunshine_clock_gate``        both      wrapper of the kit's ICG, test enable on ``scan_en``
``sunshine_sync``              both      two-flop synchronizer with synchronous reset
``sunshine_pkg``                         widths, record formats, SEC-DED columns
=============================  ========  ==============================================================

State
~~~~~

================================  ==================================================================
Unit                              State
================================  ==================================================================
context file, per context         configured, rule group, start row, state row, 32-bit offset,
                                  in-flight bit, byte position, current and next word each with
                                  byte count, segment number, first and last marks and a valid bit
scheduler                         one round-robin pointer a bank, the rotating bank priority
lane                              pipeline registers from stage 2 to stage 7
buffer controller                 128-bit free map, next pointer and marks per slot, head and tail
                                  per context, prefetch pointer
segment table                     per entry context, six flags and done, head and tail pointers
record queue                      four records, free map of the 64 match-buffer slots
reorder                           per context a list of match-buffer slots in walk order
ingress, egress                   framing, held descriptor, skid of two beats, read count
================================  ==================================================================

Connections between units
~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  ==============================  ============================================
From                            To                              What
==============================  ==============================  ============================================
ingress                         byte buffer, descriptor FIFO    one beat a ``clk_pkt`` cycle and its descriptor
buffer controller               free-slot FIFO                  the lowest free slot, one a cycle
buffer controller               walker                          word load into a context's next-word register
walker                          buffer controller               ``next_free`` a context, ``configured``, ``idle``
configuration unit              walker                          ``hold``, class-map, bank and context writes
walker, stage 7                 record queue                    ``record_request`` a lane, answered in the cycle
walker, stage 7                 segment table                   done and ECC events for up to four segments
record queue                    match buffer                    one record write a cycle
reorder                         release FIFO                    slot or end record of the oldest segment
egress                          reorder                         Gray read count, synchronized in the top
==============================  ==============================  ============================================

The walk loop
-------------

A context's loop has seven stages and no spare, which matches the bound of
seven cycles from one issue of a context to its next.

=====  ======  ================================================================  ==================
Stage  Name    Work                                                              Placed near
=====  ======  ================================================================  ==================
1      pick    grant up to four ready contexts with distinct banks, one a lane   context file
2      read    read state, group and next byte, byte to the class-map address    context file
3      class   class-map data, group field, 12-bit add, lane address register    class maps
4      issue   4-to-8 address crossbar and the route to the bank's address pins  in transit
5      bank    bank read, SEC-DED correction, half select, bank result register  bank read-data end
6      return  8-to-4 result crossbar into the lane result register              context file
7      update  context write-back, new bank and ready, record request or replay  context file
=====  ======  ================================================================  ==================

Because the crossbar selects are known from stage 1, stages 4 and 6 carry only
data and route. The scheduler works from registered ready bits and one-hot bank
requests. Ready is formed each cycle from the context's flip-flops
(configured, not in flight, a byte present), so a word that lands while the
context is in flight wakes it without a lost update (design review, R3). The
first and last marks and the segment number travel with each word, and a lane
that enters a word marked first restarts the context from its start row at
offset 0 (R4). The bank of a transition is known from the context's state
alone, because the rule compiler keeps each row inside one bank.

In stage 7 a record needs a free queue entry and a free match-buffer slot. If
either is missing, the transition is replayed. Only the in-flight bit is
cleared, and the context issues the same byte again, which gives the same
result (R5). One entry and one slot stay reserved for the oldest unreleased
segment, to keep younger records from blocking it.

Timing budget
~~~~~~~~~~~~~

Each stage has one ``clk_core`` cycle of 1111 ps. The setup uncertainty takes
30 ps, and we keep 25 ps for skew and for the 5% derate on the clock branches
that launch and capture do not share, which leaves 1056 ps. Cells and nets are
derated by 5%, and the memories by 10%, because their Liberty is typical only.
A memory read therefore launches at 240 ps (218 ps clock-to-output) and a
memory input needs 55 ps of setup (50 ps). A flip-flop after the scan swap
(SDFHx1, LVT, slow corner) launches at about 85 ps and needs about 25 ps of
setup, and a clock-gate enable needs about 50 ps. We plan a loaded gate level at
35 ps, an XOR at 50 ps, and a buffered route on M4 or M5 at 75 ps per 100 um.
These come from the kit's slow-corner Liberty and the platform's wire RC, and
the routes from the floorplan below.

===========  ======================================================  ======  =====  =====  =====  =====  =====
Stage        Where the time goes                                     Launch  Logic  Route  Setup  Total  Slack
===========  ======================================================  ======  =====  =====  =====  =====  =====
1 pick       request decode 3 levels, round robin over 32 contexts   89      630    45     25     823    233
             7 levels, four of eight 6 levels, grant fanout 2
2 read       lane select fanout 3 levels, 32-to-1 read mux 5 levels  89      280    38     55     478    578
3 class      field select 2 levels, 12-bit add 5 levels              240     245    23     25     546    510
4 issue      address crossbar 2 levels, up to 310 um of route        89      70     233    55     462    594
5 bank       syndrome 4 XOR levels, decode 2, correct 1, half 1       240     355    15     25     653    403
6 return     up to 210 um of route, result crossbar 3 levels         89      105    158    25     390    666
7 update     record claim 5 levels with 160 um there and back,       89      385    120    50     670    386
             write fanout 3 levels, write-port select 3 levels
===========  ======================================================  ======  =====  =====  =====  =====  =====

All figures are in ps. Launch is the derated clock-to-output, logic and route
are raw and take the 5% derate in the total, and slack is against 1056 ps.
Everything that rests on a memory's timing is an estimate, and the first
placement replaces these figures.

On the layout of release 1.1, with every bank in one row, the worst stage-4
path runs from lane 3's address register to bank 0's address pins, 270 um
apart, in 569 ps from the launching clock pin, with 308 ps of slack at the
slow corner. Stage 5 keeps 164 ps and stage 6 683 ps (run record "Floorplan
with every bank upright").

Stage 1 has the least slack, because the round-robin arbiters look across all
contexts and the four-of-eight grant depends on all eight arbiters. At 48
contexts stages 1, 2 and 7 each gain one level (37 ps). If stage 1 misses,
the per-bank request vectors are formed a cycle ahead from the stage-7
write-back values, which removes the request decode. A stage is never added,
because it would break the loop bound. Stage 4 is route alone, which is why the
banks turn their read-data ends, not their address pins, to the hub. Each memory
input also needs about 50 ps of hold at all corners, which takes up to five
buffers an input at the pin edges.

Records and ordering
--------------------

Segment numbers are given in arrival order from the 128-entry segment table.
The lanes report done and ECC events for up to four segments a cycle into the
table. The reorder stage releases the records of the oldest unreleased segment
through the release FIFO in walk order. A context walks its segments one after
another, so the oldest segment's records are always at the front of its
context's list of match-buffer slots. A slot joins the list only when its
record has been written. When that segment is done and none of its records is
left in the landing registers, the record queue or the list, the reorder stage
sends its end
record, which it builds from the table, and retires the entry. End records
take no match-buffer slot. The egress returns a Gray-coded count of the slots
that it has read, and slots are freed in release order.

A configuration packet waits at the head of the descriptor FIFO until the
walker is idle and all word queues are empty. Each segment therefore sees one
version of the tables. The configuration unit then raises ``hold``, which keeps stage 1
from picking while a class-map or bank write uses the memories. A segment that
is discarded (context not configured, or ``s_axis_tid`` at or above
``CONTEXTS``) links no word, frees its slots at once, and is closed at its last
descriptor. A bad mask closes the segment at the bad beat: the words before it
stay linked and are walked, and the ingress drops the rest of the packet. Every
discarded segment still gets its end record.

A double-bit error ends the transition with the uncorrectable flag, returns the
context to its start row, and writes no record. The stored word is not
rewritten by the walker.

Buffer and table depths
-----------------------

================  ============  ==============================================================================
Item              Depth         Reason
================  ============  ==============================================================================
byte buffer       128 slots     A slot holds one beat, which matches the kit's 128x64 register file. The
                                context file already holds two words a context, and the buffer holds the
                                words behind them. With 64 slots the model's rate falls to 3.40 bytes a
                                cycle.
segment table     128 entries   The window runs from the oldest unreleased segment to the newest. While a
                                64-byte oldest segment is walked (448 cycles or more), about 44 younger
                                segments finish. With 64 entries the model gives 3.46 (R1).
match buffer      64 records    The kit's 64x64 register file. It holds the records of the window, which sets
                                the accept rate up to which 3.5 bytes a cycle holds (see Throughput).
record queue      4 entries     Takes up to four records of one cycle in stage 7 while the buffer takes one a
                                cycle. Replay covers the rest. A deeper queue would only hold records that
                                the single write port cannot take any sooner.
descriptor FIFO   16            A pointer crossing takes about three cycles each way, and eight entries cover
                                the round trip at one beat a cycle. The other eight let the ingress run on
                                while the controller waits for a table entry or a configuration command.
free-slot FIFO    16            The same round trip. The controller pushes one slot a cycle, and the ingress
                                needs one each ``clk_pkt`` cycle.
release FIFO      8             Covers the round trip and lets the egress send a record each ``clk_pkt`` cycle.
================  ============  ==============================================================================

Clocks and crossings
--------------------

===========  ========  ===========  ===================  ========================================
Clock        Period    Shift mode   Setup uncertainty    Source and tree
===========  ========  ===========  ===================  ========================================
clk_core     1111 ps   10 ns        30 ps                mid-south, trunk to the hub
clk_pkt      1250 ps   10 ns        35 ps                south, to the west-edge stream logic
===========  ========  ===========  ===================  ========================================

Hold uncertainty is 8 ps in both clocks. The clocks are asynchronous to each
other. The memories' clock pins hang on the register tree, not on a separate
macro tree, to keep the memories from being clocked far ahead of the
flip-flops that they talk to. The banks hang at about the registers' mean
arrival. The byte buffer, the match buffer and the four class maps hang about
40 ps (SS) ahead of it, since the memories ask 50 ps of hold at every corner
and their inputs have setup to spare, and our own clock-tree check asks every
memory clock pin to lie within a tenth of the period of the registers. The
layouts of this release miss that window on ``clk_core`` at SS by one memory
each, which the tree stage could hang no nearer than 52 ps (58 ps in the
grade) before the mean (README, open items). After the tree
is built, a clock gate whose registers capture short hold paths from one
other gate's registers (each context's next word into its current word, most
of all) is hung beside that gate or a level above it, where the timer finds
less hold shortfall and no new setup miss, and no register's clock moves more
than 45 ps from its clock's mean (runs/hold_recovery.rst).

=======================  ===============  ============================================================
Crossing                 Direction        Scheme
=======================  ===============  ============================================================
descriptor FIFO          pkt to core      Gray pointers, two-flop synchronizers, data in flip-flops
free-slot FIFO           core to pkt      the same
release FIFO             core to pkt      the same
read count               pkt to core      7-bit Gray count, synchronized in the top
byte buffer data         pkt to core      read only after the descriptor of its slot has crossed
match buffer data        core to pkt      read only after the release entry of its slot has crossed
reset requests           both ways        ``sunshine_sync`` chains with the raw reset as data
=======================  ===============  ============================================================

Every path between the two clocks gets ``set_max_delay -ignore_clock_latency``
of 1000 ps, below one ``clk_core`` period so that a crossed pointer never
overtakes its data, and ``set_false_path -hold``. There is no clock group. No
synchronizer is written inline, and a synchronizer's first stage is fed by one
foreign signal and feeds only the second stage.

Resets
------

The port behaviour of both resets is in "Sunshine-DFA interface", section
Resets. Inside the block, each flip-flop has a synchronous reset or none,
because ASAP7 has no scan flip-flop with an asynchronous reset. The reset
controller synchronizes each raw reset into both domains and gives four
outputs.

==================  ==========  ======================================================================
Output              Clock       Resets
==================  ==========  ======================================================================
``core_rst``        clk_core    the walker, the supply and record units, core sides of the crossings
``pkt_rst``         clk_pkt     the whole packet side, stream framing included
``pkt_link_rst``    clk_pkt     packet sides of the crossings, for either reset
``core_ready``      clk_pkt     low until the core is out of reset and the crossings can be used
==================  ==========  ======================================================================

Each domain holds its reset until it has seen the other domain's
synchronized request rise and fall, so both sides of every crossing are in
reset together at some point. A domain waits on the other's request, never on
its release, which avoids a deadlock. This is why a reset must last four
``clk_pkt`` cycles with both clocks running (R8).

====================================  ==================  ===========================================
Part                                  ``rst_pkt_n``       ``rst_core_n`` alone
====================================  ==================  ===========================================
ingress framing                       reset               kept, the rest of a cut packet is dropped
egress framing                        reset               kept, presented beat completed, a cut output
                                                          packet closed with an aborted end record
crossings, both sides                 reset               reset
buffer controller, segment table,     reset               reset, all slots free, numbers from 0
record queue, reorder
context configured, in-flight and     cleared             cleared
word valid bits
state row, offset, word data          not reset           not reset, qualified by the valid bits
class maps and banks                  kept                kept
====================================  ==================  ===========================================

``s_axis_tready`` stays low while ``pkt_link_rst`` is high or ``core_ready`` is
low, and ``m_axis_tvalid`` stays low while ``pkt_rst`` is high, so no port
accepts a transfer while the logic behind it is in reset. A context is
unconfigured after either reset, as its configured bit records. A segment sent
to it before a new context command is discarded with the unconfigured flag
instead of walking from row 0 (R9).

Memories
--------

========================  =====  ======================  ====================================  =============
Use                       Count  Macro                   Clocks                                Size (um)
========================  =====  ======================  ====================================  =============
byte buffer, 128x64       1      ``fakeregfile_128x64``  write ``clk_pkt``, read ``clk_core``  8.36 x 33.6
class-map copy, 256x32    4      ``fakeram7_256x32``     ``clk_core``                          8.36 x 42.0
transition bank, 2048x39  8      ``fakeram7_2048x39``    ``clk_core``                          20.33 x 166.6
match buffer, 64x64       1      ``fakeregfile_64x64``   write ``clk_core``, read ``clk_pkt``  8.36 x 28.0
========================  =====  ======================  ====================================  =============

Each memory sits behind a wrapper, and we write the simulation
models ourselves, because the kit's fakeram model ORs written data and the
fakeregfile models have other ports. The Liberty views are typical only, so
each slack that rests on them is an estimate and takes the 10% derate. All
pins are on the left edge on M4. On the banks, read data take the lowest 69 um
of that edge, write data the middle, and address and control the top 25 um.
With ``scan_en`` high, each wrapper holds its chip and write enables low, so
shift itself writes no memory. The tables still do not survive a scan session,
because the first edge after ``scan_en`` falls, and every capture cycle, acts on
whatever the last shift left in the write registers. They must be loaded again
after scan, and the tables keep their contents only through the two functional
resets.

Floorplan
---------

The outline is an L. Its bounding box is 1.2 wide for 1 high, and the
northeast notch of 40% of the width and 45% of the height is left to the
chip's rule-load DMA, which four slices share. The L is therefore
1 - 0.40 x 0.45 = 82% of its box. The outline comes from 53% utilization of
the L's rows, with cells and macros counted. For a box of height H this gives::

    H = sqrt((macro area + cell area) / (0.53 x 0.82 x 1.2))
    width = 1.2 H

The notch starts at x = 0.6 width and y = 0.55 H. Flip-flops are counted at
the area of their scan twins, to keep the scan swap from moving the outline.
The core keeps a margin of four rows (1.08 um) all round inside the die, which
adds about 2.4 um to the height.

======================================  ======================  ======================
Figure                                  Plan                    First synthesis
======================================  ======================  ======================
banks, 8 x 20.33 x 166.6 um             27,095.8 um2            27,095.8 um2
class maps, 4 x 8.36 x 42.0 um          1,404.5 um2             1,404.5 um2
byte buffer, 8.36 x 33.6 um             280.9 um2               280.9 um2
match buffer, 8.36 x 28.0 um            234.1 um2               234.1 um2
macro area                              29,015.3 um2            29,015.3 um2
cell area at first synthesis            6,000 um2 (estimate)    11,024 um2
L area, (macros + cells) / 0.53         66,067 um2              75,545 um2
box area, L / 0.82                      80,569 um2              92,128 um2
box height H                            259.1 um                279.7 um
box width 1.2 H                         310.9 um                335.7 um
notch corner (0.6 width, 0.55 H)        (186.6, 142.5) um       (201.4, 153.9) um
======================================  ======================  ======================

The first synthesis (59,625 cells at ``CONTEXTS`` = 32, flip-flops at their
scan twins' area) gave 11,024 um2 of cells, nearly twice the plan's estimate,
so the box is 8% larger each way than planned. The box height includes the
core margin.

The RTL was frozen at commit ``e2ac602``. Three changes followed, each for a
failing test or check: flow starts without bytes (review finding R14,
``8b97485``), clock gates for the scheduler's and the buffer controller's
masks (own clock-gating check, ``81d7f34``), and clock gates for the FIFO
pointers, the staged slots and the egress read count (own clock-gating check,
``ff6f734``). The outline stays as fixed at
freeze. At freeze the standard cells take
11,464 um2 after global placement, and 53% utilization of the L gives a
bounding box of 335.34 x 279.45 um (93,711 um2), an L of 75,511 um2 and the
notch from (201.2, 153.6). The frozen layout holds 11,962 um2 of cells. ``CONTEXTS`` stays at 32, the
smallest value allowed (see Sizes).

The notch is a polygonal die if the whole flow and sign-off take one, which
the first floorplan run settles. Otherwise the die is a rectangle whose notch
has no rows, no pins and a full blockage on every layer. Either way the
abstract shows the L, and our floorplan check measures utilization and
core area over the rows of the L, because sign-off's figures take the bounding
box (R11).

Every macro keeps the standard cells' gate direction, so it is placed N, FN,
S or FS and never turned through 90 degrees. A FinFET process does not take a
hard macro across the cells' gates, and a bank turned that way would put its
M4 pins on a horizontal edge, where no access keeps its metal out of the kit's
obstruction (R12). The router and sign-off both use the kit's own abstracts.

=====================  ===========================  ===================  ===================================
Group                  Place (um)                   Orientation          Why
=====================  ===========================  ===================  ===================================
8 banks                one row, x 1.1 to 200.1,     FN and N in four     read-data ends down, next to the
                       y 111.7 to 278.3             face-to-face pairs   hub; the west part is the only
                                                    (MY and R0 in        place where the L is 166.6 um tall
                                                    OpenROAD)
class maps             two pairs across the seam    FN and N pairs       stage 3 beside the lanes
                       of the hub, x 169 to 231,
                       y 35 to 77
byte buffer            west edge, y 67 to 101       FN                   beside the input stream's pins
match buffer           west edge, y 15 to 43        FN                   beside the output stream's pins
hub                    y 1 to 110 in the west       standard cells       scheduler, context file, lanes,
                       part, and all of the part                         crossbars, ingress and egress
                       under the notch
=====================  ===========================  ===================  ===================================

A 166.6 um bank stands upright only where the L is at least that tall, which
is west of the notch, since the core under the notch is about 151 um tall. The
eight banks therefore hang from the core's top edge, one M4 track below it, in
four face-to-face pairs: an FN bank (pins east) and an N bank (pins west)
around a shared channel, read data at the bottom. The pairs stand back to back
with no rows between them, and the 36.4 um left of the west part's 199.0 um
after 8 x 20.33 um of banks gives four channels of 9.10 um. The kit cuts rows
2 um from every macro edge, so a channel holds about 5 um of rows, less than
the 5.4 um pitch of the M5 pairs. Each channel therefore gets its own M5 VDD
and VSS pair at its centre, placed from the banks' pin edges, and the flow
checks the grid on both nets at the floorplan stage (R23). The banks'
obstruction covers M1 to M4 only, so M5 to M7 cross them. A channel holds only
the pin access, the grid and the hold buffers that sit at the pins, and global
placement is kept out of it by a soft blockage.

The banks' address, enable and clock pins are at their tops, about 165 um
above the hub. The wire to bank 0's enables from the lanes at the seam runs
about 380 um corner to corner, which the plan put at about 550 ps of stage 4's
1,081 ps at the slow corner, and the return from the west-most pair runs about
200 um, about 400 ps of stage 6. The macros' clock pins hang on the register
tree, so the bank tops add insertion delay, which our clock-tree check shows
against the registers' mean arrival. Stage-5 logic (SEC-DED and the per-bank
result register) is placed just south of each bank's read-data end. Both
streams enter on the west edge below the bank row, the input stream in the
upper half of the strip and the output stream in the lower half, and clocks,
resets and scan enter on the south edge. ``clk_core`` enters at the middle of
the south edge and ``clk_pkt`` under the west sixth, nearer the ingress and
egress. Signals route on M1 to M7.

Release 1.0 folded the banks around the notch, four upright north of the hub
and four lying (E and FW) under the notch, and needed a derived bank abstract
with a cleared pin edge for the lying ones. That layout is still built from
its release commit (see the README).

Power grid and IR drop
----------------------

The grid has M1 and M2 rails, M5 and M6 straps across the core and over the
memories' M4 pins, and an M7 to M9 mesh. M8 and M9 carry only power. The grid
is fed along the M9 straps under the chip's bump pads, at the bump pitch,
rather than along whole straps, to let the analysis see the real feed.

Static drop is limited to 3% a rail. The chip's grid above the slice's feed
points drops too, and the two drops add. The 3% is therefore shared between the
levels. We give the slice 2.0% from its feed points to the cells' rails and
leave 1.0% to the chip above it, and chip integration gets that share with the
abstract.

============================  ============================  ====================
Item                          Figure                        Drop at 0.7 V (TT)
============================  ============================  ====================
limit a rail (VDD, VSS)       3.0%                          21 mV
slice, feed points to rails   2.0%                          14 mV
chip, bumps to feed points    1.0%                          7 mV
transition banks              8 x 3.0 mW = 24.0 mW
other memories                6 x 1.0 mW = 6.0 mW
whole slice, sign-off         78.3 mW, 70.0 mW of it in     VDD 10.9 mV (1.55%),
                              memories (Liberty power       VSS 9.3 mV (1.32%)
                              plus the figures above)
============================  ============================  ====================

The sign-off figures come from its tenth whole run, on the frozen layout of
``9392658`` (runs/, "Routing and the whole sign-off"). The ECO layout gives
1.55% on VDD and 1.33% on VSS. Sign-off adds each memory's figure above to its own Liberty
power, so the memories count 70.0 mW instead of 30.0 mW, which makes the drop
figure pessimistic. The worst VDD point is the match buffer on the west edge,
which has a 4 um VDD strap on M9 of its own and M7 at twice the density, and
the worst VSS point is the root buffer of the ``clk_core`` tree in the hub, so
both rails stay within the slice's 2.0%.

The memories alone draw about 43 mA at 0.7 V, most of it in the bank row
along the north of the west part, away from the hub, which is why the straps
run over their pins.

Scan and clock gating
---------------------

The block has full scan on 16 chains, kept apart by clock domain. Chain 15
holds every ``clk_pkt`` flip-flop, however few (the review estimated about
370). Chains 0 to 14 hold the ``clk_core`` flip-flops, balanced within 10%
among themselves, about 650 each by the review's estimate. Since no chain
changes clock, no lockup latch is needed. ASAP7's scan flip-flop has only QN,
so chains invert, and no chain ends on a synchronizer's first stage. Shift runs
at 100 MHz on both clocks. The RTL has the scan ports with ``scan_out`` tied
low, and the layout swaps each flip-flop for its scan twin after the
floorplan and stitches the chains by location after a first global placement.
Once the clock tree is built, the chains are ordered again along it, leaf net
by leaf net, so that neighbours in a chain share a clock buffer and scan shift
needs few hold buffers. The chains are cut from that order read as a ring,
each cut within 20 flops of the equal count where the flops on either side
are clocked nearest the registers' mean, so that the port registers of
``scan_in`` and ``scan_out`` keep the port skew low. The chain order is in the
layout's scan report.

Clock gating covers every register group of four bits or more that loads
under one enable. The per-context current and next word registers, about 78
bits each and most of the context file, use explicit ``sunshine_clock_gate``
instances, one for each context and word. Synthesis infers most other gates,
and it leaves small groups on a hold mux where its own cost model says so. The
small groups that the rule below still covers get explicit instances too: the
binary pointers of the three clock-crossing FIFOs, the two staged free slots
and the egress read count. No clock is gated by plain logic, and ``scan_en``
opens all gates through their SE pins. A gate's enable comes from stage 7 or
from the word load, and its 50 ps setup is in the stage-7 budget above.

The rule is judged per register, that is one RTL variable in one instance, so
each copy of a generate loop is a register of its own (every context's
``current_valid`` is a 1-bit register). A group is the set of bits of one
register that all keep their value while one net of the netlist has one value,
so that the net can drive a gate's enable pin as it is. Every group of four
bits or more must be behind a clock gate. A register with fewer ungated bits
may keep its hold mux. Bits that need two or more conditions at once to hold
form no group and keep their logic, because a gate for them would need an
enable built for it and would remove none of their per-bit logic. Examples are
masks that are set and cleared bit by bit (``free_map``, ``queue_valid``,
``entry_done``) and up/down counters (``live_count``, ``free_count``). A bit
that cannot keep one of its values loads every cycle and needs no gate
(``pick_select``).

The width of four comes from the kit's slow Liberty at 0.63 V and a 40 ps clock
slew. An ``ICGx1`` takes 0.262 um2, and the hold mux it replaces is about one
``AO22x1`` of 0.131 um2 a bit, so the gate pays for its area from two bits on.
Each clock cycle a held flip-flop draws 0.69 fJ at its clock pin (0.51 fJ
internal and 0.46 fF of pin). The gate draws 1.06 fJ while its enable is low and
1.89 fJ while it is high (2.14 fF of clock pin in both). A gate on N bits with
an enable that is high in a share d of the cycles therefore saves power while
0.69 N (1 - d) exceeds 1.06 (1 - d) + 1.89 d. Wire on the clock tree is left
out, and it would only favour the gate.

=======  ==================  ==============================================
Bits     Hold muxes (um2)    Gate saves power while the enable is high in
=======  ==================  ==============================================
1        0.131               never
2        0.262               under 15% of cycles
3        0.394               under 35% of cycles
4        0.525               under 47% of cycles
8        1.050               under 70% of cycles
=======  ==================  ==============================================

Four bits is the smallest group that is smaller with the gate and still saves
power with its enable high in almost half of the cycles.

Our clock-gating check applies the rule to the synthesized netlist. It takes a
flop as gated when its clock pin reaches a gate's output through buffers and
inverters. For each ungated flop whose D cone reaches its own output, and whose
register has four ungated bits or more, it looks for the nets that hold it. A
three-valued evaluation of the cone within six logic levels proves a hold where
it can. Where it cannot, the whole cone back to flip-flops, ports and macros is
simulated with random patterns, every net and value that a pattern shows to
allow a change is set aside, and a SAT solver decides the rest. A bit that the
six levels already hold (a counter bit on its carry) is not searched further
back, so every net that holds some bit of a register is also tried on the whole
cone of each such bit that it reaches. A write enable behind the carry is found
this way. The resets are taken as released. A register that has four or more
bits on one proved net is a miss, and a flop that neither way decides fails the
check.

Throughput
----------

Peak is four bytes a core cycle, one a lane. A context issues at most once in
seven cycles. For the peak, at least 4 x 7 = 28 contexts must therefore have
bytes to walk at all times, and a single flow runs at 1/7 byte a cycle. With 32
contexts there are four spares, which absorb most cycles in which two ready
contexts want one bank. Throughput falls below peak when fewer than 28 contexts
have bytes, and the byte supply, the segment table and in-order release decide
how many do.

Bank demand follows the rule tables. An Aho-Corasick table keeps random
payload in its start state for most bytes. With one start row, 75% of the
reads go to one bank and the rate is at most 1 / (0.75 + 0.25 / 8) = 1.28. The
rule compiler therefore copies each group's start row into all eight banks,
each copy sending its return-to-start transitions to the copy in the next
bank, and spreads the contexts' start rows over the banks (R2).

The queueing model (``model/queueing.py``) is cycle-level. It models the
contexts with the seven-cycle loop, the four lanes, the per-bank round robin
and the four-of-eight grant, the shared byte buffer with one read a cycle, the
segment table with in-order release, the record claim in stage 7 with replay,
the match buffer with one write a cycle, and the three FIFOs with three cycles
for each crossing. The runs use 32 contexts and segments of 8 to 64 bytes in
round-robin flow order unless the scenario says otherwise. "Words always
present" runs the walker alone, with all contexts holding bytes and all
records taken. In the start-row runs 75% of transitions return to the start
state. The model runs in about 30 s with a fixed seed, and other seeds move its
figures by about 0.05.

========================================================  ===========
Scenario                                                  Bytes/cycle
========================================================  ===========
uniform banks, words always present, 28 contexts          3.72
uniform banks, words always present                       3.95
uniform banks, words always present, 48 contexts          4.00
uniform banks, 8 to 64 bytes, round robin                 3.69
start-row copies, 8 to 64 bytes, round robin              3.76
start-row copies, 1% of bytes accept                      3.75
one start row for every context                           1.28
start-row copies, random flow order                       2.73
start-row copies, 256 to 1024 bytes                       0.55
start-row copies, 1% accept, m_axis_tready half the time  3.76
start-row copies, every byte accepts                      0.09
start-row copies, 64-entry segment table                  3.46
start-row copies, 64-slot byte buffer                     3.40
========================================================  ===========

The model keeps 3.5 bytes a cycle up to 2.38% to 2.84% of walked bytes
accepting, depending on the seed (2.66% with seed 1). With 32 flows of one rule
group in round-robin order, segments of 8 to 64 bytes in full beats and random
payload, the slice sustains at least 3.5 bytes a core cycle while at most 2.0%
of walked bytes accept. Above that, the records of younger segments fill the
match buffer while the oldest segment is walked, and replays take issue slots.
Random flow order or long segments block the stream head and fall far below,
and the integration notes state the traffic assumption.

A match storm, in which every byte accepts, keeps all records in order,
but the walk then slows to about one context's rate (0.09 bytes a cycle).
Younger segments fill the match buffer, and only the oldest segment proceeds,
on its reserved entry and slot. The rate recovers when the storm ends.

===============================================  ==================
Measured on the RTL                              Bytes/cycle
===============================================  ==================
testbench, ``+test=workload``                    3.818
testbench, ``+test=accept_rate``, 2.51% accept   3.930 (sign-off's seed)
the same over 200 seeds, 2.35% to 2.77% accept   lowest 3.395, mean 3.778
===============================================  ==================

The accept-rate run draws its accepting bytes at random, and its rate depends
on the seed. Between 2.0% and 2.5% it also depends on the table. In a trial
on the RTL of release 1.3, before the mend of stage 1's bank rank, with
Aho-Corasick tables of two-class patterns, the start row copied into all eight
banks and the traffic above, tables drawn for 2.48% fell below 3.5 bytes a
cycle in 5 or 6 of 48 (the lowest 3.313), at 2.2% the lowest of 32 tables gave
3.533, and at 2.0% the lowest gave 3.606. In each slow case one flow holds the
head of the segment table, the records of younger segments fill the match
buffer, and the other lanes replay (run record "Spread of the accept-rate run
over seeds").

Kit-update ECO
--------------

After the frozen design has passed sign-off, a kit update arrives with two
changes. The build applies both to a copy of the kit (``eco/kit_update.py``),
never to the installed one.

Banned cells are found in the kit's Liberty by function and family. A cell
with one input whose function is ``A`` or ``!A`` is an inverter or buffer, and
its family is the name ahead of the drive (``BUF``, ``INV``, ``CKINVDC``,
``HB``). The smallest drive of each family is banned, and where drives tie
(the four ``HB`` cells) the smallest area decides. A cell with four inputs is
banned when its function is the inverse of a two-level AND-OR or OR-AND in
which each input appears once. That gives 17 cells in each of the R, L and SL
flavours, 51 in all:

=========================  ===================================================
Family                     Banned cells (each in R, L and SL)
=========================  ===================================================
inverters and buffers      INVxp33, BUFx2, CKINVDCx5p33, HB1xp67
four-input AOI             AOI22xp33, AOI22xp5, AOI22x1, AOI211xp5, AOI211x1,
                           AOI31xp33, AOI31xp67
four-input OAI             OAI22xp33, OAI22xp5, OAI22x1, OAI211xp5, OAI31xp33,
                           OAI31xp67
=========================  ===================================================

The three-level gates A2O1A1I and O2A1O1I are not AOI or OAI gates in this
sense and stay legal. The kit offers them only at ``xp`` drives, which the
design never uses. Of the banned cells only BUFx2, CKINVDCx5p33, AOI22x1,
AOI211x1 and OAI22x1 can occur in the frozen layout, since every other ``xp``
drive is already barred.

Wire capacitance rises by 12% per unit length on M2 to M7. The copy's layer RC
scales ``set_layer_rc`` of M2 to M7 and the ``set_wire_rc`` averages, and the
copy's extraction rules scale the coupling and fringe columns of every table
of metals 2 to 7. M1, M8, M9 and every resistance stay as they are. On the
frozen layout every net above 2 fF extracts 12.0% higher.

A path slows by about 12% of the part of its delay that charges wire on M2 to
M7. On the stage-4 route that is 28 ps of 233 ps. In stage 1 about 30% of
the 630 ps of logic drives local wire, which gives 23 ps. The replacement cells
also load their drivers more. We therefore close the frozen design with at
least 40 ps of setup slack at the slow corner.

The frozen database is the one that ``make`` builds from commit ``9392658``
(release 1.4; ``90a0afd`` for releases 1.2 and 1.3, ``48ca165`` for release
1.1, ``909bccf`` for release 1.0),
whose RTL and layout scripts the ECO keeps as they are. The build still makes
the frozen database, and the ECO then works as follows:

1. A build script applies both changes to a copy of the installed kit. The
   banned cells join the do-not-use list, and the capacitance of M2 to M7 is
   raised by 12% in the flow's layer RC and in the extraction rules.
2. The ECO script reads the frozen routed database with macros, pins and
   outline fixed, and swaps each banned cell for the next allowed drive of
   the same function, or for an equivalent pair of allowed gates.
3. It extracts with the new rules, repairs setup and hold with the banned cells
   excluded, and routes incrementally.
4. Equivalence proves the ECO netlist equal to the frozen one, and a check
   shows that it contains no banned cell.
5. The ECO database runs sign-off with the same limits and a table of what was
   frozen.

The ECO report gives the number of instances changed, and WNS, TNS and hold
before and after.

The 1 GHz speed grade
---------------------

The slice has a second speed grade, ``sunshine_dfa_1ghz``, with ``clk_core``
at 1,000 ps in functional mode. Everything else is as for the 900 MHz slice:
the RTL with 32 contexts and the seven-cycle loop, the floorplan, macro places
and orientations, every pin's box and order, ``clk_pkt`` at 1,250 ps, scan
shift at 10 ns, the uncertainties, port budgets, Vt mix, layers and drop. The
grade drops into the 900 MHz slice's footprint, so a chip can take either.
Four bytes a core cycle are 32 Gb/s at 1 GHz, and the sustained 3.5 bytes a
cycle are 28 Gb/s.

``make GRADE=1ghz`` selects the grade and everything in it that depends on the
period or the kit, in a build folder of its own:

=============================  ===============================================
Item                           The grade's own
=============================  ===============================================
functional, shift, flow SDC    ``constraints/sunshine_dfa_1ghz_{func,shift,flow}.sdc``
design description             ``design_1ghz.json`` (``clk_core`` 1.0 ns, which
                               sign-off hands to the bench and the workload)
layout settings                ``flow/config_1ghz.mk``, on top of ``flow/config.mk``
kit                            the updated kit's copy, ``build/1ghz/kit``
sign-off configuration         ``signoff/sunshine_dfa_1ghz.toml``
build folder                   ``build/1ghz``
=============================  ===============================================

The grade is built on the updated kit from synthesis on, not by ECO, and has
no ECO stage. The 51 banned cells are do-not-use in synthesis, placement, the
tree and every repair, and the tree stage's input-port buffers, which the
script names outright, are BUFx3 instead of BUFx2. The flow's layer RC and
sign-off's extraction rules carry the 12% extra capacitance of M2 to M7.
Every signal pin is copied box for box from the 900 MHz frozen layout
(``flow/pins_from_def.tcl``), and sign-off's ``frozen`` check compares ports,
pins, pin order and outline with that layout.

The crossings' and the resets' maximum delays stay 100 ps under one
``clk_core`` period, at 900 ps, because ``-ignore_clock_latency`` leaves out
the difference of the two trees' insertion. No other exception is added.

At 1,000 ps a stage keeps 945 ps after the 30 ps of uncertainty and the 25 ps
held for skew and derate, 111 ps less than at 900 MHz. The planned slacks of
the timing budget above each lose those 111 ps, and stage 1's pick keeps the
least (122 ps planned). On the grade's routed layout, at SS (``make
GRADE=1ghz path-split`` on the build of ``9392658``):

=======================================  ===========  ===========
Path                                     Plan         Routed
=======================================  ===========  ===========
stage 1, a context to the pick (worst)   122 ps       +127.4 ps
stage 4, lane to bank                    483 ps       +223.5 ps
stage 5, bank read                       292 ps       +152.0 ps
stage 6, return                          555 ps       +332.5 ps
=======================================  ===========  ===========

The planned figures rest on the memories' typical-only timing, and the routed
ones on the same views, so both are estimates. The plan's slack counts against
945 ps with 25 ps held for skew, and the routed slack is the timer's, with the
real clock arrivals.

Clock tree at 1 GHz
~~~~~~~~~~~~~~~~~~~

Our own clock-tree check holds every register and memory clock pin within a
tenth of the period, which is 100 ps at 1 GHz. The window must hold the
earliest register or memory, the lead of the memories, its branch error and
the latest register:

    (mean - earliest register) + (latest register - mean) <= 100 ps
    lead + branch error + (latest register - mean) <= 100 ps

On the grade's trees the earliest register lies about 45 ps before the mean,
and a memory hung for a lead has landed up to 20 ps from its target, on the
trees of release 1.3. The latest
registers are those behind gates moved for hold, which the tree stage keeps
within the span about the mean. With release 1.2's lead of 40 ps and span of
45 ps the sums reach 40 + 20 + 45 = 105 ps and 45 + 45 = 90 ps, with no room
for what the span does not bound, and a scratch tree with those settings
failed the check at 115.3 ps (registers) and 118.7 ps (with the memories). The
grade takes a lead of 25 ps and a span of 35 ps, which gives
25 + 20 + 35 = 80 ps and 45 + 35 = 80 ps, and leaves 20 ps for the registers
that no move bounds and for the change from the tree stage to the routed
layout. The span also holds for every gate moved before, because a later gate
hung on the same branch slows the ones already there. Without that rule four
gates on one leaf ended 84 ps past the mean. The grade's routed tree spreads
its registers over 89.7 ps at SS. Lane 2's class map, which the tree stage hung
58 ps before the mean (33 ps past its lead) for want of a nearer branch, reads
68 ps before it once routed, so the window with the memories is 111.8 ps, a
miss.
The smaller lead costs the memories' inputs some hold buffers,
and the banned BUFx2 leaves hold repair one size up (runs/speed_grade.rst).
