Placement at 900 MHz
====================

Run: ``make place-detail`` on commit ``5b497c6``: synthesis, scan swap after
the floorplan, global placement, scan stitching, the flow's buffering and
detailed placement. Slow corner, ideal clocks, wire estimates from placement,
scan flops, clock gates, 5% OCV and the uncertainties of the constraints in.

=======================================  ========  ========
Stage                                    WNS (ps)  TNS (ns)
=======================================  ========  ========
synthesis estimate                       0         -
global placement, after stitching        -248      -6.95
detailed placement, after buffering      +46       0
=======================================  ========  ========

Worst path of each part after detailed placement:

========================================================  ========
Path                                                      Slack
========================================================  ========
stage 2: context ``pos`` to byte select to class-map      +46
address pins
stage 7: context offset write-back                        +111
stage 1: scheduler pick select                            +133
record path: reorder                                      +141
record path: buffer controller                            +163
stage 5: bank read data to result register                +169
record path: record queue                                 +204
stream ports                                              > +489
``clk_pkt``: descriptor FIFO full flag                    +196
========================================================  ========

The bound of the trial netlist (at worst -56 ps on ``clk_core`` and -63 ps on
``clk_pkt``) is met. The stage-2 path moved by about 150 ps between runs at
global placement, so it is the first to watch once the clock tree adds skew.
Synthesis left 3.7% of cells SLVT and placement 5.5% of 63,972 cells.

The placed design passes the project's checks: ``checks/check_placed.tcl``
(no unconstrained endpoint, no SDC query that matches nothing, legal macros,
every supply pin connected), ``checks/check_floorplan.tcl`` (utilization 53.6%
over the L) and ``checks/check_scan.tcl`` (16 chains of 1,132 to 1,133 flops on
``clk_core`` and 738 on ``clk_pkt``). ``signoff run --early`` on the placed DEF
passed lock, placement, constrained, exceptions and sdc. The placed netlist is
proved equal to the synthesized one, and that one to the RTL.

Not run here: the clock tree, routing, extraction and hold.
