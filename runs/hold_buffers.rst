Hold buffers at their cause
===========================

The routed layout of main (commit ``179af30``, whose layout is that of
``a8a03f4``) carried 9,468 hold buffers, 12.5% of its placed cells, and 7,242
of them were BUFx2, the smallest buffer, which the coming kit update bars.
Almost three quarters sat on scan connections. We traced them to the clock
tree and ordered the chains along it. On the frozen layout (commit
``909bccf``) the count is 2,937, with 165 on scan connections, and hold at the
fast corner is +8.1 ps in both modes.

Runs: ``checks/hold_buffers.tcl`` (``make hold-buffers``) on the main build's
``6_final.odb``, read only, for the figures before. Five whole layouts in a
worktree, ``make gds`` at four threads, each followed by ``make
check-scan-final scan-shift-final check-clock-tree-final`` and ``signoff run
signoff/sunshine_dfa.toml --only slack,electrical,clocks``. Runs 1 to 3 are on
the RTL of ``179af30``. Runs 4 and 5 are after main was merged in
(``e9be4b6``), with the clock gates of ``ff6f734``, and run 5 is the flow of
``5d19653``. The scratch runs in the tables below repeat the tree and
global-route stages from one placed database.

Counting
--------

Hold repair names every buffer it inserts ``hold<N>``, and no other instance
in the design has such a name. A buffer that a later repair resizes keeps it.
The script walks from each hold buffer through buffers and inverters, forward
to the pins it finally drives and back to the pin that drives it, and takes
the first class that fits:

==================  ===========================================================
Class               The hold buffer
==================  ===========================================================
reset               is driven from a reset port or from ``core_rst``,
                    ``pkt_rs t`` or ``pkt_link_rst`` of the reset controller
crossing            is driven by a synchronizer's first stage or drives its D
scan                drives the SI pin of a scan flop
functional          everything else, split by whether it drives a memory pin
==================  ===========================================================

The classes follow the netlist, not the timer. A buffer at a register's D pin
whose cone holds a reset is counted as functional. A buffer that drives both
an SI and a functional pin is counted as scan, and the script lists how many
do. It fails when a hold buffer has no driver or no load, and when the
database holds no placed cells. On a copy of the main build's database with
a planted ``hold990001`` between ``core_rst`` and its first load, the reset
count went from 0 to 1. With a second planted buffer that drives nothing it
printed ``FAIL hold_buffers: 1 hold buffers could not be classed`` and exited 1.

Cause
-----

Neighbours in a chain that share a leaf net of the clock tree need no help.
Neighbours on different leaves pay for the derates on every clock stage below
their common buffer. In the main build's final layout:

=================================  =======  ============  ===================
Chain links                        Links    Hold buffers  Links with a buffer
=================================  =======  ============  ===================
both flops on one leaf net         7,361    0             0
flops on two leaf nets             10,342   6,868         5,635
=================================  =======  ============  ===================

The links on one leaf meet hold at the fast corner by 13 to 17 ps unaided. The
arc that fails is SDFHx1's SI ``hold_rising`` at the fast corner (FF), in the
flow's constraints, which leave ``scan_en`` free so that one run covers both
modes. SI's own hold time is small, 5 to 7 ps on these paths and much like D's,
and the skew between the leaves is small too: the 10th to 90th percentile of
the capture arrival minus the launch arrival is -5.2 to +5.3 ps at FF. What
breaks the paths is the 5% derate on the clock path below the split, late on
the capture side and early on the launch side. One link with five hold
buffers, shown here with its SI tied straight to the launching QN (fast
corner, estimated wires)::

    launch clock   187.6  clk_core_trunk, clkbuf_1_1_0, clkbuf_3_9_0 ... clockgate$_1706
    capture clock  228.0  clk_core_trunk, clkbuf_1_1_0, clkbuf_3_10_0 ... clockgate$_1853
    reconvergence  -13.1  (common path up to clkbuf_1_1_0)
    uncertainty      8.0
    SI hold time     5.4
    clock to QN     32.2
    slack           -8.3  (the flow asks +10, so it adds five BUFx2)

Before hold repair at the tree stage, 5,746 endpoints failed hold, the worst by
63.0 ps (``u_buffer_ctrl.slot_next[8][1]`` SI), with a total of -7,555 ps.

