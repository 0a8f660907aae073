Kit-update ECO
==============

The kit update bans the smallest drive of every inverter, buffer and clock
inverter family and every four-input AOI and OAI gate, in R, L and SL, and
raises wire capacitance on M2 to M7 by 12%. We close the frozen layout under it
by an ECO on its routed database. Macros, pins, outline, supply grid and clock
roots stay, and nothing is synthesized or placed anew.

Runs: the whole sign-off run of the frozen commit ``909bccf`` (``make
signoff`` from a clean clone), which builds the frozen layout, the kit copy
and the ECO layout, and ``make eco-report`` on the same build, which writes
the generated ECO report (runs/eco_report.rst, by ``eco/report.py``). Sign-off
of the ECO layout: ``signoff run signoff/sunshine_dfa_eco.toml``, once with
``--record`` on the checks that give the recorded figures and once with
``--release``. The first trial, on the layout of ``179af30`` with the ECO
scripts of ``7ac02ba``, is kept at the end of this record.

Kit update
----------

``eco/kit_update.py`` writes a copy of the platform into ``build/kit/asap7``.
Every entry links to the installed platform except ``setRC.tcl`` and
``rcx_patterns.rules``, which are written anew. The ECO's flow steps take the
copy as ``PLATFORM_DIR``, and the ECO's sign-off corners name its rules.

The banned list (``build/kit/banned_cells.txt``) is derived from the SS
Liberty of each flavour. A cell with one input whose function is ``A`` or
``!A`` is a buffer or inverter, and its family is the letters ahead of the
size (``HB1xp67`` is of family HB). The family's smallest drive is banned, and
where sizes share a drive (the four HB cells are all xp67) the smallest area
decides. A cell with four inputs is a four-input AOI or OAI when its truth
table is the inverse of a two-level AND-OR or OR-AND of its inputs, each read
once. We checked the resulting 17 cells per flavour by hand against the cell
lists and functions of the AO, OA and INVBUF libraries.

=========================  ===================================================
Family                     Banned cells (each in R, L and SL)
=========================  ===================================================
Inverters and buffers      INVxp33, BUFx2, CKINVDCx5p33, HB1xp67
Four-input AOI             AOI22xp33, AOI22xp5, AOI22x1, AOI211xp5, AOI211x1,
                           AOI31xp33, AOI31xp67
Four-input OAI             OAI22xp33, OAI22xp5, OAI22x1, OAI211xp5, OAI31xp33,
                           OAI31xp67
=========================  ===================================================

The three-level gates A2O1A1I and O2A1O1I and the non-inverting AO and OA
gates stay legal. The design already kept every xp size out, so of the
inverters and buffers only BUFx2 and CKINVDCx5p33 were in the layout.

The capacitance of M2 to M7 is scaled by 1.12 in both files. In the layer RC
this covers ``set_layer_rc`` of M2 to M7 and the two ``set_wire_rc`` averages,
which stand for signal and clock wires on those layers. In the extraction
rules it covers the coupling and fringe columns of every OVER, UNDER,
DIAGUNDER and OVERUNDER table of metals 2 to 7 (1,845 rows). The resistance
column and the RESOVER tables, M1, M8 and M9 are left as they are. On the
frozen layout the extracted wire capacitance of every net with more than 2 fF
rose by a factor between 1.1199 and 1.1200, for example:

======================  ============  ===========
Net                     Kit rules     New rules
======================  ============  ===========
``net7994`` (longest)   50.87 fF      56.97 fF
======================  ============  ===========

ECO stage
---------

``eco/eco.tcl`` runs on the frozen ``6_final.odb`` with the flow's platform
settings, the flow's SDC of the built tree and the new layer RC. It keeps the
design's own barred cells and adds the banned list as dont_use. It then:

#. times the frozen layout on parasitics extracted with the new rules;
#. removes fill and starts an incremental global route;
#. swaps each banned inverter or buffer for the next legal size of its family
   and flavour (BUFx2 to BUFx3, CKINVDCx5p33 to CKINVDCx6p67), dont_touch port
   buffers included;
#. splits each four-input AOI or OAI gate into an AOI21 or OAI21 that keeps the
   gate's name and output, and a two-input AND2x2 or OR2x2 helper
   (``NAME_helper``) that takes the two inputs that arrive first;
#. repairs slew, capacitance, setup and hold on global-route estimates, without
   pin swaps, rebuilt logic or cloned gates;
#. sets every unchanged cell LOCKED, legalizes the rest, and sets them PLACED
   again;
#. removes the wires of every net whose pins or cells changed, ends the
   incremental global route, routes in detail, places fill and connects the
   supplies.

The flow's final report and GDS merge then run on the ECO database with the
kit copy. The router stops on a pin without access (DRT-1231) in some ECOs on
routed blocks, so the stage removes the wires of the nets it names and routes
again, at most three times. This run did not need it.

