The project's own checks
========================

Each check prints a PASS or FAIL line per item with its figure and exits
non-zero on a FAIL, or when an input or report section is missing. Each was
run once on a bad input and seen to fail. The bad inputs were scratch files in
the build folder and are not kept.

=========================  ==================================  ==================================  =========================================
Check                      Holds                               Result, commit ``0e24ed7``          Bad input and what it printed
=========================  ==================================  ==================================  =========================================
``check_placed.tcl``       no unconstrained endpoint, no SDC   PASS                                SDC without the reset delays and with a
                           query matching nothing, legal                                           query for a missing port, bank 0 moved
                           macros, every supply pin                                                onto bank 1, one cell's VDD cut: five
                           connected, SLVT share                                                   FAIL lines, exit 1
``check_floorplan.tcl``    outline, utilization over the L,    PASS, 53.6% (``48ca165``)           the placed database of release 1.0:
                           notch empty, pin sides, every                                           ``FAIL macro_orientation`` (four banks
                           macro N, FN, S or FS, the bank                                          R270 and MXR90), ``FAIL bank_row``
                           row (FN and N pairs, tops one                                           (176 faults); the channel check before
                           track below the core's top,                                             its fix failed the new floorplan on
                           channels, an M5 strap of each                                           straps that end short of the bank
                           supply over each channel, stream                                        tops (runs/floorplan_upright.rst)
                           pins below the row), pin edges
                           clear, layers, scan flops
``check_scan.tcl``         16 chains, one clock each, chain    PASS, 1,132 to 1,133 and 738        chain 7 broken at flop 500: five FAIL
                           15 on ``clk_pkt``, balance within                                       lines; a synchronizer pair swapped:
                           10%, synchronizers off chain ends                                       ``FAIL synchronizers``
``make scan-shift``        every chain shifts at 100 MHz,      PASS, 16 chains and tables          chain 7 broken: ``FAIL chain 7: 61 of
                           tables unchanged by the shift                                           130 bits wrong``; a bank's enables
                                                                                                   OR-ed with scan_en: ``FAIL tables``
``make check-xprop``       no control output unknown after     PASS after ``e2ac602``              the netlist before that commit:
                           either reset, data known when                                           ``m_axis_tlast`` unknown for 52 samples;
                           valid                                                                   ``m_axis_tdata[3]`` driver cut: FAIL
``make check-size``        cells without buffers and ties      FAIL, 59,631 (1.24 x 48,000),       the design itself fails; a limits copy
                           against the planned size of the     listed in ``signoff/pending``       that plans 60,000 cells passes it
                           limits                              (``dbb37f2``)
