Floorplan with every bank upright
=================================

Release 1.0 folded the banks around the notch, four upright north of the hub
and four lying (E and FW) under the notch. A lying bank puts its M4 pins on a
horizontal edge, where no legal access keeps metal out of the kit's
obstruction (review finding R12), and it turns the bank's gates across those
of the standard cells. The new floorplan stands all eight banks upright in one
row west of the notch, in four face-to-face pairs, as the specification's
Floorplan section gives it. The RTL and the synthesized netlist are those of
release 1.0, and the outline, die area, port edges and bump sources are
unchanged.

What changed
------------

- ``flow/macros.tcl`` hangs the eight banks from the core's top edge, one M4
  track below it (y 111.744 to 278.344), FN, N, FN, N and so on from the west
  edge at x 1.08 to the seam at x 200.124. The 36.4 um left by the banks gives
  four channels of 9.10 um, and the pairs stand back to back. A soft blockage
  keeps global placement out of each channel. The class maps stand in two
  face-to-face pairs across the seam of the hub's two regions (x 169.4 to
  230.8, y 35.4 to 77.4), and the byte and match buffers on the west edge
  below the bank row.
- ``flow/pins.tcl`` puts the input stream on the upper half of the west edge
  below the bank row (y 56.9 to 108.8) and the output stream on the lower half
  (y 3.0 to 54.9). ``clk_core`` enters at the middle of the south edge and
  ``clk_pkt`` under its west sixth.
- ``flow/pdn.tcl`` gives each channel an M5 VDD and VSS pair at its centre,
  measured from the banks' pin edges, and sets the core's M5 pairs off by
  2.164 um so that none stands within 0.6 um of a channel pair (the nearest is
  0.96 um away). ``flow/pdn_check.tcl`` then checks the grid on both nets at
  the floorplan stage (R23).
- The router and both sign-off configurations use the kit's own bank
  abstract, as the scratch pair allowed (runs/scratch_pair.rst), and
  ``flow/bank_access.tcl`` adds no blockage. ``flow/bank_lef.tcl`` is gone.
- ``check-floorplan`` holds every macro to N, FN, S or FS, and the bank row
  to the plan: eight banks FN and N in turn, read data down, tops within one
  M4 track of the core's top, channels of at least 8 um, backs within 2 um,
  an M5 strap of each supply over each channel's rows, and no stream pin
  beside the row.

Checks seen to fail
-------------------

``check-floorplan`` on the placed database of release 1.0 (``909bccf``)::

    FAIL macro_orientation: 14 macros, turned through 90 degrees: {u_walker.g_bank\[4\]... R270}
         {u_walker.g_bank\[5\]... MXR90} {u_walker.g_bank\[6\]... R270} {u_walker.g_bank\[7\]... MXR90}
    FAIL bank_row: 8 banks, 4 channels, 176 faults: {4.00 um between the backs west of
         u_walker.g_bank\[2\]...} {u_walker.g_bank\[4\]... is R270, FN expected} ...
    check_floorplan: 2 checks failed

On the first floorplan of the new layout the same check failed its bank row
with "no M5 VSS strap over the rows of the channel", four times. The straps
were there. pdngen ends each VSS strap at the last VSS rail, 0.2 um short of
the bank tops, and the check asked for the whole bank height. It now asks for
the rows' height, 2 um short of each end, and passes.

The grid check was seen to fail on a copy of the floorplan with the VDD straps
over the west-most channel's rows taken out after pdngen::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 281 part(s) with 1122 cell and 0 block pins.
        The largest: (23.436, 110.160) - (28.458, 110.700) um, 4 cell and 0 block pins; ...
    [ERROR PSM-0069] Check connectivity failed on VDD.

It could not be made to fail by leaving out the channel pairs alone. With the
1.0 offset of the core pairs and no channel pairs, the west-most channel's
rows caught a core VSS strap but no core VDD strap, and the grid generator
then added a VDD strap of its own at the channel's centre, from the hub up,
so the check passed. The channel pairs stay, so that the grid does not rest
on that repair.

