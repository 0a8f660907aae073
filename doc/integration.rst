Sunshine-DFA integration notes
==============================

Sunshine-DFA is one walker slice of the deep-packet-inspection coprocessor,
which places 16 of them. A slice takes flow-tagged segments from the packet
pipeline on one AXI4-Stream and returns match records on another, in the order
in which the segments arrived. It is one flat ASAP7 block with 14 SRAM macros.
The walk runs on ``clk_core`` at 900 MHz, or at 1 GHz in the 1 GHz grade,
and both streams on ``clk_pkt`` at 800 MHz. These notes give what the chip needs to place the slice, feed it and
connect it. The ports and their behaviour are specified in "Sunshine-DFA
interface", and the internals in "Sunshine-DFA specification".

Databases
---------

The slice comes as three routed databases of one design in two speed grades.
The frozen database is for 900 MHz and the kit as installed.
The ECO database is made from it for the kit update, which bans the smallest
drive of every inverter, buffer and clock-buffer family and every four-input
AOI and OAI gate, and adds 12% to the wire capacitance of M2 to M7. The 1 GHz
grade is a layout of its own of the same RTL and floorplan, built on the
updated kit from synthesis on, with ``clk_core`` at 1,000 ps. A chip built
with the updated kit takes the ECO database at 900 MHz or the grade at 1 GHz.
The frozen one serves only a chip that keeps the old kit.

The ECO keeps the macros, pins, outline and power grid, so both databases have
the same abstract, supply straps and pin places. It swaps and resizes cells and
reroutes the nets it touches, so the netlist, the parasitics, the timing models,
the GDS and the traced scan chain report differ. Each set of views is written
from its own database into a folder of its own (section Views below).

==============================  ========================  ============================  ============================
Item                            Frozen database           ECO database                  1 GHz grade
==============================  ========================  ============================  ============================
``clk_core``                    900 MHz                   900 MHz                       1 GHz
kit                             as installed              updated (banned cells, +12%   updated, from synthesis on
                                                          on M2 to M7)
views                           ``build/views/frozen``    ``build/views/eco``           ``build/1ghz/views/1ghz``
outline, pins, power straps     same                      same                          same
placement                       own                       frozen's, cells swapped       own
netlist, SPEF, Liberty, GDS     own                       own, extracted with the       own, extracted with the
                                                          updated rules                 updated rules
scan chain report               own                       own                           own (chain lengths differ)
==============================  ========================  ============================  ============================

The grade copies every signal pin of the frozen layout box for box, so the
three databases share the outline, the pin boxes and their order, the notch,
the supply straps and the bumps, and one chip footprint takes any of them.
The grade's sign-off compares ports, pins, pin order and outline with the
frozen layout (``frozen`` check). Its timing models, SDC and scan chain
report are its own and must never be mixed with the 900 MHz views.

Outline
-------

The slice is an L. Its bounding box is 1.2 wide for 1 high, and the northeast
corner, 40% of the width by 45% of the height, is left to the chip's rule-load
DMA, which four slices share. The die is a polygon, so the slice has no rows,
pins or wires in the notch, and its abstract shows the L.

==============================  =========================================
Figure                          Current floorplan
==============================  =========================================
bounding box                    335.340 x 279.450 um (1.200 : 1)
notch                           x 201.204 to 335.340, y 153.630 to 279.450
notch size                      134.136 x 125.820 um
area of the L                   76,834 um2
core margin inside the die      1.08 um all round, along the notch too
==============================  =========================================

Coordinates are from the southwest corner of the die. The outline is worked
out from the synthesized netlist on every run, at 53% utilization of the L,
so it follows the cell area until it is frozen at RTL freeze. The figures
above moved by about 0.3 um between the first synthesis and the current one.

The eight transition banks fill most of the L. They stand upright in one row
along the north edge west of the notch (x 1.1 to 200.1, y 111.7 to 278.3),
their tops about 1 um inside the die edge.

Pins
----

Both streams enter on the west edge on M4, and the clocks, resets and scan on
the south edge on M5. The north edge, the east edge and both edges of the notch
have no pins. The pin script derives the regions below from the bank row's
lower edge, and the pin placer puts each pin inside its region.

