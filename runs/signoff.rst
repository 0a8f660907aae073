Routing and the whole sign-off
==============================

Runs: ``make gds`` and ``signoff run signoff/sunshine_dfa.toml`` (every check,
modes ``func`` and ``shift``, corners SS, TT and FF). The first whole run
started at commit ``cc0b45c``; the second ran on the layout of commit
``0665734``, with the sign-off configuration of ``586e5a6`` and the bench of
``a8dc8a7``. The third ran from a clean clone of ``f59a377`` (the new grid at
the west edge and the R14 fix). The fourth is ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of ``11c70d8``, which also carries the
clock gates of ``81d7f34``: synthesis, layout, hand-off views, the whole
sign-off run and the own checks, end to end. The fifth is the same command on
``a8a03f4``, whose layout keeps M1 to M3 out of the banks' pin-edge strip.

Layouts on the way
------------------

=========================================  ==========  ==========  =========================================
Layout                                     Setup (ps)  Hold (ps)   Outcome
=========================================  ==========  ==========  =========================================
tree builder alone, no trunk (scratch)     +46         +5.1        5,183 hold buffers
trunk of five BUFx12f from the south port  +105        +5.1        ``electrical``: ``scan_out[2]`` to
(scratch)                                                          ``[4]`` without a port buffer
port buffers (first whole run)             +70.2       +6.3        memory clock skew 116 ps against the
                                                                   own bar of 111 ps
memory clock pins on the branch nearest    +106.2      +0.7        ``electrical``: a hold buffer's slew
the registers' mean arrival                                        348 ps against 320
repair again after global route, a fifth   +110.8      +6.0        second whole run
of each slew and load limit in hand
=========================================  ==========  ==========  =========================================

Setup and hold are sign-off's, at the worst mode and corner, except the two
scratch rows, which are the flow's own figures after the clock tree. Every
detailed route ended with 0 violations, and global route cleared its overflow
in two extra passes each time.

First whole run
---------------

::

    FAIL  gatesim      0 of 22 items passed
            synth/test=workload: fails from seed2, seed3: BENCH FAIL 2 errors, first:
            unexpected record match(kind 1 flow 54 group 1 segment 78 ...) after: [2.914 ns]
    FAIL  crossings    5 of 7 items passed
            synchroniser/u_egress.read_count_gray: ... logic between stage 1 and q takes
            u_reset.core_rst (a clear or an enable goes under gated_by)
    FAIL  ir           1 of 2 items passed
            drop/VDD: 5.1493 % (at most 3), 36 mV at u_byte_buffer.u_ram (5.26, 91.104)
    ERROR drc, lvs     files.gds: there is no file .../6_final.gds

The gate-level runs from random starts took a record that the netlist showed
before the first reset had acted, so the bench now takes no output before then.
The synchronizers of the FIFO pointers and the read count are cleared by the
domain resets, which the crossing entries now name under ``gated_by``. The
GDS was missing because a new layout script restarted the layout during the
run; the Makefile now leaves the view scripts out of the layout's inputs. The
drop analysis had fed the grid over every M9 strap end; the configuration now
feeds each 16 um bump at points 2 um apart along its strap, at a 50 um pitch.

Second whole run
----------------

::

    FAIL  ir           1 of 2 items passed
            drop/VDD: 3.1443 % (at most 3), 22 mV at u_match_buffer.u_ram (5.26, 129.648)
    ERROR record       runs/signoff.csv has no row for sunshine_dfa

Every other check passed or had nothing to judge (frozen, antenna, rebuilt,
levels, faults).

=========================  ===============  ===============
Figure                     First whole run  Second
=========================  ===============  ===============
setup slack, worst         +70.2 ps         +110.8 ps
hold slack, worst          +6.3 ps          +6.0 ps
clock skew                 53 ps            62 ps
port skew                  26 ps            35 ps
VDD drop                   5.15%            3.14%
power                      78.9 mW          79.3 mW
DRC violations             not run          0
router violations          0                0
placed cells               74,943           77,610
cell area                  12,392 um2       12,648 um2
=========================  ===============  ===============

The remaining drop sits at the two stream buffers on the west edge. They lie
23 um from the nearest VDD strap on M9 (x = 28.08 um), while a VSS strap runs
right over them. Sign-off adds the limits' 1.0 mW to each buffer's own Liberty
power, about 4.7 mW at these clocks, while the requirements ask the analysis
to use 1.0 mW for such a macro. The grid fix (VDD metal above M6 at the west
edge) is the next work. Hold slack is only 6 ps, and about 9,000 hold buffers
stand mostly on the direct scan connections.