On the frozen layout the ECO swapped 3,322 inverters and buffers one size up
and split 296 AOI and OAI gates (ECO report). Legalization of the changed
cells moved 1,887 placements, all within the frozen table's exceptions, and
detailed routing ended with 0 violations.

==============================  =========
Kind                            Instances
==============================  =========
swapped (banned cell replaced)  3,618
resized                         2,076
added                           421
removed                         0
total changed                   6,115
==============================  =========

Swapped counts the 3,322 inverters and buffers and the 296 split gates under
their own names. Resized are the cells that repair gave another drive or
flavour (2,117 in its log, some of them swapped cells). Added are the 296
helpers and the hold and slew buffers. The frozen netlist has 69,219
instances and the ECO netlist 69,640, fill and taps left out. The hold
buffers that the frozen layout no longer needs on its scan chains (see the
hold-buffer record) are why this ECO swaps 3,322 buffers where the first
trial swapped 8,459.

Timing before and after, from the ECO report (our own extraction with the new
rules, one mode and corner a session, slacks in ps):

=====  ======  ==========  =========  ==========  =========  ===========  ==========
Mode   Corner  WNS before  WNS after  TNS before  TNS after  Hold before  Hold after
=====  ======  ==========  =========  ==========  =========  ===========  ==========
func   SS      +149.2      +156.9     0           0          +29.5        +29.0
func   FF      +377.4      +372.4     0           0          +9.8         +9.9
shift  SS      +635.5      +636.6     0           0          +29.5        +29.0
shift  FF      +802.4      +803.4     0           0          +9.8         +9.9
=====  ======  ==========  =========  ==========  =========  ===========  ==========

The report's hold at FF reads 1.7 ps above sign-off's on the frozen layout
(+8.1 ps), as its extraction and derates are our own. Sign-off's figures are
the ones that count.

Own checks
----------

``make check-eco-cells`` reads the ECO netlist and fails on any instance of a
banned cell, on an empty list or on a netlist with no instances. On the frozen
netlist it fails as it should::

    BUFx2_ASAP7_75t_L: 8452 (first clkbuf_0__018362_)
    FAIL: 8713 of 75715 instances are banned cells

On the ECO netlist it passes (none of 242,651 instances, fill included).

``make check-eco-equiv`` proves the ECO netlist equal to the frozen netlist,
register by register, with ``scan_en`` free and ``scan_out`` compared, so that
the scan chains are part of the proof. It ends EQUIVALENT in about a minute,
and only exit code 0 passes. It failed on two bad copies of the ECO netlist,
both NOT-EQUIVALENT: one helper turned from OR2 into AND2, and the SI pins of
two flops on different chains exchanged. The functional-mode proof of the
flow, with ``scan_en`` held at 0, passes the second copy, which is why the ECO
has a proof of its own.

Sign-off
--------

Sign-off reads the ECO configuration, which includes the same locked limits
file as the frozen design and keeps its modes, macros, crossings and supply
bumps. Its corners take the new extraction rules. In the sixth whole run, on
the frozen commit ``909bccf``, the record run of the ECO configuration and then
its release run ended::

    PASS  frozen       6 of 6 items passed, 289 s
    PASS  slack        36 of 36 items passed, 355 s
    PASS  drc          3 of 3 items passed, 3082 s
    SIGNOFF PASS sunshine_dfa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup is +160.6 ps at SS and hold +8.5 ps at FF in both modes, the drop 1.51%
on VDD and 1.45% on VSS, and the extracted wire capacitance 123.4 pF against
110.0 pF on the frozen layout with the kit's rules (+12.1%). The frozen check
counted 421 cells added, none removed, 5,694 resized (its count includes the
swaps), 1,887 moved and 10,882 nets rerouted, each within the table's
exceptions. ``check-eco-cells`` and ``check-eco-equiv`` passed in the same
run, and ``views-check`` passed on the ECO views.

The first trial's whole run on the layout of ``179af30`` was ended by the
kernel's out-of-memory killer (14.5 GB resident, while other sign-off runs
shared the machine) after design, size, placement, structure, grid, frozen
and equiv had passed. The runs of ``909bccf`` ran one at a time.

What is open
------------

The frozen table keeps ports, pins, pin order, outline and placement, the last
with the swapped and split cells excepted by their name patterns, so that
registers and macros are held to their places. It does not keep logic, which
sign-off compares gate by gate: a split gate changes the structure, not the
function, of thousands of register cones (4,676 in the first trial), and
those registers cannot be listed one by one. Equivalence is shown instead by sign-off's ``equiv`` against synthesis
and by ``make check-eco-equiv`` against the frozen netlist.

The report's slacks come from our own extraction and differ from sign-off's
by up to 4 ps.

First trial, on the layout of 179af30
-------------------------------------

The ECO swapped 8,459 inverters and buffers and split 254 gates. Setup repair
found nothing to gain and was taken back. Hold repair met a 10 ps margin with
329 buffers and resized 135 cells, 128 of them swapped BUFx2 cells that went on
to BUFx4. Legalization moved 2,813 changed cells, by 0.3 um on average and
3.9 um at most. 18,059 nets were routed again, and detailed routing ended with
0 violations. The stage takes about two minutes on four
threads, and ``make eco`` with the final report, GDS, DEF, netlist and three
SPEF files about five.