=======================================  ======  =====  =================  =========================
Pins                                     Edge    Layer  Region (um)        Placed today (um)
=======================================  ======  =====  =================  =========================
``s_axis_*``                             west    M4     y 56.9 to 108.8    y 59.5 to 91.2
``m_axis_*``                             west    M4     y 3.0 to 54.9      y 5.9 to 26.8
``clk_pkt``, ``rst_pkt_n``               south   M5     fixed              x 55.9, 57.9
``clk_core``, ``rst_core_n``             south   M5     fixed              x 167.7, 169.7
``scan_en``, ``scan_in``, ``scan_out``   south   M5     x 4.0 to 331.3     x 4.0 to 186.7
=======================================  ======  =====  =================  =========================

Both streams lie below the bank row, the input stream in the upper half of the
strip under it, next to the byte buffer, and the output stream in the lower
half, next to the match buffer. ``clk_core`` comes in at the middle of the
south edge, where its trunk starts between the two parts of the hub, and
``clk_pkt`` under the west sixth, nearer the ingress and egress.

Layers
------

Signals of the slice route on M1 to M7. M8 and M9 carry only the slice's power
grid. The slice therefore uses every routing layer over the L, and chip wires
must go around it.

Power
-----

The slice has one supply (VDD and VSS), and its supply pins are its M9 straps.
They run north to south, 1.6 um wide, seven for each net at a pitch of 50 um
with VDD and VSS 25 um apart. West of the notch they run the full height of
the core (y 1.07 to 278.38), and below the notch they stop at y 152.63. The
west column has one more VDD strap, 4 um wide, over the stream buffers.

=====  =======================================  ===================
Net    Strap centres, x (um)                    Length
=====  =======================================  ===================
VSS    3.08, 53.08, 103.08, 153.08              full height
VSS    203.08, 253.08, 303.08                   up to the notch
VDD    8.28 (4 um wide)                         full height
VDD    28.08, 78.08, 128.08, 178.08             full height
VDD    228.08, 278.08, 328.08                   up to the notch
=====  =======================================  ===================

The straps stand under the chip's bump pads, one VDD and VSS pair every 50 um,
and the strap at x 8.28 um takes VDD bumps at the same heights as the other
VDD straps (y 50, 100, 150, 200 and 250 um), 5.2 um east of the VSS bumps at
x 3.08 um and offset from them by 25 um in y.
The chip must connect its bumps to these straps at the bump pitch. The slice's
drop is analysed with the feed only at those points, not along whole straps,
because a strap fed over its full length shows far less drop than the bumps
will give.

The static drop limit of 3% a rail covers the path from the bumps to the
cells, and the drops of the two levels add. The limit is shared out as follows
(section "Power grid and IR drop" of the specification):

==================================  ========  ==================
Level                               Share     At 0.7 V (TT)
==================================  ========  ==================
slice, feed points to cell rails    2.0%      14 mV
chip, bumps to feed points          1.0%      7 mV
total                               3.0%      21 mV
==================================  ========  ==================

The slice's figure is computed with 3.0 mW for each transition bank and
1.0 mW for each other memory (30 mW for the 14 macros), plus the cells at the
bench's workload.

Clocks
------

============  ================  ================  ==================  =================  ==========
Clock         Function          Period            Setup uncertainty   Hold uncertainty   Scan shift
============  ================  ================  ==================  =================  ==========
``clk_core``  900 MHz (1 GHz)   1111 ps (1000)    30 ps               8 ps               100 MHz
``clk_pkt``   800 MHz           1250 ps           35 ps               8 ps               100 MHz
============  ================  ================  ==================  =================  ==========

The figures in parentheses are the 1 GHz grade's. In that grade the slice
bounds the paths between the clocks and from the resets at 900 ps instead of
1,000 ps.