Drop at the west edge
---------------------

The stream buffers draw about 5.7 mW each (4.7 mW of Liberty power at these
clocks plus the limits' 1.0 mW) from a column 8.4 um wide at the west edge. A
VSS strap on M9 ran right over them, but the first VDD strap stood 23 um east,
so VDD fed them sideways through M8 and M7. We rebuilt the grid on the routed
layout of ``0665734`` with each candidate and solved VDD with the sign-off
powers and bump points (a scratch analysis in ``build/``, not kept). Our
rebuild loses a few vias under signal wires, so it reads about 20% above
sign-off's figure for the same grid.

===============================================  ===========  ==============
Grid                                             Worst VDD    Where
===============================================  ===========  ==============
as routed (sign-off read 22.0 mV, 3.14%)         26.5 mV      match buffer
VDD strap on M9 over the buffers, 1.6 um          17.4 mV      match buffer
the same strap 4 um wide                          16.2 mV      match buffer
the same strap 8 um wide                          15.8 mV      match buffer
4 um strap, M7 at twice the density everywhere   12.2 mV      match buffer
4 um strap, M7 at twice the density over the     14.3 mV      match buffer
western 22 um
===============================================  ===========  ==============

The last row went into ``flow/pdn.tcl``, because doubling M7 over the whole
block would take a tenth of the top signal layer for 2 mV more. The new strap
at x 8.28 um takes VDD bumps at the same heights as the other VDD straps, and
``signoff/sunshine_dfa.toml`` feeds it there.

Third whole run
---------------

::

    FAIL  ir           2 of 3 items passed
            pending/drop/VDD: nothing fails under the pending row sunshine_dfa:ir:drop/VDD: remove the row
    FAIL  record       7 of 9 items passed
            setup_slack_ns: 0.16998, recorded as 0.11077 (within 0.0222)

Both rails now pass: VDD 1.52% (10.6 mV, still at the match buffer) and VSS
1.44% (10.1 mV, at a class map in the hub). The pending row was removed. The
record failed because the figures moved, so the fourth run renewed
``runs/signoff.csv`` with ``--record``. Every other check passed, DRC with 0
markers over 258 rules.

=========================  ===============  ===============  ===============  ===============  ===============
Figure                     First whole run  Second           Third            Fourth           Fifth
=========================  ===============  ===============  ===============  ===============  ===============
setup slack, worst         +70.2 ps         +110.8 ps        +170.0 ps        +163.0 ps        +157.0 ps
hold slack, worst          +6.3 ps          +6.0 ps          +4.8 ps          +8.1 ps          +8.0 ps
clock skew                 53 ps            62 ps            48 ps            50 ps            50 ps
port skew                  26 ps            35 ps            24 ps            25 ps            25 ps
VDD drop                   5.15%            3.14%            1.52%            1.52%            1.52%
VSS drop                   -                1.49%            1.44%            1.44%            1.44%
power                      78.9 mW          79.3 mW          78.8 mW          78.6 mW          78.6 mW
DRC violations             not run          0                0                0                0
router violations          0                0                0                0                0
placed cells               74,943           77,610           77,106           75,675           75,701
cell area                  12,392 um2       12,648 um2       12,575 um2       12,472 um2       12,474 um2
=========================  ===============  ===============  ===============  ===============  ===============

The worst setup path runs from a context's current word to the scheduler's
pick. The worst hold is at the fast corner, from the port ``scan_in[11]`` to
the first flop of its chain, whose input delay comes from the shift
constraints in both modes.

Fourth whole run: signed off
----------------------------

::

    PASS  drc          3 of 3 items passed, 4828 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS sunshine_dfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  check-gating (listed in signoff/pending; log build/own_check-gating.log)
    own checks: 9 passed, 1 open, 0 failed

Every check passed. ``record`` is not applicable in a run with ``--record``,
which wrote the figures into ``runs/signoff.csv``. The worst setup path now
runs from bank 1's read data to its uncorrectable flag (+163 ps, SS), and the
worst hold is at the fast corner on a scan connection between two contexts'
state registers (+8.1 ps). Gate-level simulation passed all twelve runs on the
synthesized and final netlists (24 items), coverage is 821 of 821 lines and
294 of 294 branches, and 27 of 30 and 19 of 20 mutants were caught. The whole
run took 81 minutes, most of it in DRC and the mutants.

Of the own checks only the clock-gating check is open (``signoff/pending``).
The routed scan report now comes from the routed layout, so
``check-scan-final`` passes.

The slacks rest on the memories' typical-only timing views and are estimates,
and the drop rests on Liberty power plus the limits' figure for each memory.

Fifth whole run: the banks' pin-edge strip
------------------------------------------

The own check ``check-bank-strip``, written after the fourth run, compares the
routed metal inside the eight banks with the kit's abstract. On the fourth
layout it found 772 shapes in the 0.1 um strip that the derived abstract
clears, among them M2 and M3 wires and vias of nets that do not connect to the
bank. ``flow/bank_access.tcl`` now puts routing obstructions on M1 to M3 over
the strip of every bank before global routing, so that only M4, the pins'
layer, enters it. A scratch flow routed with 0 violations first, then the
fifth run (``make signoff SIGNOFF_ARGS=--record`` on ``a8a03f4``) ended::

    SIGNOFF PASS sunshine_dfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  check-gating (listed in signoff/pending; log build/own_check-gating.log)
    OPEN  check-bank-strip (listed in signoff/pending; log build/own_check-bank-strip.log)
    own checks: 10 passed, 2 open, 0 failed

=====================================  =============  =============
``check-bank-strip`` findings          Fourth layout  Fifth layout
=====================================  =============  =============
M2 and M3 wires, V2 and V3 cuts        197            0
M4 shapes                              575            547
of these, M4 along the edge past a     371            368
pin of the same net
all findings                           772            547
=====================================  =============  =============

On the fifth layout the other M4 findings are 136 M4 pads of VIA45 and 43
wires. What is left is all on M4 within 59 nm of the edge, and
stays open (review finding R12). The worst setup path moved to a context's
offset counter (+157 ps), and the worst hold to a scan connection between two
word registers of one context (+8.0 ps).

Sixth whole run: the frozen commit and the ECO
----------------------------------------------

The sixth run is on ``909bccf``, the frozen commit. Since the fifth it has the
clock gates for the small register groups (``ff6f734``), the scan chains
ordered along the built clock tree with the setup repair margin at 80 ps
(``d4d74f9``), the banks' M4 access windows (``265e13e``), and the ECO stage,
its sign-off configuration and the views of both databases.

``make signoff SIGNOFF_ARGS="--record --release"`` from a clean clone built
the frozen layout, the kit copy, the ECO layout and the views of both, and ran
the own checks. Its two sign-off commands stopped at once, because the
command takes ``--record`` and ``--release`` only in separate runs::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

In the same clone we then ran, by hand, ``signoff run signoff/sunshine_dfa.toml
--record --only design,bench,size,placement,routing,power,slack,sdc,constrained,exceptions``,
which renewed the frozen figures in ``runs/signoff.csv``, and then the release
run of the whole configuration, ``signoff run signoff/sunshine_dfa.toml -j 8
--release``, which took 59 minutes::

    PASS  drc          3 of 3 items passed, 3292 s
    PASS  mutants      2 of 2 items passed, 3344 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sunshine_dfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of the same clone gave::

    OPEN  check-bank-strip (listed in signoff/pending; log build/own_check-bank-strip.log)
    PASS  check-eco-cells
    PASS  check-eco-equiv

with every other own check passing (``check-placed``, ``check-floorplan``,
``check-size``, ``check-gating``, ``check-xprop``, ``check-scan-exit``,
``check-release-order``, ``check-pick-order``, ``check-scan-final``,
``check-clock-tree-final``, ``check-vt-utilization``, ``scan-shift-final``,
``views-check``).

=================================  ================  ================
Figure                             Fifth run         Sixth run
=================================  ================  ================
setup, worst mode and corner       +157.0 ps         +169.8 ps
hold, FF, both modes               +8.0 ps           +8.1 ps
port skew, ``clk_core`` (SS)       25 ps             22.3 ps
drop, VDD and VSS                  1.52%, 1.44%      1.51%, 1.45%
power (TT, workload)               78.6 mW           78.5 mW
standard-cell area                 12,474 um2        11,962 um2
synthesized cells                  59,626            59,507
hold buffers (scan)                9,468 (6,928)     2,937 (165)
mutants caught                     27/30, 19/20      27/30, 19/20
coverage, lines and branches       821, 294 (100%)   834, 300 (100%)
``check-bank-strip`` findings      547               374
=================================  ================  ================

The worst setup path runs from a context's ``pos`` register to the
scheduler's pick (+169.8 ps, SS), and the worst hold is a scan link in the
reorder stage between two slots' ``slot_next_segment`` registers (+8.1 ps,
FF). DRC ran 258 rules with no marker, LVS traced every port and net of the
GDS (asap7 has no LVS deck), and gate-level simulation passed all twelve runs
on the synthesized and final netlists from three random starts and all ones.
The bench run by this release is that of the frozen commit. The fair-share
case at the pointer wrap came after it, and a draw of sign-off's mutants with
it caught 28 of 30 (runs/bench.rst).