========================  ==========
Kind                      Instances
========================  ==========
swapped                   8,713
resized                   0
added                     583
removed                   0
========================  ==========

Swapped counts the 8,459 inverters and buffers and the 254 split gates, under
their own names. Added are the 254 helpers and the 329 hold buffers. Fill and
tap cells are not counted.


From ``make eco-report``: the frozen layout and the ECO layout, each extracted
with the new rules and timed one mode and corner a session with the committed
SDC. Slacks in ps.

=====  ======  ==========  =========  ==========  =========  ===========  ==========
Mode   Corner  WNS before  WNS after  TNS before  TNS after  Hold before  Hold after
=====  ======  ==========  =========  ==========  =========  ===========  ==========
func   SS      +146.7      +143.5     0           0          +22.2        +22.3
func   FF      +389.6      +386.8     0           0          +8.3         +8.5
shift  SS      +580.7      +581.5     0           0          +22.2        +22.3
shift  FF      +782.6      +782.9     0           0          +8.3         +8.5
=====  ======  ==========  =========  ==========  =========  ===========  ==========

The new capacitance alone left the frozen layout with timing met, so the ECO's
work was the swaps and the hold they cost. The larger buffers are faster, and
hold repair added buffers where that took more than the margin.

The ECO on the frozen database of release 1.1
---------------------------------------------

With every bank upright, the ECO ran again on the new frozen database of
``48ca165``, with the same scripts and the same kit copy (``make eco
eco-report`` in the seventh whole run's build). Macros, pins and outline
stayed, and sign-off's ``frozen`` check found no change to them. From
runs/eco_report.rst:

========================  ==========
Kind                      Instances
========================  ==========
swapped                   3,678
resized                   1,300
added                     396
removed                   0
========================  ==========

=====  ======  ==========  =========  ==========  =========  ===========  ==========
Mode   Corner  WNS before  WNS after  TNS before  TNS after  Hold before  Hold after
=====  ======  ==========  =========  ==========  =========  ===========  ==========
func   SS      +138.0      +146.3     0           0          +17.1        +25.9
func   FF      +370.4      +373.4     0           0          +9.9         +10.0
shift  SS      +570.1      +603.8     0           0          +17.1        +25.9
shift  FF      +782.1      +799.0     0           0          +9.9         +10.0
=====  ======  ==========  =========  ==========  =========  ===========  ==========

Of the swaps, 3,382 are BUFx2 hold and repair buffers taken one size up and
296 are AOI or OAI gates split. The ECO netlist holds none of the 51 banned
cells (``check-eco-cells``, 239,943 instances with fill and taps) and is
proved equal to the frozen netlist with the scan chains (``check-eco-equiv``).
Sign-off on the ECO layout gave +151.7 ps of setup and +5.5 ps of hold at FF
(runs/signoff.rst, seventh whole run).

The ECO on the frozen database of release 1.2
---------------------------------------------

The ECO ran again, with the same scripts and kit copy, on the frozen database
of ``90a0afd``, whose tree stage now hangs memories ahead of the registers and
moves clock gates (runs/hold_recovery.rst). ``make eco`` ran inside ``make
release`` and ``make eco-report`` after it, in the eighth whole run's build.
Sign-off's ``frozen`` check again found no change to ports, pins, pin order,
outline or kept placement. From runs/eco_report.rst:

========================  ==========
Kind                      Instances
========================  ==========
swapped                   2,561
resized                   948
added                     374
removed                   0
========================  ==========

=====  ======  ==========  =========  ==========  =========  ===========  ==========
Mode   Corner  WNS before  WNS after  TNS before  TNS after  Hold before  Hold after
=====  ======  ==========  =========  ==========  =========  ===========  ==========
func   SS      +136.1      +149.1     0           0          +26.7        +26.6
func   FF      +371.5      +378.0     0           0          +9.8         +10.3
shift  SS      +654.3      +668.5     0           0          +26.7        +26.6
shift  FF      +817.9      +825.1     0           0          +9.8         +10.3
=====  ======  ==========  =========  ==========  =========  ===========  ==========

With about half the hold buffers of 1.1, the swaps fell from 3,678 to 2,561:
2,266 BUFx2 buffers taken one size up and 295 AOI or OAI gates split. The ECO
netlist holds none of the 51 banned cells (``check-eco-cells``, 237,349
instances with fill and taps) and is proved equal to the frozen netlist with
the scan chains (``check-eco-equiv``). The ECO layout has 1,774 hold buffers,
154 on scan connections, none of them BUFx2 (``make hold-buffers-eco``), and
sign-off gave +154.5 ps of setup and +9.5 ps of hold at FF on it
(runs/signoff.rst, eighth whole run).