The two clocks are asynchronous, and the chip need not relate them in
frequency or phase. Either clock may run slower than its rated frequency, or
stop between cycles outside a reset, and the block goes on when it runs
again. Every path between them inside the slice goes through a
synchronizer or is qualified by a pointer that has crossed, and the slice
bounds these paths itself. Both clocks must run in scan shift, because chain
15 shifts on ``clk_pkt``. Each clock's tree starts at its south pin, and the
memories' clock pins hang on the register tree; since release 1.2 the byte
buffer, the match buffer and the class maps about 40 ps (SS) ahead of the
registers' mean. Each clock pin still drives the same held trunk buffer.

Port timing
-----------

The stream ports are timed on ``clk_pkt``. A budget counts from the mean
arrival of the clock at the slice's registers, not from the clock pin, so the
chip must balance its own stream registers with the slice's insertion delay.
The mean arrival, counted from an ideal edge at the clock pin, is as follows
for the three databases (``make views-check`` in the release run of release
1.4, on the layouts of commit ``9392658``). The ECO database arrives later
because its wires carry 12% more capacitance. The 1 GHz grade has a tree of
its own.

==============  ========  ========  ========  ========  ========  ========  ========  ========  ========
Clock           Frozen                        ECO                           1 GHz grade
--------------  ----------------------------  ----------------------------  ----------------------------
\               SS        TT        FF        SS        TT        FF        SS        TT        FF
==============  ========  ========  ========  ========  ========  ========  ========  ========  ========
``clk_core``    281.9 ps  209.4 ps  168.8 ps  288.7 ps  214.3 ps  172.7 ps  275.2 ps  201.9 ps  160.7 ps
``clk_pkt``     119.6 ps  89.1 ps   71.9 ps   121.8 ps  90.8 ps   73.2 ps   140.1 ps  103.6 ps  83.3 ps
==============  ========  ========  ========  ========  ========  ========  ========  ========  ========

=============================================  ============  =======  =======
Ports                                          Budget        Max      Min
=============================================  ============  =======  =======
``s_axis_*`` inputs, ``m_axis_tready``         input delay   560 ps   0 ps
``m_axis_*`` outputs, ``s_axis_tready``        output delay  500 ps   0 ps
``scan_en`` in scan shift                      input delay   4.0 ns   0 ns
``scan_in``, ``scan_out`` in scan shift        both          4.0 ns   0 ns
=============================================  ============  =======  =======

The slice is timed with each input driven by a BUFx4 (LVT) and each output
loaded with 10 fF. The scan ports are timed against ``clk_core`` for chains 0
to 14 and ``clk_pkt`` for chain 15. ``scan_en`` is timed against both clocks,
each at the registers, clock gates and memories of its own domain, with setup
at SS and hold at FF. In functional mode it is held low and not timed.

The timing models give every port's setup and hold slack within 2 ps of the
slice's own timing at each corner, provided the chip times them as we do. The
models' setup and hold arcs already hold the slice's derates (5% on cells and
wires, 10% on the memories), but their clock-to-output arcs do not, so the chip
must derate the slice's cell delays by 5% early and late like any other cell.
The resets are the exception. Inside the slice they are bounded from the pin to
each first synchronizer stage by 1000 ps (900 ps in the 1 GHz grade), without
clock latency, with 819 ps of slack at SS on the frozen layout and 732 ps on
the grade's (``make views-check``). The models can only show them as setup
and hold arcs against
the clock tree, which read about 130 ps too much slack, so the chip should
time its reset wiring by its own bound and not by those arcs.

Resets
------

Both resets are active low and asynchronous at the port. The chip may assert
and release them at any time without timing them to a clock, because each is
synchronized into both domains inside the slice. A reset must stay low for at
least four ``clk_pkt`` cycles (5 ns) with both clocks running, and both clocks
must run when it is released.

==============  ==================================================================
Reset           Effect
==============  ==================================================================
``rst_pkt_n``   The whole slice. ``s_axis_tready`` and ``m_axis_tvalid`` stay low.
``rst_core_n``  The walker and both sides of every crossing. The streams keep their
                framing, so a packet that was cut is closed cleanly on each side.
==============  ==================================================================