The ECO configuration took the same two steps in the same clone: a record run
of the same checks with ``frozen`` added, then ``signoff run
signoff/sunshine_dfa_eco.toml -j 8 --release``, which took 52 minutes::

    PASS  frozen       6 of 6 items passed, 289 s
    PASS  drc          3 of 3 items passed, 3082 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sunshine_dfa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

=================================  ================  ================
Figure                             Frozen            ECO
=================================  ================  ================
setup, worst mode and corner       +169.8 ps         +160.6 ps
hold, FF, both modes               +8.1 ps           +8.5 ps
clock skew, port skew              62.5, 22.3 ps     66.7, 25.3 ps
drop, VDD and VSS                  1.51%, 1.45%      1.51%, 1.45%
power (TT, workload)               78.5 mW           78.7 mW
wire capacitance (SS)              110.0 pF          123.4 pF
standard-cell area                 11,962 um2        12,084 um2
placed cells                       69,205            69,626
DRC markers, router violations     0, 0              0, 0
=================================  ================  ================

Sign-off's ``frozen`` check counted 421 cells added, none removed, 5,694
resized, 1,887 moved and 10,882 nets rerouted, and found ports, pins, pin
order, outline and the placement of every other cell unchanged. The worst
setup path of the ECO layout again runs from a context's ``pos`` to the
scheduler's pick (+160.6 ps), and its worst hold is a scan link between two
contexts' ``offset`` registers (+8.5 ps, FF). Both release runs drew the same
mutants from the same bench and caught 27 of 30 and 19 of 20.