Fix
---

``flow/scan_order.tcl`` runs inside the tree stage (``flow/cts.tcl``), after
the memories are hung on the tree and before the constraints for the built
tree are read and repair starts. It walks each clock tree depth first from its
port, through buffers, inverters and clock gates, and lists the scan flops leaf
by leaf, each leaf in nearest-neighbour order from the end of the chain so
far. The children of every buffer are taken earliest clocked first, so a chain
leaves each subtree at its latest leaf and enters the next one at its
earliest. The ``clk_core`` list is cut into 15 chains of equal flop count,
matched to the port pairs from west to east by mean x, and the ``clk_pkt``
list stays chain 15. A synchronizer's second stage follows its first stage,
as in the stitch after placement, so no chain ends on a first stage. Each SI
and chain end is reconnected, a held port buffer is released for the move,
and a repeater left without loads is removed. The script stops when the walk
misses a scan flop (seen with the clock gates left out of the walk: 1,109 of
17,719 reached).

The stitch after global placement is unchanged, so the placed database, its
chain report and ``make check-scan`` stay as they were. The final chain
report is traced from the layout as before.

Two repair margins changed with it. Setup repair now works on paths under
80 ps (``SETUP_SLACK_MARGIN``, 10 before): with 10 ps, run 1 lost setup, as
its sizing pass after global route was taken back where main's had been kept,
and scratch runs from one placed database ended at +71 to +110 ps there. With
80 ps they ended at +133 to +153 ps. Run 5 tried a hold margin of 12 ps
(``HOLD_SLACK_MARGIN``, 10 in the frozen design): in run 4 a scan link between two clock
gates on one leaf buffer (``u_reorder.slot_next_segment[14][5]`` to
``[13][5]``) ended at +6.1 ps in sign-off, about 4 ps below what the flow had
estimated. Hold buffers that repair sets just at its margin meet this gap
everywhere, and the ordered chains leave many more links unbuffered near it.

The frozen layout
-----------------

The frozen design keeps the 10 ps hold margin of run 4. Its layout, built by
``make signoff`` from a clean clone of ``909bccf`` (the bank access of
``265e13e`` included), meets the +8 ps aim at the fast corner without the
12 ps of run 5:

=========================  ==============  ==============  ==============
Class                      Main            Frozen          Run 5
=========================  ==============  ==============  ==============
scan                       6,928           165             583
crossing                   11              3               5
reset                      0               0               0
functional, registers      1,766           2,176           2,239
functional, memories       763             593             568
all                        9,468           2,937           3,395
of them BUFx2              7,242           2,046           2,417
share of placed cells      12.5% (75,701)  4.2% (69,205)   4.9% (69,700)
hold at FF, both modes     +8.0 ps         +8.1 ps         +9.8 ps
=========================  ==============  ==============  ==============

The frozen figures come from ``make hold-buffers`` on that layout and from
sign-off's slack check in the run that renewed the record. Run 5 is kept
below as the measured cost of a larger margin. It was not taken, because the
frozen layout met the aim with a quarter of its scan buffers.

Results
-------

Hold buffers of the final layout by class:

=========================  ==============  ==============
Class                      Main            Run 5
=========================  ==============  ==============
scan                       6,928           583
crossing                   11              5
reset                      0               0
functional, registers      1,766           2,239
functional, memories       763             568
all                        9,468           3,395
of them BUFx2              7,242           2,417
share of placed cells      12.5% (75,701)  4.9% (69,700)
=========================  ==============  ==============

In run 5, 15,205 of the 17,703 links share a leaf net and carry no hold
buffer, and 566 of the other 2,498 carry one each. The functional registers
gained about 470 hold buffers. Most of them came with the merged RTL and its
new clock gates: run 4, still at the 10 ps margin, had 2,177 there against
1,785 in run 3.

Whole runs:

=====  ========  ============  ======  ======  ================  ==========  ==========
Run    RTL       Order         Setup   Hold    Hold buffers      Setup, SS   Hold, FF
                               margin  margin  (scan)
