The 1 GHz speed grade
=====================

The grade is the slice's RTL and floorplan built again with ``clk_core`` at
1,000 ps, on the updated kit from synthesis on (``make GRADE=1ghz``, settings
in ``flow/config_1ghz.mk``, build in ``build/1ghz``). The 900 MHz frozen
layout of release 1.2 uses about 960 ps of its 1,111 ps on its worst path (a
context's ``pos`` to the scheduler's pick, +151.0 ps at SS), which would
leave about +40 ps at 1,000 ps before the updated capacitance took its share.
This record follows the grade from its first synthesis to the layout that the
release signs off. Figures are our own reports (``make layout-slack``,
``path-split``, ``check-clock-tree``, ``check-clock-tree-final``,
``hold-buffers``) unless they are marked as sign-off's.

Synthesis at 1,000 ps
---------------------

Synthesis reads the grade's functional constraints and keeps the 51 banned
cells out. Its log counts the banned cells and gives the period of 1000 ps,
with 15 ps to spare by its estimate of the layout (the lines are quoted in
tools/README.rst).

================================  =======================  =======================
Synthesis                         900 MHz (1,111 ps)       1 GHz grade
================================  =======================  =======================
cells without buffers and ties    59,448                   60,594
area (estimate)                   38,420.4 um2             38,510.7 um2
SLVT share                        4.9%                     6.5%
spare time by the estimate        2 ps                     15 ps
latest path                       ``pos`` to ``offset``    ``pos`` to the pick
================================  =======================  =======================

Synthesis trades spare time for area, so at 1,111 ps it left 2 ps and at
1,000 ps it chose faster logic for 1,146 more cells, 90 um2 and 1.6 points of
SLVT. No path needed a change of RTL, so none was made.

The grade's layout stages read its own constraints, so its reports give the
period too: the global-route log of the flow, and the placed, tree and routed
reports of ``make GRADE=1ghz path-split STAGE=3_5_place_dp``, ``4_1_cts`` and
``6_final``::

    [INFO FLW-0007] clock clk_core period 1000.000000
    Path split: clk_core at 1000.000000 ps, slow corner, parasitics estimated from placement with .../1ghz/kit/asap7/setRC.tcl
    Path split: clk_core at 1000.000000 ps, slow corner, parasitics extracted

Runs
----

Each run is a whole layout from the floorplan (about three minutes), judged
first at the tree stage and then routed. Sign-off's figures for the chosen
layout are in the last table.

Run 1 (``abc58c4``): the first layout, with the memory lead at 25 ps and moved
clock gates bound to 40 ps of their clock's mean. Routed setup +112.0 ps at SS
and hold +9.1 ps at FF, our own clock-tree check 89.8 ps against its 100 ps
window, and 1,267 hold buffers. Sign-off (``--only`` the timing checks, size
and ``frozen``) passed ``slack`` (+106.4 ps setup, +8.8 ps hold), ``clocks``,
``electrical``, ``sdc``, ``constrained`` and ``exceptions``, and failed
``frozen``::

    FAIL  frozen       2 of 4 items passed, 123 s
            fail pins: 163 changes: m_axis_tdata[0] (was M4 0.0 7.392 0.084 7.416, is M4 0.0 6.432 0.084 6.456), ...
            fail pin_order: 134 changes: ...

The pin script places each interface's pins by its own rules, and the placer
that it calls orders them by the netlist, which is the grade's own. The fix
copies every signal pin box for box from the 900 MHz frozen layout's DEF
(``flow/pins_from_def.tcl``), which the grade's build makes first.

Run 2 (``abc58c4`` with the pin copy of ``3168baf``): pins as in the 900 MHz
layout. Setup +120.3 ps, hold +9.0 ps, 1,300
hold buffers, but the clock-tree check failed, at the tree stage and routed::

    FAIL clk_core slow registers (16981): insertion delay 243.3 / 289.6 / 356.2 ps, skew 112.9 ps, limit 100.0 ps