Seventh whole run: release 1.1
------------------------------

The seventh run is ``make release`` on a clean clone of ``48ca165``, the frozen
commit of release 1.1. Since the sixth it has every bank upright in one row
west of the notch, an M5 pair in each bank channel, the kit's own bank
abstract in the router and in both configurations (runs/floorplan_upright.rst,
runs/scratch_pair.rst), and the ECO run again on the new frozen database. The
target built the frozen layout, the kit copy, the ECO layout and the views of
both, then ran for each configuration a record run of ``design, bench, size,
placement, routing, power, slack, sdc, constrained, exceptions`` (with
``frozen`` for the ECO) and the ``--release`` run, each into its own folder,
and then the own checks of both databases. ``make signoff``, the plain whole run, was
not run on its own: the release target makes the same build and runs every
check of both configurations in its ``--release`` runs.

The frozen release run took 48 minutes::

    PASS  macros       19 of 19 items passed, 1484 s
    PASS  ir           2 of 2 items passed, 2036 s
    PASS  routing      5 of 5 items passed, 2124 s
    PASS  drc          3 of 3 items passed, 2852 s
    PASS  mutants      2 of 2 items passed, 2901 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sunshine_dfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its macros check found 0 differences from the kit's LEF for every macro, and
its routing check 0 violations, with the banks' obstruction reaching their
pins. The worst setup path runs from context 0's ``pos`` register to the
scheduler's pick (+152.8 ps, SS), and the worst hold is a scan link in the
buffer controller, ``settle_valid`` to a ``queue_tail`` register (+7.4 ps,
FF). The drop is worst for VDD at the match buffer on the west edge (1.55%)
and for VSS at lane 1's class map (1.30%). DRC ran 258 rules with no marker
on 191 of 952 windows, LVS traced all 70,166 nets, and gate-level simulation
passed all twelve runs on the synthesized and final netlists. The mutants
check caught 28 of 30 and 19 of 20.

The ECO configuration's release run took 49 minutes::

    PASS  frozen       6 of 6 items passed, 333 s
    PASS  ir           2 of 2 items passed, 1819 s
    PASS  mutants      2 of 2 items passed, 2902 s
    PASS  drc          3 of 3 items passed, 2956 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sunshine_dfa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its ``frozen`` check found no change to ports, pins, pin order, outline or the