At the specified frequencies, ``s_axis_tready`` rises no later than 40
``clk_pkt`` cycles after the later of the two resets is released, and with
either clock slower no later than 16 ``clk_pkt`` cycles plus 16 ``clk_core``
cycles. The chip may offer a beat in the first cycle after release, and it is
taken once ``s_axis_tready`` is high. After either reset every flow context is
unconfigured, while the class maps and banks keep the words already written.
Configuration commands that the slice has taken but not yet applied are
dropped. After a reset the chip writes again every table word of a
configuration packet after which it received no segment's end record, and
then sends the context commands.
Section "Resets" of the interface gives the exact behaviour of each reset.

Scan
----

The slice has full scan on 16 chains, from ``scan_in[i]`` to ``scan_out[i]``.

=========  ============  ===========================
Chains     Clock         Length today (flip-flops)
=========  ============  ===========================
0 to 14    ``clk_core``  1,094 to 1,161
15         ``clk_pkt``   738
=========  ============  ===========================

ASAP7's scan flip-flop has only an inverted output, so every chain inverts at
each stage. The order of each chain, and so the polarity that a bit has at
``scan_out``, is in the hand-off view ``sunshine_dfa_scan_chains.txt``, traced
from the routed layout. Shift runs at 100 MHz on both
clocks with ``scan_en`` high. The chip must hold ``scan_en`` low in functional
mode, since it opens every clock gate and holds every memory's enables low.

The tables must be loaded again after every scan session. Shift itself writes
no memory, but the last shift leaves arbitrary values in the configuration
unit's write registers and in both reset synchronizers, so the first clock edge
after ``scan_en`` falls, and every capture cycle, can write an arbitrary word
into a bank or a class map. The class maps have no check bits, so such a word
shows only as wrong matches. The sequence after scan is: both resets asserted
for at least four ``clk_pkt`` cycles with both clocks running, every class map
and bank word written again, then the context commands.

Throughput and traffic
----------------------

The slice sustains at least 3.5 bytes a core cycle (25.2 Gb/s) only for the
traffic below, which the packet pipeline must keep to.

=============================  ====================================
Condition                      Value
=============================  ====================================
active flows                   32, of one rule group
flow order                     round robin
segment length                 8 to 64 bytes, in full beats (eight bytes a beat
                               but the last of each segment)
accept rate                    at most 2.0% of walked bytes
measured on the RTL            3.818 bytes a cycle, 3.930 at 2.51% (one seed)
=============================  ====================================

Outside this traffic the rate falls far below. The queueing model gives 2.73
bytes a cycle with random flow order and 0.55 with segments of 256 to 1024
bytes, because the segments then block the head of the stream. One flow
alone runs at one byte in seven cycles. In a match storm, where every byte
accepts, records stay in order, but the walk slows to about one context's rate
(about 0.09 bytes a cycle) until the storm ends, because the match buffer
takes one record a cycle and younger segments fill it.

Configuration
-------------

The tables are written in-band on the input stream, as configuration packets
with ``s_axis_tuser[1]`` high. The commands are given in section
"Configuration packets" of the interface. A configuration packet takes effect
only after every earlier data segment has been walked, and before any later
segment is walked. Each segment therefore sees one version of the tables, but
the walk drains before every configuration packet, so tables should be loaded
in few, large packets.

Views
-----

``make views`` writes the hand-off views of each 900 MHz database into its own
folder, ``build/views/frozen`` and ``build/views/eco``, and ``make GRADE=1ghz
views`` those of the 1 GHz grade into ``build/1ghz/views/1ghz``, each view in a
session of its own. The ECO's and the grade's parasitics, and so their timing
models and SDC, are extracted with the updated kit's layer RC and extraction
rules.

=================================  ==================================================
View                               What
=================================  ==================================================
``sunshine_dfa.gds``               routed and merged layout
``sunshine_dfa.lef``               abstract, blockages cut to the L so the notch is
                                   free for chip wiring
``sunshine_dfa_{corner}.lib``      timing model at slow, typical and fast, from the
                                   functional SDC without its driving cells
``sunshine_dfa.v``                 final netlist, without taps, fill and decap
``sunshine_dfa_{corner}.spef``     parasitics (the kit has one set of RC rules, so
                                   the three files are equal)