The 235 registers later than 335 ps all sat behind four clock gates of lanes 0
and 3 (stages 3 to 5) that the tree stage had moved onto one leaf,
``clknet_leaf_172``, one after another. Each move was judged on its own
gate's registers, within 40 ps of the mean, and each later move loaded the
leaf and slowed the gates moved before it, so their registers ended 81 to
84 ps past the mean once routed. The fix: with ``CLOCK_GATE_SPAN_ALL`` set (the
grade only, so that the 900 MHz layout stays byte for byte), each move must
also keep the registers of every gate moved before it within the span, and the
span is 35 ps.

Scratch tree with release 1.2's settings: run 2's placement, tree stage only,
memory lead 40 ps and span 45 ps without the new rule (``make GRADE=1ghz cts
FLOW_ARGS="MEMORY_CLOCK_LEAD=40 CLOCK_GATE_SPAN=45 CLOCK_GATE_SPAN_ALL=0"``).
The check failed as review finding R28 expected::

    FAIL clk_core slow registers (16981): insertion delay 247.0 / 296.8 / 362.3 ps, skew 115.3 ps, limit 100.0 ps
    FAIL clk_core slow macros (14 pins): insertion delay 243.6 / 289.7 / 321.3 ps, skew with the registers 118.7 ps, limit 100.0 ps

Run 3 (``3168baf``, the chosen layout): lead 25 ps, span 35 ps for every moved gate. 106
gates were moved and 46 tried and left. The tree-stage check passed at
81.6 ps, and the routed one at 83.2 ps.

=====================================  ==========  ==========  ==========  ===============
Figure (own reports)                   Run 1       Run 2       Run 3       Scratch, 1.2's
=====================================  ==========  ==========  ==========  ===============
pins as in the 900 MHz layout          no          yes         yes         yes
memory lead, gate span                 25, 40 ps   25, 40 ps   25, 35 ps   40, 45 ps
span held for earlier moves            no          no          yes         no
tree stage: register skew, SS          87.0 ps     115.3 ps    81.6 ps     115.3 ps
tree stage: all sinks, SS              87.7 ps     115.3 ps    81.6 ps     118.7 ps
routed: register skew, SS              89.8 ps     112.9 ps    83.2 ps     (not routed)
routed: setup, SS                      +112.0 ps   +120.3 ps   +107.0 ps
routed: hold, FF                       +9.1 ps     +9.0 ps     +9.4 ps
hold buffers                           1,267       1,300       1,475
=====================================  ==========  ==========  ==========  ===============

Run 3 pays 175 hold buffers for its tighter gate moves and gives up 13 ps of
setup against run 2, which is within the spread that one flow shows between
layouts. Hold stays at about 9 ps at FF in every run.

Sign-off of the chosen layout
-----------------------------