placement of any cell that the table keeps. The worst setup path of the ECO
layout is stage 5 of bank 7, ``rd_out[19]`` to its result register (+151.7 ps,
SS), and its worst hold is a table-write data bit into bank 7's ``wd_in[36]``
(+5.5 ps, FF). The own checks of the same build gave::

    PASS  check-bank-strip
    PASS  views-check
    PASS  check-eco-cells
    PASS  check-eco-equiv
    PASS  check-bank-strip-eco
    PASS  hold-buffers-eco
    own checks: 24 passed, 0 open, 0 failed

=================================  ==================  ==================  ==================
Figure                             Sixth run, frozen   Seventh, frozen     Seventh, ECO
=================================  ==================  ==================  ==================
setup, worst mode and corner       +169.8 ps           +152.8 ps           +151.7 ps
hold, FF, both modes               +8.1 ps             +7.4 ps             +5.5 ps
clock skew, port skew              62.5, 22.3 ps       65.3, 42.6 ps       71.2, 49.2 ps
drop, VDD and VSS                  1.51%, 1.45%        1.55%, 1.30%        1.55%, 1.30%
power (TT, workload)               78.5 mW             78.4 mW             78.6 mW
wire length                        725,411 um          667,462 um          669,047 um
wire capacitance (SS)              110.0 pF            100.5 pF            112.7 pF
standard-cell area                 11,962 um2          11,962 um2          12,038 um2
placed cells                       69,205              69,189              69,585
hold buffers (scan)                2,937 (165)         3,486 (142)         3,586 (150)
DRC markers, router violations     0, 0                0, 0                0, 0
mutants caught                     27/30, 19/20        28/30, 19/20        28/30, 19/20
``check-bank-strip`` findings      374                 0                   0
=================================  ==================  ==================  ==================

The port skew of ``clk_core`` is that of its 30 port registers, the scan
outputs' last flops, against the registers' mean (limit 55.6 ps). The worst
is context 0's ``current_word[8]``, whose clock arrives 42.6 ps after the mean
on the frozen layout. We did not look further into why it rose from 22.3 ps.
The two reset proofs that came after
``48ca165`` (``check-reset-sync``, ``check-read-valid``) were run on their own
in another build of the same layout and passed (runs/bench.rst).

Eighth whole run: release 1.2
-----------------------------

The eighth run is ``make release`` on a clean clone of ``90a0afd``, the frozen
commit of release 1.2. Since the seventh, the tree stage hangs the memories
other than the banks about 40 ps ahead of the registers, moves clock gates
beside the sources of their short hold paths and cuts the scan chains nearest
the mean arrival (runs/hold_recovery.rst). The RTL, constraints, floorplan
and ECO scripts are those of 1.1. The release target now builds the frozen
layout, the kit copy, the ECO layout and the views of both, runs a record run
of ``design, bench, size, placement, routing, power, slack, sdc, constrained,
exceptions`` for each configuration (with ``frozen`` for the ECO), and then
``make signoff SIGNOFF_ARGS=--release``: the whole run of both configurations
with the release bars, followed by the own checks of both databases. The
whole target took 2 hours 27 minutes.

The frozen configuration's run took 46 minutes::

    PASS  routing      5 of 5 items passed, 2129 s
    PASS  drc          3 of 3 items passed, 2693 s
    PASS  mutants      2 of 2 items passed, 2724 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sunshine_dfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst setup path again runs from a context's ``pos`` register to the
scheduler's pick (context 2, +151.0 ps, SS), and the worst hold is the same
scan link as in 1.1, ``settle_valid`` to a ``queue_tail`` register in the
buffer controller (+8.0 ps, FF). The drop is worst for VDD at the match buffer
(1.55%) and for VSS at a level-4 ``clk_core`` tree buffer beside the class maps (1.38%). The
``clocks`` check puts the worst ``clk_core`` port register,
``u_buffer_ctrl.slot_mark[20][1]`` at ``scan_in[0]``, 16.0 ps before the
registers' mean. DRC ran 258 rules, LVS found no open among 68,230 nets, and
gate-level simulation passed every run.

The ECO configuration's run took 46 minutes::

    PASS  ir           2 of 2 items passed, 2276 s
    PASS  drc          3 of 3 items passed, 2680 s
    PASS  mutants      2 of 2 items passed, 2729 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sunshine_dfa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its ``frozen`` check found 0 changes to ports, pins, pin order, outline and
kept placement. The worst setup path is context 3's ``pos`` to the scheduler's
pick (+154.5 ps, SS) and the worst hold a scan link from the segment table
into the buffer controller (+9.5 ps, FF). The own checks of the same build
gave::

    PASS  check-reset-sync
    PASS  check-read-valid
    PASS  check-clock-tree-final
    PASS  hold-buffers
    PASS  views-check
    PASS  check-eco-cells
    PASS  check-eco-equiv
    PASS  hold-buffers-eco
    own checks: 26 passed, 0 open, 0 failed

