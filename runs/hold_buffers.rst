Hold buffers at their cause
===========================

The routed layout of main (commit ``179af30``, whose layout is that of
``a8a03f4``) carried 9,468 hold buffers, 12.5% of its placed cells, and 7,242
of them were BUFx2, the smallest buffer, which the coming kit update bars.
Almost three quarters sat on scan connections. We traced them to the clock
tree, ordered the chains along it, and the count fell to 2,666, with 139 on
scan connections.

Runs: ``checks/hold_buffers.tcl`` (``make hold-buffers``) on the main
build's ``6_final.odb``, read only, for the figures before. Whole layouts in a
worktree, ``make gds`` at four threads, then ``make check-scan-final
scan-shift-final check-clock-tree-final`` and ``signoff run
signoff/sunshine_dfa.toml --only slack,electrical,clocks``. The final run used
the flow of commit ``d4d74f9``, and ``86190e5`` after it changed only comments
and a variable's name. The variants in the last table are scratch runs of the
tree and global-route stages from one placed database.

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
                    ``pkt_rst`` or ``pkt_link_rst`` of the reset controller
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

=================================  =======  ============  ==================
Chain links                        Links    Hold buffers  Links with a buffer
=================================  =======  ============  ==================
both flops on one leaf net         7,361    0             0
flops on two leaf nets             10,342   6,868         5,635
=================================  =======  ============  ==================

The links on one leaf meet hold at the fast corner by 13 to 17 ps unaided. The
arc that fails is SDFHx1's SI ``hold_rising`` at the fast corner (FF), in the
flow's constraints, which leave ``scan_en`` free so that one run covers both
modes. SI's own hold time is small, 5 to 6 ps on these paths and much like D's,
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
and a repeater left without loads is removed (five in every run).

The stitch after global placement is unchanged, so the placed database, its
chain report and ``make check-scan`` stay as they were. The final chain
report is traced from the layout as before.

After the change, 15,325 of the 17,703 links share a leaf net, and the other
2,378 carry 134 hold buffers.

Setup repair now works on paths under 80 ps (``SETUP_SLACK_MARGIN``, 10
before). With 10 ps the first whole run lost setup: global route ended at
+65 ps against +131 ps on main, and sign-off at +88.9 ps. Its sizing pass after
global route was taken back there and kept on main, and scratch runs from one
placed database ended anywhere from +71 to +110 ps. With 80 ps they ended at
+133 to +153 ps.

Results
-------

Hold buffers of the final layout by class:

=========================  ==============  ==============
Class                      Before          After
=========================  ==============  ==============
scan                       6,928           139
crossing                   11              13
reset                      0               0
functional, registers      1,766           1,785
functional, memories       763             729
all                        9,468           2,666
of them BUFx2              7,242           1,959
share of placed cells      12.5% (75,701)  3.9% (69,000)
=========================  ==============  ==============

The same count at the tree stage went from 6,723 (5,551 scan) to 1,322 (101
scan). Before repair there, 787 endpoints failed hold instead of 5,746, the
worst by 54.2 ps at an SI.

Sign-off, worst of both modes:

=======================  ==========  ============  ============
Figure                   Main        First run     Final run
=======================  ==========  ============  ============
setup, SS                +157.0 ps   +88.9 ps      +169.1 ps
hold, FF                 +8.0 ps     +9.5 ps       +8.7 ps
hold, TT                 -           +16.4 ps      +15.5 ps
hold, SS                 -           +28.6 ps      +27.2 ps
=======================  ==========  ============  ============

The worst hold of the final run is a scan link between two clock gates on one
leaf buffer (``u_release_fifo.memory[7][19]`` to ``memory[1][19]``), which the
flow's estimate put above its 10 ps. The worst setup path moved from the
context offset counter to the record queue's room count. ``check-scan-final``,
``scan-shift-final`` and ``check-clock-tree-final`` pass (15 chains of 1,132 to
1,133 flops and 738 on ``clk_pkt``, every chain shifts, clock skew 35.0 ps at
FF), and the router ended with 0 violations.

Attempts
--------

Scratch runs of the tree and global-route stages from one placed database:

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
of each other, and the order reversed the far more costly links between
subtrees. The first whole run used it (190 scan buffers), a second whole run
with the 80 ps margin still did (184, setup +153 ps at global route), and the
final run takes the earliest child first (139). The first try of the script
stopped because a held port buffer's pin cannot be moved while it is held.

What it costs and what was not run
----------------------------------

Chains now start and end wherever the tree puts them. The wire from a scan
port to its chain end is 25 to 395 um (8 to 244 um before), and mean link
length rose from 1.9 to 3.8 um. Shift timing passes in sign-off's shift mode.

Only ``slack``, ``electrical`` and ``clocks`` of sign-off were run, not DRC,
LVS, the drop, equivalence or the gate-level benches. The first run's
``clocks`` check did not finish, because its output folder was moved while it
ran. The 2,514 functional hold buffers were not looked at, and 1,959 hold
buffers are still BUFx2. The slacks rest on the memories' typical-only timing
views and are estimates.