=====  ========  ============  ======  ======  ================  ==========  ==========
main   179af30   location      10      10      9,468 (6,928)     +157.0 ps   +8.0 ps
1      179af30   latest first  10      10      2,584 (190)       +88.9 ps    +9.5 ps
2      179af30   latest first  80      10      2,626 (184)       not run     not run
3      179af30   tree          80      10      2,666 (139)       +169.1 ps   +8.7 ps
4      e9be4b6   tree          80      10      2,935 (165)       +139.7 ps   +6.1 ps
5      5d19653   tree          80      12      3,395 (583)       +133.7 ps   +9.8 ps
=====  ========  ============  ======  ======  ================  ==========  ==========

"Tree" is the final order, earliest clocked child first. Slacks are sign-off's,
worst of both modes. In run 5 the worst hold at TT is +16.3 ps and at SS
+24.0 ps, the worst hold at FF is a scan link in the reorder unit
(``list_front_segment[18][5]`` to ``[12][0]``), and the worst setup path runs
from a context's ``pos`` to the scheduler's pick (+133.7 ps), against the
context offset counter on main (+157.0 ps). Setup moved by tens of ps between
runs that differed in little but the repair's choices, and we have no run of
the merged RTL without the new order to compare with. ``electrical``,
``slack`` and ``clocks`` passed in runs 3 to 5. ``check-scan-final``,
``scan-shift-final`` and ``check-clock-tree-final`` passed in runs 1, 3, 4 and
5 (15 chains of 1,132 to 1,133 flops and 738 on ``clk_pkt``, every chain
shifts, ``clk_core`` skew 86.1 ps at SS and 48.3 ps at FF in run 5 against the
bar of 111.1 ps). The router ended every run with 0 violations.

Attempts
--------

Scratch runs of the tree and global-route stages from the placed database of
main's layout:

======================================  ==================  ==================  =========
Order and setup margin                  Tree stage (scan)   Global route        Setup at
                                                             (scan)              global
                                                                                 route
======================================  ==================  ==================  =========
by location (main)                      6,723 (5,551)       9,468 (6,928)       +131
tree, latest clocked child first, 10    1,370 (101)         2,641 (186)         +71
tree, earliest clocked child first, 10  1,366 (91)          2,548 (161)         +110
tree, latest first, 40                  1,370 (99)          2,590 (189)         +129
tree, latest first, 80                  1,374 (110)         2,622 (188)         +138
tree, earliest first, 80                1,381 (96)          2,619 (159)         +133
======================================  ==================  ==================  =========

Taking the later-clocked child first, so that links between siblings launch
late and capture early, gained nothing. Sibling leaves lie within about 2.5 ps
of each other, and that order turns round the more costly links between
subtrees. Runs 1 and 2 used it (190 and 184 scan buffers), and run 3 takes the
earliest child first (139).

Hold margins, in scratch runs from the placed database of run 4:

=========================================  ================
Hold margin                                After global
                                            route (scan)
=========================================  ================
10 ps                                      3,582 (114)
11 ps                                      3,774 (295)
12 ps                                      4,035 (542)
13 ps                                      4,392 (872)
10 ps, and 4 ps more hold uncertainty on   4,771 (1,166)
the capture flops of links between leaves
=========================================  ================

The last row put the extra margin only where the gap was seen, but a clock
pin's uncertainty also pads every functional path into that flop, and it cost
the most. 13 ps reaches the links that share a leaf. Run 4 itself ended with
2,935 buffers where its scratch repeat had 3,582, so a count from one run is
good to about a fifth. The first try of the script stopped because a held
port buffer's pin cannot be moved while it is held.

What it costs and what was not run
----------------------------------

Chains now start and end wherever the tree puts them. The wire from a scan
port to its chain end is 27 to 380 um in run 5 (8 to 244 um on main), and the
mean link grew from 1.9 to 4.0 um. Shift timing passes in sign-off's shift
mode.

Only ``slack``, ``electrical`` and ``clocks`` of sign-off were run, not DRC,
LVS, the drop, equivalence or the gate-level benches. Run 1's ``clocks`` check
did not finish, because its output folder was moved while it ran, and run 2
was not signed off. The 2,807 functional hold buffers were not looked
at, and 2,417 hold buffers are still BUFx2. The slacks rest on the memories'
typical-only timing views and are estimates.