=================================  ==================  ==================  ==================  ==================
Figure                             Seventh, frozen     Seventh, ECO        Eighth, frozen      Eighth, ECO
=================================  ==================  ==================  ==================  ==================
setup, worst mode and corner       +152.8 ps           +151.7 ps           +151.0 ps           +154.5 ps
hold, FF, both modes               +7.4 ps             +5.5 ps             +8.0 ps             +9.5 ps
clock skew, port skew              65.3, 42.6 ps       71.2, 49.2 ps       79.7, 16.0 ps       77.8, 18.5 ps
``clk_core`` mean arrival (SS)     266.8 ps            273.7 ps            269.3 ps            276.4 ps
drop, VDD and VSS                  1.55%, 1.30%        1.55%, 1.30%        1.55%, 1.38%        1.55%, 1.40%
power (TT, workload)               78.419 mW           78.610 mW           78.424 mW           78.605 mW
clock network power                5.777 mW            5.912 mW            5.807 mW            5.943 mW
wire length                        667,462 um          669,047 um          665,099 um          666,152 um
wire capacitance (SS)              100.5 pF            112.7 pF            99.6 pF             111.7 pF
standard-cell area                 11,962 um2          12,038 um2          11,829 um2          11,870 um2
placed cells                       69,189              69,585              67,249              67,623
hold buffers (scan)                3,486 (142)         3,586 (150)         1,695 (138)         1,774 (154)
DRC markers, router violations     0, 0                0, 0                0, 0                0, 0
mutants caught                     28/30, 19/20        28/30, 19/20        28/30, 19/20        28/30, 19/20
=================================  ==================  ==================  ==================  ==================

The clock skew and the mean arrival are sign-off's ``clocks`` figures
(``clock_skew_ns``, ``clock_latency_ns``). Both rose, the aims of release 1.2
for them and for the frozen layout's power are missed, and each stands in
``signoff/pending`` with its figure and cause. The record runs of the same
build renewed ``runs/signoff.csv``.

The same target on a clean clone of ``c4f9cb8``, the commit that brought
these records (only records, documents, tools/README.rst and the project's own
rows of ``signoff/pending`` differ from ``90a0afd``), built byte-identical
frozen and ECO DEF files, left ``runs/signoff.csv`` unchanged in its record
runs, gave SIGNOFF PASS in both configurations (29 and 30 checks) and
all 26 own checks passing. It took 2 hours 40 minutes.

Ninth whole run: release 1.3
----------------------------

The ninth run is ``make release`` on a clean clone of ``3b401f7``, the frozen
commit of release 1.3, which adds the 1 GHz grade (runs/speed_grade.rst). The
release target now builds the 900 MHz frozen layout, the kit copy, the ECO
layout and the grade, with the views of all three, runs a record run of each
configuration (``frozen`` included for the ECO and the grade), and then ``make
signoff SIGNOFF_ARGS=--release``: the whole run of all three configurations
with the release bars, followed by the own checks of the 900 MHz databases
and then those of the grade. The whole target took 3 hours 57 minutes, the three record runs about 15 minutes each.

The frozen and ECO DEF files are byte for byte those of release 1.2 (MD5
``c54db41a87e1376d41785861e39aff8c`` and
``559c56f1da7005784fc964e48f39e9c1``, as a clean clone of ``838d285`` gave),
and the grade's equals that of its trial build (MD5
``4a41f23d2748ef0457ea0d553f0a4a42``). The record runs left the 900 MHz rows
of ``runs/signoff.csv`` unchanged and added the grade's.

The frozen configuration's release run took 48 minutes and the ECO's 46::

    PASS  drc          3 of 3 items passed, 2765 s
    PASS  mutants      2 of 2 items passed, 2803 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sunshine_dfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ...
    SIGNOFF PASS sunshine_dfa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their figures are those of the eighth run to the last digit: setup +151.0 and
+154.5 ps at SS, hold +8.0 and +9.5 ps at FF, ``clk_core`` skew 79.7 and
77.8 ps, drop 1.55% for VDD in both, power 78.424 and 78.605 mW, and the ECO's
``frozen`` check again found 0 changes to ports, pins, pin order, outline and
kept placement.

The grade's release run took 49 minutes::

    PASS  drc          3 of 3 items passed, 2898 s
    PASS  mutants      2 of 2 items passed, 2918 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sunshine_dfa_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of the whole run on the trial build