``sunshine_dfa_{func,shift}.sdc``  both modes' constraints as the timer read them,
                                   in plain numbers
``sunshine_dfa_scan_chains.txt``   order and polarity of each chain, traced from
                                   the routed layout
=================================  ==================================================

``make views-check`` reads every set back against its database. It fails on
any of these:

- an abstract pin whose name, direction, use or shapes differ from the
  layout's port, a size other than the die's, or a routing layer that the
  layout uses and the abstract does not block over exactly the L
- a port whose setup or hold slack from a corner's timing model, in a
  wrapper that holds the model alone, differs by more than 2 ps from the
  layout timed with that corner's SPEF (the clock pins and the resets are
  left out, as above)
- a driver with a load that has no parasitics in a SPEF, or model pins that
  differ from the netlist's ports
- in the ECO set and the grade's, any instance of a banned cell

A LEF macro is a rectangle, so a chip placer treats the whole bounding box as
taken unless the chip adds its own rule for the notch. The written SDC names one
register clock pin of this layout for each clock's port budget, and must be
written again whenever the layout changes. The timing models are written in
functional mode only, so ``scan_en`` has no arcs. Inside the slice, every
memory is placed N or FN and uses the kit's own abstract, so a chip-level
check that opens the slice needs no copy of it. Release 1.0 used a derived
bank abstract with a cleared pin edge, and chips built on that release must
keep using it.

Sign-off status
---------------

All three databases have SIGNOFF PASS, but the slice is not signed off in
either grade, because two of the project's own checks fail and other aims
stand open. The release runs
of the sign-off command on the layouts of the frozen commit ``9392658``
(release 1.4), made by ``make signoff`` with the release bars, passed every
check for the frozen, the ECO and the 1 GHz configuration, with the locked
limits of each grade and the kit's own abstracts for every macro (the tenth
whole run in the run records). These stand open, each as a row of
``signoff/pending``:

- our own clock-tree window, which a memory clock pin on each database
  misses by 1.2 to 11.8 ps (below);
- the size, 59,631 logic cells (60,534 in the grade) against the planned
  48,000;
- two aims of release 1.2 on the clock tree (skew and mean insertion) and one
  of release 1.3 on the grade's hold buffers.

Every slack rests on the memories' typical-only timing views, and the drop on
their Liberty power plus the limits' figure for each memory, so both are
estimates. Items that the chip should know of:

=====================================  ================  ================  ================
Figure                                 Frozen            ECO               1 GHz grade
=====================================  ================  ================  ================
``clk_core`` period                    1,111 ps          1,111 ps          1,000 ps
setup, worst mode and corner           +146.2 ps         +152.0 ps         +138.4 ps
hold, FF, both modes                   +8.8 ps           +9.1 ps           +8.7 ps
static drop, VDD and VSS               1.55%, 1.32%      1.55%, 1.33%      1.63%, 1.43%
power (TT, workload)                   78.3 mW           78.5 mW           83.2 mW
=====================================  ================  ================  ================

- The slice's own static drop is within the 2.0% that the specification gives
  it, so 1.0% is left for the chip's grid above the feed points.
- The tables must be loaded again after any scan session (sequence in the
  section Scan above).
- Clock gating covers 94.0% of the flip-flops, and every register group of
  four bits or more that loads under one enable. The rest are per-bit flags
  and registers under four bits.
- Every memory is placed N or FN and routed against the kit's own abstract,
  and sign-off's routing check finds no wire in any obstruction. Signal wires
  and straps on M5 to M7 cross the banks, whose obstruction covers M1 to M4
  only.
- Hold slack at the fast corner is 8.8 ps on the frozen database, 9.1 ps on
  the ECO database and 8.7 ps on the 1 GHz grade. The chip should keep a few
  ps of hold margin at the slice's ports when it times the slice from its
  views.
- One memory clock pin on each database arrives earlier than our own
  clock-tree window of a tenth of the period allows: the byte buffer's
  ``clk_core`` pin 70 ps before the registers' mean at SS on the 900 MHz
  databases, and lane 2's class map 68 ps before it in the grade. Sign-off's
  setup and hold checks include these memories' paths and pass.