``make check-gating``      every register group of four bits   PASS, 94.0% (``ff6f734``), none     the netlist of ``179af30``: nine groups
                           or more that holds on one net       undecided                           missed, exit 1 (runs/clock_gating.rst);
                           behind a clock gate (the                                                before ``81d7f34``: the scheduler's masks
                           specification's rule)                                                   as a gated-group miss
``make check-scan-exit``   the tables after a scan session:    PASS, 5 words overwritten and       the run with the reload left out
                           overwritten as ``scan_en`` falls,   all restored                        (``+no_reload``): ``FAIL scan exit:
                           whole again after the reload                                            step 4: 5 loaded words do not hold...``
``check-release-order``    record path alone: each segment's   PASS, 6,185 segments, 8 seeds       end record without waiting for queued
                           matches before its end record, no                                       records, and the queued-record test
                           slot listed before its write                                            seeing only the read entry: FAIL
``check-pick-order``       buffer controller alone: words to   PASS, 9,453 words, 25 seeds         the pick made plain priority (a surviving
                           their contexts in queue order, no                                       mutant of sign-off): ``FAIL pick order:
                           slot lost, round-robin picks (a                                         context 0 picked a second time while
                           requester waits at most 31 picks)                                       context 4 waits``; a queue head not
                                                                                                   advanced: FAIL
``make bench-48``          the testbench's bank-share,         PASS, longest gap 9.0 core cycles   the RTL before the stage-1 rank mend
                           bank-storm and four-of-eight steps  (limit 66.3), 320 storm records,    (``352ba8a``): gaps of 211.5 to 232.9
                           on a slice of 48 contexts           four of eight at 0.991 of its       core cycles, and "no record for 6000
                                                               bound or more (``1e2ebc8``)         cycles while 1726 are owed"; a rank
                                                                                                   that starts at 1: four of eight at
                                                                                                   2.968 to 3.000 bytes a cycle on 4 to
                                                                                                   7 banks, 4 errors (runs/bench.rst)
``check-bank-strip``       routed metal inside each bank       PASS, 0 shapes at all eight banks,  a wire drawn 60 nm into a bank of the
                           matches the kit's abstract: only    frozen and ECO (``48ca165``); 374   scratch pair: 1 finding, 84 nm from the
                           pins, no via pad allowance; every   on release 1.0 (R12)                pin edge; the routed layout of release
                           bank N or FN with its pins on the                                       1.0's strip run: 16 checks fail
                           west or east edge
``flow/pdn_check.tcl``     every rail, strap and tap of both   PASS at the floorplan stage         the VDD straps over the west-most
                           supplies reaches the grid's pins    (``48ca165``)                       channel's rows removed after pdngen:
                           at the floorplan stage (R23)                                            ``PSM-0069 Check connectivity failed
                                                                                                   on VDD``
``flow/scan_report.tcl``   routed chains traced from           16 chains written                   ``scan_out[7]`` disconnected: ``FAIL
                           ``scan_in`` to ``scan_out``                                             scan_report: chain 7: ... reaches no
                                                                                                   scan input``
``checks/clock_tree.tcl``  insertion and skew per clock and    PASS on a scratch tree, 38.6 ps     the placed database before the tree:
                           corner, within 10% of the period,   skew on ``clk_core`` (slow); on     13.4 ns of skew
                           one corner a session                the routed layout of ``179af30``,
                                                               68.3 ps (slow)
``check-vt-utilization``   SLVT share of the routed layout's   PASS, 2.0% SLVT, 54.9% of the L     every third LVT cell swapped for SLVT:
                           cells, utilization of the L with    (``179af30``)                       ``FAIL slvt_share`` at 34.5%; the die
                           and without taps and fill                                               set to its bounding box: ``FAIL outline``
``model/test_model.py``    model, tables and generated files   PASS, 14 tests                      one offset changed in a copy of an
                                                                                                   expected-records file
``make hold-buffers``      hold buffers of the routed layout   1,695 (138 on scan), ``90a0afd``    a planted hold buffer on the core reset
                           by class: scan, crossing, reset,                                        net counted as reset; one that drives
                           functional                                                              nothing: ``FAIL hold_buffers``
``make views-check``       each view of both databases         PASS, both sets, ``90a0afd``        a pin moved one track, an M6
                           against its layout: abstract,                                           obstruction removed, the fast model
                           port timing within 2 ps, netlist                                        against the slow layout, the frozen
                           parasitics, no banned cell (ECO)                                        netlist against the banned list: FAIL
``check-eco-cells``        the ECO netlist holds none of the   PASS, 0 of 237,349, ``90a0afd``     the frozen netlist: ``FAIL: 8713 of
                           51 banned cells                                                         75715 instances are banned cells``
``check-eco-equiv``        the ECO netlist equals the frozen   PASS, EQUIVALENT, ``90a0afd``       a helper gate turned from OR2 to AND2,
                           one, scan chains included                                               and two SI pins swapped between
                                                                                                   chains: NOT-EQUIVALENT
``check-next-valid``       the context file's surviving        PASS, ``6b01a8a``                   the fault moved to ``move_on_idle``,
                           mutant is equivalent under the                                          and a lane's valid bit without its
                           walker's guarantees, which the                                          reset: counterexamples
                           same run proves
``check-reset-sync``       the reset synchronizer's surviving  PASS, in the release build of       the second stage stuck at 1, the rule
                           mutant gives the same               ``90a0afd``                         cut to two edges or left out:
                           ``s_axis_tready`` under the                                             counterexamples (runs/bench.rst)
                           interface's reset rule
``check-read-valid``       the buffer controller's surviving   PASS, in the release build of       one-cycle core resets, ``next_valid``
                           mutant changes no output under      ``90a0afd``                         also without its reset, the rule left
                           the interface's reset rule                                              out: counterexamples (runs/bench.rst)
``make hold-causes``       (a report) each hold buffer taken   1,695 buffers in 122 groups,        the placed database, which has none:
                           to the path it pads: skew, derate,  ``90a0afd``                         ``FAIL hold_causes: the database holds
                           data delay, hold time; the port                                         no hold buffers``; ``SPEF_FILE``
                           registers' clock arrivals                                               pointing nowhere: FAIL, exit 1
``make layout-slack``      (a report) worst setup and hold     +140.7 ps setup (SS), +8.6 ps hold  ``SPEF_FILE`` pointing nowhere:
                           slack at SS and FF in both modes    (FF), trial layout of run 13        ``FAIL layout_slack``, exit 1
``-eco`` layout checks     scan, scan shift, clock tree,       PASS on the ECO database of         each reads the ECO database; with none
                           SLVT and utilization, bank strip,   ``90a0afd``: SLVT 2.3%, 54.1% of    built it fails (``ORD-0007``)
                           hold buffers on the ECO database    the L, 1,774 hold buffers, 0 strip
                                                               shapes
=========================  ==================================  ==================================  =========================================

The clock-gating check now judges register groups, as the specification
asks: a register whose bits hold their value through a mux on one shared
select must be clock gated, and a register whose bits hold under their own
conditions (per-bit set and clear flags such as the segment table's done bits)
is listed but not counted as a miss. A flop whose hold condition the check
cannot decide fails it. After the scheduler's eight round-robin masks and the
buffer controller's priority mask got clock gates (``81d7f34``), 16,610 of
17,719 flops are gated (93.7%). The check still fails on 82 flops in 11 small
groups (FIFO pointers, ``free_slot``, ``read_count``, ``staged_slot`` and 7 of
the ``is_configured`` bits, which synthesis put on one select) and on 179
flops it cannot decide, mostly the context file's valid and in-flight bits.

The clock-tree figures come from a scratch tree built on a copy of the placed
database with placement parasitics, not from the flow's own tree.

On the routed layout of ``11c70d8`` (``make signoff``, fourth whole run) the
own checks gave: ``check-placed``, ``check-floorplan``, ``check-size``,
``check-xprop``, ``check-scan-exit``, ``check-release-order``,
``check-scan-final``, ``check-clock-tree-final`` and ``scan-shift-final`` PASS,
and ``check-gating`` open. ``check-scan-final`` reads the chain report that
``flow/scan_report.tcl`` writes from the routed layout. Repair had added up to
20 inversions a chain since global placement (parity unchanged) and put a
clock inverter on chain 14, which the check now follows.

``check-bank-strip`` was written after that run. On the fourth layout it found
772 shapes in the 0.1 um strip along the pin edge that the derived abstract
clears, 3 to 59 nm deep, none of them over another net's pin. 381 were M4
shapes of a pin's own net running along the edge of the four turned banks, and
391 were M2 to M4 wires and vias, 134 of them on nets that do not connect to
that bank. Against the abstract copy that the router used, all eight banks
pass, and the unrouted placement passes too.

The fifth layout (``a8a03f4``, runs/signoff.rst) keeps M1 to M3 out of the
strip, and the check finds 547 shapes, all on M4. The fifth run's own checks
gave the same results as the fourth's, with ``check-pick-order`` PASS and
``check-bank-strip`` open.

In the whole sign-off run of ``909bccf`` (``make signoff`` from a clean
clone) every own check passed but ``check-bank-strip``, which is listed in
``signoff/pending``: 374 findings, all on the four lying banks, each on the
net of the pin beside it (runs/bank_strip.rst). ``check-gating`` passed with
94.0%, ``check-vt-utilization`` with 4.7% SLVT and 54.3% of the L, and
``check-clock-tree-final`` with 83.5 ps of skew on ``clk_core`` at SS.
``check-next-valid`` was added after that run and passes on its own.

The 1 GHz grade
---------------

The grade's own checks run with ``GRADE=1ghz`` on its own database: the
placed-design, floorplan, size and gating checks, the routed scan check and
shift simulation, the clock-tree check against a 100 ps window, the SLVT share
and utilization, the bank strip, the hold-buffer count, the views check, and
three that only the grade has. ``check-grade-cells`` finds none of the 51
banned cells in the final netlist, and ``check-grade-cells-seeded`` puts the
first input-port buffer (BUFx3) back to BUFx2 in a copy of that netlist and
passes only when the banned-cell check then fails with exactly that cell::

    BUFx2_ASAP7_75t_L: 1 (first port_buffer9760)
    FAIL: 1 of 241995 instances are banned cells

``check-grade-equiv`` proves the final netlist against synthesis with
``scan_en`` at 0, and against the tree stage's netlist with ``scan_en`` free
and ``scan_out`` compared. The scan proof first took the placement's netlist
and failed on every ``scan_out``, because the tree stage cuts the chains again
(runs/speed_grade.rst).
