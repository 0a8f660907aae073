Floorplan: polygon die and the lying banks
==========================================

Runs: the floorplan scripts on a throwaway netlist with the 14 macros
(38,800 cells), then on the synthesized netlist of commit ``b1be40c``
(59,767 cells), each through the whole flow to GDS in a scratch folder.

Polygon die
-----------

The outline is solved from the netlist: 11,024 um2 of cells (flops counted at
their scan twin's area) and 29,015 um2 of macros give an L of 75,545 um2 at
53%, in a box of 335.66 x 279.72 um with the notch from (201.42, 153.90).
The die is a polygon. The whole flow accepted it, and so did
``signoff run --early`` (lock, placement and taps, sdc, exceptions). The
database keeps the core as the bounding box, so sign-off's utilization figure
is over the rectangle, as review finding R11 expected. The project's own check
(``checks/check_floorplan.tcl``) measures over the rows of the L: 53.5% after
global placement and 54.6% after detailed placement. Global placement leaves
17 to 46 cells in the notch, which detailed placement moves out.

Pin access of the lying banks
-----------------------------

Global route stopped with DRT-0073 on all 368 signal pins of the four banks
turned to E and FW::

    [ERROR DRT-0073] No access point for u_walker.u_bank_port_4.u_bank.u_ram/rd_out[0]
    (fakeram7_2048x39). 368 pins have none

Turned, the bank's M4 pins lie on a horizontal edge and can only be left by a
via up to M5. The via's smallest M4 pad is 24 x 46 nm and runs along the edge
into the macro's M4 obstruction. These were tried on a copy of the layout,
with these outcomes:

=====================================================  ================================
Attempt                                                Outcome
=====================================================  ================================
via-in-pin at M4/M4, M4/M5, M5/M5                      368 pins without access
own vias with both pads pointing outward               never used by the router
own vias, obstruction cut back 36 to 96 nm             access found, but 202 to 800
                                                       router violations at the banks
M4 stubs drawn out of each pin                         368 pins without access
obstruction and supply stripes cut back 48 to 72 nm    368 pins without access
obstruction 100 nm, stripes 72 or 88 nm                92 pins (those facing a stripe)
obstruction and stripes 100 nm                         all pins reached
=====================================================  ================================

The kit ships no layout for ``fakeram7_2048x39``. Its abstract is the only
description of the macro, so there is no drawn metal in the strip along the pin
edge. The flow therefore derives, at build time, a copy of the bank's abstract
with the obstruction and the supply stripes starting 0.1 um back from the pin
edge (``flow/bank_lef.tcl``), and a global-route hook stops any run that is
given the kit's abstract with a bank turned (``flow/bank_access.tcl``). With
that copy the real netlist routed to GDS with 0 router violations and 0
antenna violations, and global route left 2 tracks of overflow on 2 gcell
edges.

The grid reaches the turned banks: M6 straps cross their north-south M4 supply
stripes, and ``check_power_grid`` found both nets connected on every bank.

Open
----

Sign-off's macros check compares the layout with the abstract it was made
with, so the sign-off configuration names the derived copy. The upright banks
use the same copy. 0.1 um is the smallest cut-back that was tried and worked,
not a measured minimum.
