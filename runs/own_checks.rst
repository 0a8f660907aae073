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
``check_floorplan.tcl``    outline, utilization over the L,    PASS, 53.6%                         a lying bank turned R90 and
                           notch empty, pin sides, macro                                           ``s_axis_tdata[0]`` moved north:
                           orientations, layers, scan flops                                        ``FAIL pin_sides``,
                                                                                                   ``FAIL macro_orientation``
``check_scan.tcl``         16 chains, one clock each, chain    PASS, 1,132 to 1,133 and 738        chain 7 broken at flop 500: five FAIL
                           15 on ``clk_pkt``, balance within                                       lines; a synchronizer pair swapped:
                           10%, synchronizers off chain ends                                       ``FAIL synchronizers``
``make scan-shift``        every chain shifts at 100 MHz,      PASS, 16 chains and tables          chain 7 broken: ``FAIL chain 7: 61 of
                           tables unchanged by the shift                                           130 bits wrong``; a bank's enables
                                                                                                   OR-ed with scan_en: ``FAIL tables``
``make check-xprop``       no control output unknown after     PASS after ``e2ac602``              the netlist before that commit:
                           either reset, data known when                                           ``m_axis_tlast`` unknown for 52 samples;
                           valid                                                                   ``m_axis_tdata[3]`` driver cut: FAIL
``make check-size``        cells without buffers and ties      PASS, 59,573 (1.24 x 48,000)        a limits copy with a 50,000 ceiling
                           against the plan and ceiling
``make check-gating``      every enabled flop behind a clock   FAIL, 92.1% (open item)             fails on the design itself
                           gate
``checks/clock_tree.tcl``  insertion and skew per clock and    PASS on a scratch tree, 38.6 ps     the placed database before the tree:
                           corner, within 10% of the period    skew on ``clk_core`` (slow)         13.4 ns of skew
``model/test_model.py``    model, tables and generated files   PASS, 14 tests                      one offset changed in a copy of an
                                                                                                   expected-records file
=========================  ==================================  ==================================  =========================================

The clock-gating figure counts every flop that holds its value through a mux
on D, one-bit flags included. The largest ungated groups are the scheduler's
eight 32-bit round-robin masks (256 flops), which have an enable that synthesis
did not turn into a clock gate, and per-bit set and clear flags (the free-slot
maps and the segment table's done bits).

The clock-tree figures come from a scratch tree built on a copy of the placed
database with placement parasitics, not from the flow's own tree.

On the routed layout (commit ``0665734``) the own checks of ``make signoff``
gave: ``check-placed``, ``check-floorplan``, ``check-size``, ``check-xprop``,
``check-clock-tree-final`` and ``scan-shift-final`` PASS, ``check-gating``
open, and ``check-scan-final`` FAIL on one item. Every chain still runs
unbroken with the right flops, but the chain report, written after global
placement, lists fewer inversions than the routed chains hold: repair added
inverter pairs, 2 to 14 a chain. The parity, and so the shifted data, is
unchanged, as the shift simulation shows. The report is not yet written again
after routing.