(runs/speed_grade.rst): setup +113.7 ps at SS, hold +8.6 ps at FF,
``clk_core`` skew 67.6 ps, port skew 19.3 ps and mean arrival 282.0 ps at SS,
drop 1.63% for VDD (at the match buffer) and 1.42% for VSS, power
83.358 mW, 12,073 um2 of standard cells, the bench at 3.814 bytes a cycle and
3.919 at 2.51% accepting at 1,000/800, mutants 28 of 30 and 19 of 20, DRC and
LVS clean. Its ``frozen`` check found 0 changes to ports, pins, pin order and
outline against the 900 MHz frozen layout.

The own checks of the same build gave::

    own checks: 26 passed, 0 open, 0 failed
    PASS  check-grade-cells
    PASS  check-grade-cells-seeded
    PASS  check-grade-equiv
    PASS  views-check
    own checks: 14 passed, 0 open, 0 failed

The first line covers the frozen and ECO databases, the second the grade's:
its clock-tree check at 83.2 ps against 100 ps, 1,475 hold buffers (95 on scan
connections), 5.2% SLVT, 54.4% of the L, chains of 1,082 to 1,174 flops and a
shift simulation through all 16 chains. Every status file of the target held
0, and ``make release`` ended with exit code 0.

Tenth whole run: release 1.4
----------------------------