Placement and global routing
----------------------------

Every stage of the new layout was judged against release 1.0's frozen layout
before detailed routing. The stage paths come from ``checks/stage_paths.tcl``
at the slow corner, with parasitics estimated from placement up to global
routing and extracted on the final layout, and ideal clocks at placement.
The data path is counted from the launching clock pin.

=============================================  ===================  ===================
Figure                                         1.0 (``909bccf``)    new floorplan
=============================================  ===================  ===================
worst setup slack after the clock tree         +96.5 ps             +125.6 ps
worst setup slack at global routing            +136.5 ps            +128.5 ps
global routing overflow, first report          47 tracks            9 tracks
global routing overflow after repair           0                    0
tightest global routing cell                   106%, (190, 143)     102%, (173, 86)
total wire length at global routing            881,991 um           819,978 um
stage 4, lane to bank, placement               +351.8 ps (548 ps)   +233.6 ps (698 ps)
stage 4, lane to bank, final                   +391.0 ps (516 ps)   +307.8 ps (569 ps)
stage 5, bank read to result register, final   +193.9 ps (590 ps)   +164.1 ps (636 ps)
stage 6, result register to lane, final        +618.0 ps (266 ps)   +682.6 ps (244 ps)
hold buffers, final                            2,937 (165 scan)     3,486 (142 scan)
=============================================  ===================  ===================

The plan estimated about 550 ps for stage 4's wire to bank 0 and about 400 ps
for stage 6's return from the west-most pair. On the final layout stage 4's
worst path runs from lane 3's address register to bank 0's ``addr_in[8]``,
270 um apart, in 569 ps including the crossbar, and stage 6's worst from bank
0's result register to lane 0 in 244 ps. Stage 4 lost 84 ps of slack against
1.0 and stage 5 lost 30 ps, and both keep more than 160 ps. The worst path of
the whole layout is not in stages 4 to 6.

Hold buffers rose by a fifth. The first build of this floorplan, still on
1.0's derived bank abstract, had 2,579. With the kit's abstract the
routability-driven placement moved, the tree's register skew at the slow
corner rose from 70.3 to 82.2 ps, and hold repair at global routing met 403
failing endpoints instead of 204. As in 1.0, most hold buffers pad inputs of
the context file's registers. The macro inputs' share stayed at about 720. We did not
try to win them back by seeds or settings.

The channels are not crowded. ``checks/channel_usage.py`` reads the routed
DEF and gives the signal wire in each channel against its tracks:

========  ================  ======  ======  ======  ======  ======  ======
Channel   x (um)            M2      M3      M4      M5      M6      M7
========  ================  ======  ======  ======  ======  ======  ======
0         21.4 to 30.5      0.0%    1.4%    0.6%    4.2%    1.8%    1.3%
1         71.2 to 80.3      0.1%    1.6%    0.9%    4.7%    2.5%    1.4%
2         120.9 to 130.0    0.7%    7.9%    2.2%    13.3%   2.9%    11.0%
3         170.7 to 179.8    0.6%    7.7%    2.2%    12.5%   3.3%    12.6%
========  ================  ======  ======  ======  ======  ======  ======

Most crossbar wires reach the pins from above on M5 to M7, over the banks,
and turn onto M4 only for the last few tracks. The tightest global routing
cell is in the hub beside the class maps.

The bank clock pins hang on the register tree at the top of the row. At the
slow corner the registers of ``clk_core`` arrive at 236.8 to 307.1 ps (mean
274.6 ps), and the eight bank clock pins at 263.3 to 288.8 ps, 11.4 ps before
to 14.1 ps after the registers' mean. At the fast corner the bank pins are
4.0 to 22.3 ps after the mean of 163.3 ps (``check-clock-tree-final``).

The layout picture (runs/layout.png) shows the bank row across the north of
the west part, the hub under it and under the notch, and the class maps at the
seam.

Not run here
------------

The whole sign-off of this layout is in runs/signoff.rst (seventh whole run).
The layout of each stage was not looked at as a picture before routing, only
its reports.