Sign-off's whole run on run 3's build (``signoff run
signoff/sunshine_dfa_1ghz.toml -j 8``, 53 minutes) passed every check but
``record``, since ``runs/signoff.csv`` had no rows of the grade yet::

    PASS  frozen       4 of 4 items passed, 268 s
    PASS  bench        16 of 16 items passed, 646 s
    PASS  slack        36 of 36 items passed, 651 s
    PASS  ir           2 of 2 items passed, 2225 s
    PASS  mutants      2 of 2 items passed, 3154 s
    PASS  drc          3 of 3 items passed, 3200 s
    SIGNOFF FAIL sunshine_dfa_1ghz (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

=================================  ==================  ==================
Figure (sign-off)                  Release 1.2 frozen  1 GHz grade, run 3
=================================  ==================  ==================
period                             1,111 ps            1,000 ps
setup, worst mode and corner       +151.0 ps           +113.7 ps
hold, FF                           +8.0 ps             +8.6 ps
``clk_core`` skew, port skew       79.7, 16.0 ps       67.6, 19.3 ps
``clk_core`` mean arrival (SS)     269.3 ps            282.0 ps
drop, VDD and VSS                  1.55%, 1.38%        1.63%, 1.42%
power (TT, workload)               78.424 mW           83.358 mW
clock network power                5.807 mW            6.589 mW
standard-cell area                 11,829 um2          12,073 um2
placed cells                       67,249              70,624
wire length                        665,099 um          697,194 um
bench, workload                    3.804 bytes/cycle   3.814 bytes/cycle
=================================  ==================  ==================

The power rises by 4.9 mW, 6.3%, of which the memories take 3.8 mW (73.8 mW
at 1 GHz) and the clock network 0.8 mW. The worst drop stays at the match
buffer for VDD and at a ``clk_core`` tree buffer for VSS, both within the
slice's 2.0%.

Worst paths by stage
--------------------

``make GRADE=1ghz path-split STAGE=...`` on run 3, at SS. The columns split
each path's data time (from the launch clock pin, clock-to-output and a
memory's access included) into cell and wire delay, and give the 5% late
derate inside it, the launch and capture clock time below the two clocks'
common point, and the derate on that clock time. Before the tree the clocks
are ideal, so no clock time shows.

=============  =========  ========================================================  =====  =====  ======  ==============
Stage          Slack      Worst path                                                Cells  Wires  Derate  Clock, derate
=============  =========  ========================================================  =====  =====  ======  ==============
placement      -6.1 ps    context 4's ``pos`` to its ``offset[31]``                 817.6  60.2   41.8    (ideal)
tree           +80.7 ps   context 11's ``pos`` to the pick                          744.7  29.1   36.8    321 / 223, 27.0
routed         +107.0 ps  context 30's ``offset[2]`` to its ``offset[31]``          816.8  7.5    39.3    171 / 144, 15.7
=============  =========  ========================================================  =====  =====  ======  ==============

The tree stage's worst line is a scan input (+74.8 ps, ``scan_in[8]`` to the
SI pin of a context's ``current_word``), which the functional constraints time
at the 560 ps input budget. The stage paths
(``checks/stage_paths.tcl``) of the routed layout, against the plan's
concerns:

=============================  ==========  =============  ======================
Stage path                     Slack       Data path      Distance (x plus y)
=============================  ==========  =============  ======================
stage 4, lane to bank          +239.9 ps   553.4 ps       138 um
stage 4, lane to bank 0        +290.9 ps   484.6 ps       216 um
stage 5, bank read             +118.6 ps   586.4 ps       114 um
stage 6, return                +503.6 ps   272.3 ps       241 um
table write, to bank data      +355.1 ps   408.8 ps       282 um
=============================  ==========  =============  ======================

Stage 4's wire to the bank tops and stage 6's return from the west pair,
which the plan named as next after the pick, keep more than 230 ps. The
worst paths are the context file's own ``offset`` adders and the pick, each
about 800 ps of cells with under 25 ps of wire, and the bank read into the
result's SEC-DED flag (+118.6 ps). The derate inside the worst path is
39.3 ps on its data and 15.7 ps on its clocks below the common point, so the
5% OCV costs it 55 ps of the 1,000.

Own checks
----------

The grade's own checks ran on run 3's build (``make GRADE=1ghz`` with each
target). One failed at first: the scan proof of ``check-grade-equiv``
compared the final netlist with the stitched placement and found every
``scan_out`` different: its verdict was not equivalent, with a difference at
``scan_out[0]`` to ``scan_out[15]``.

The tree stage cuts each chain's ring again nearest the mean arrival
(``flow/scan_order.tcl``), so the placement's chains are not the final ones.
The proof now takes the tree stage's netlist as its reference, and passes.
This failure also shows the proof failing on a different chain order.

What was not done
-----------------

No attempt at more setup margin was made, since the first layout met timing
with over 100 ps at SS. No RTL change was needed or made. The runs above were
judged by our own reports; sign-off ran on run 1 (timing checks only) and on
run 3 (the whole run and the release run).