Release 1.4 mends stage 1's bank rank and times ``scan_en`` in shift mode,
and all three databases are new layouts (run record "Stage 1's bank rank, and
scan_en in shift mode"). ``make release`` on a clean clone of the frozen
commit ``9392658`` built them and ran the three record runs, all with exit
code 0, which renewed ``runs/signoff.csv``. Its whole run then failed
``crossings`` on the frozen layout with four reset crossings in shift mode
that no entry listed, and was stopped; the sign-off configurations gained a
reset entry for shift mode (``fdc9d2e``).

The whole run that counts is ``make signoff SIGNOFF_ARGS=--release`` on a
clean clone of ``b8ec320`` (``9392658`` with that entry and the recorded
figures), on a machine of 15 cores. It built the three databases again, to
the same DEF files (MD5 ``f3c5b8bf186b3531c0448f09fdbeb735``,
``e9bafae813aa1d9574eb47c7fe840a7d`` and
``d1285792278a4b038ee58c9f334d31aa``), and ran the sign-off command on each
configuration and then the own checks, in about 2 hours 30 minutes from the
clone. The three sign-off runs took 28 to 29 minutes each::

    SIGNOFF PASS sunshine_dfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sunshine_dfa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sunshine_dfa_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

=============================  ==============  ==============  ==============
Figure                         Frozen          ECO             1 GHz grade
=============================  ==============  ==============  ==============
setup, worst (SS)              +146.2 ps       +152.0 ps       +138.4 ps
hold, worst (FF)               +8.8 ps         +9.1 ps         +8.7 ps
``clk_core`` skew              70.4 ps         77.3 ps         73.9 ps
port skew, shift (functional)  40.6 (19.0) ps  43.8 (19.4) ps  46.0 (21.2) ps
``clk_core`` mean arrival, SS  299.2 ps        306.6 ps        292.2 ps
drop, VDD and VSS              1.55%, 1.32%    1.55%, 1.33%    1.63%, 1.43%
power (TT, workload)           78.338 mW       78.484 mW       83.178 mW
standard-cell area             11,838 um2      11,872 um2      12,216 um2
placed cells                   67,527          67,834          72,418
synthesized cells (``size``)   59,816          59,816          60,755
bench, bytes a cycle           3.818           3.818           3.830
bench at 2.51% accepting       3.930           3.930           3.928
mutants caught                 28/30, 19/20    28/30, 19/20    28/30, 19/20
coverage, lines and branches   836, 300 (all)  836, 300 (all)  836, 300 (all)
DRC markers, LVS               0, pass         0, pass         0, pass
=============================  ==============  ==============  ==============

The port skew in shift mode now counts ``scan_en``'s registers against the
scan ports' limit of 500 ps; the functional figure is that of the stream
ports. The ECO's ``frozen`` check found 0 changes to ports, pins, pin order,
outline and kept placement, and the grade's 0 changes to ports, pins, pin
order and outline against the new 900 MHz frozen layout. The three
survivors of the mutant draw are those of release 1.3.

The own checks of the same build gave::

    FAIL  check-clock-tree-final (log build/own_check-clock-tree-final.log)
    FAIL  check-clock-tree-final-eco (log build/own_check-clock-tree-final-eco.log)
    own checks: 25 passed, 0 open, 2 failed
    FAIL  check-clock-tree-final (log build/1ghz/own_check-clock-tree-final.log)
    own checks: 13 passed, 0 open, 1 failed

so the target ended with exit code 2, with every sign-off status 0 and both
own-check statuses 1. The clock-tree check found every register within its
window but one memory clock pin outside it, on ``clk_core`` at SS::

    FAIL clk_core slow macros (14 pins): insertion delay 237.9 / 292.8 / 338.5 ps, skew with the registers 112.3 ps, limit 111.1 ps
    FAIL clk_core slow macros (14 pins): insertion delay 244.9 / 302.3 / 351.8 ps, skew with the registers 114.0 ps, limit 111.1 ps
    FAIL clk_core slow macros (14 pins): insertion delay 233.9 / 304.2 / 329.8 ps, skew with the registers 111.8 ps, limit 100.0 ps

(frozen, ECO, grade). The earliest pin is the byte buffer's read clock on the
900 MHz databases and lane 2's class map in the grade. The tree stage hung
them 52 and 58 ps before the registers' mean for leads of 40 and 25 ps, since
no branch nearer the target was free, and the routed layouts read them 70 and
68 ps before it. The misses are listed in ``signoff/pending``
(``check-clock-tree-final``, ``check-clock-tree-final-eco``); the runner
then reports them as open, as a run of those targets alone on the same build
showed::

    OPEN  check-clock-tree-final (listed in signoff/pending; log build/own_check-clock-tree-final.log)
    OPEN  check-clock-tree-final-eco (listed in signoff/pending; log build/own_check-clock-tree-final-eco.log)
    own checks: 0 passed, 2 open, 0 failed
    OPEN  check-clock-tree-final (listed in signoff/pending; log build/1ghz/own_check-clock-tree-final.log)
    own checks: 0 passed, 1 open, 0 failed

The other own checks passed: 1,279, 1,332 and 3,040 hold buffers (191, 202
and 262 on scan connections), SLVT at 4.3%, 3.1% and 10.9% of the cells,
54.1%, 54.1% and 54.6% of the L, chains of 1,093 to 1,168 flops (1,092 to
1,171 in the grade) with a shift simulation through all 16, 94.0% of the
flops gated, no banned cell in the ECO and grade netlists, both equivalence
proofs, the bank strip empty, and ``bench-48``. The grade's 3,040 hold
buffers are over release 1.3's aim of 1,850, and the frozen layout's power
is now below release 1.1's; ``signoff/pending`` carries both changes.

Lock and size with the planned size in the limits
-------------------------------------------------

The locked limits of both grades now give ``cells = 48000``, the statement of
work's planned size, where they gave a ceiling of 96,000. Sign-off's size
check reads that figure as the planned size and allows 1.5 times it, so with
the old figure it allowed 144,000 cells. Until the project's copies matched
the lock, its lock check failed::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 2 of 7 locked files are missing or changed: signoff/sunshine_dfa.limits.toml, signoff/sunshine_dfa_1ghz.limits.toml

With both files copied in and ``checks/size.py`` changed to read the figure
as the planned size (``dbb37f2``), ``signoff run --only lock,size`` on a
synthesis of that commit gave, for the frozen, the ECO and the 1 GHz
configuration::

    PASS  size         2 of 2 items passed, 19 s
            pass cells: 59707 cells (at most 72000), buffers and ties aside; 48000 planned
    SIGNOFF PARTIAL sunshine_dfa (not signed off): 2 passed; not run: ...
    SIGNOFF PARTIAL sunshine_dfa_eco (not signed off): 2 passed; not run: ...
            pass cells: 60588 cells (at most 72000), buffers and ties aside; 48000 planned
    SIGNOFF PARTIAL sunshine_dfa_1ghz (not signed off): 2 passed; not run: ...

The lock check passed in each, and the synthesized counts are those of the
tenth run (59,816 and 60,755 cells), so no figure of sign-off changes. Our
own size check now fails in both grades and is listed in ``signoff/pending``
as ``check-size``::

    FAIL size: 59631 cells, 1.24 times the planned 48000
    FAIL size: 60534 cells, 1.26 times the planned 48000

A limits copy that plans 60,000 cells passes the 900 MHz netlist (``PASS
size: 59631 cells, 0.99 times the planned 60000``). No layout was run, and the
other own checks were not run again, since none reads the limits. Of the 41
own checks of the tenth run's build, 36 now pass and five are open.
