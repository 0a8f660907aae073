Banks' pin-edge strip: access windows
=====================================

This is the third attempt at review finding R12, the metal that routing puts
into the 0.1 um strip along each bank's pin edge, where the kit's abstract has
obstruction. The first attempt gave the router the kit's abstract and reached
none of the lying banks' pins. The second cleared the strip in a run-time copy
of the abstract and closed it again on M1 to M3 (``a8a03f4``), which left 547
M4 shapes in it.

Where the shapes come from
--------------------------

We read the routed layout of ``a8a03f4`` shape by shape. The four upright
banks (N and FN) have 114 of the 547 findings, none of which their access
needs. They are 73 VIA45 pads and 41 M4 wires that stop just outside the
outline and reach 9 to 21 nm into the cleared strip. With the kit's abstract
on a scratch die, an upright bank routed with no finding at all, because its
M4 pins face the track direction.

The four lying banks (E and FW) have the other 433. Every one of their 368
pins is reached by a VIA45 placed on the pin, and M5 then leaves the bank
straight out, as it should. The M4 around the via is what stays in the strip::

    M4 enclosure of VIA45  167.653 to 167.699   pad, 11 nm past the pin each side
    M4 wire                167.687 to 167.737   50 nm more along the pin edge
    pin rd_out[0]          167.664 to 167.688   (bank 4, y 21.408 to 21.432)

The 46 nm pad and the 84 nm of M4 in total are set by the kit's rules, which
bind any access to a 24 nm pin on a horizontal edge:

=======================================  ===============================================
Rule                                     What it forces at a lying pin
=======================================  ===============================================
deck M4.W.5, M4 at least 44 nm wide      M4 on the pin runs at least 10 nm past it
along the track                          on both sides, or 20 nm on one
deck M4.AUX.3 and LEF ``RECTONLY``       no bend, so no T or L leaving the edge
LEF V4 enclosure, 11 nm on two           the VIA45 pad is 46 nm along the edge
opposite sides
LEF M4 ``AREA 0.002``                    84 nm of M4 on the 24 nm track, so up to 60 nm
                                         past the pin
LEF M4 spacing table, 72 nm from wide    the kit's supply stripes, 24 nm behind the pin
metal                                    band, are too close to any of it
=======================================  ===============================================

So no legal access to a lying pin keeps its M4 on the pin alone, and the kit's
abstract can never be named for the lying banks while their pins stand on a
horizontal edge. The other 65 findings at the lying banks were not needed.
They are vias and wires of the pins' nets placed beside a pin or further along
the pin band (44 of them more than 0.2 um from their own pin), which the
cleared strip allowed.

A wrong-way stub out of the pin
-------------------------------

The first candidate was an M4 stub of the pin's own width drawn straight off
the edge, with the via up placed outside the outline. On a scratch die (one
upright bank at N, one lying bank at E, each pin buffered to its own port, the
kit's abstract) it missed in three ways. The router's pin access still found
none of the 92 lying pins (DRT-0073), and the router dropped the drawn stubs,
which were not whole routes, and made its usual access in their place. Drawn
into the routed layout afterwards, the stubs alone gave 184 markers M4.W.5 in
the kit's DRC deck (two edges of each 24 nm stub), and 92 markers each of
RightWayOnGridOnly and Min Area in the router's checker.

Access windows
--------------

The change keeps the derived abstract and closes the strip again on M4 as
well, everywhere but where a pin's own access must go
(``flow/bank_access.tcl``, before global routing). On a lying bank the M4
obstruction covers the strip but for a window of 140 nm either side of each
pin, since the 84 nm of M4 must keep the 72 nm wide-metal spacing from the
obstruction. On an upright bank a fence as deep as the pins (24 nm) closes the
edge, open 60 nm either side of each pin, so that the wire ending on the pin
keeps its end-of-line keepout. The wire of the next track would come within
12 nm of the fence, so nothing but the pin's own wire passes. Narrower openings
left markers on the scratch die, in the router's checker or in OpenROAD's:

=============================================  ===========  ==========  ==========  ==========
Scratch route                                  Lying bank   Upright     Router      OpenROAD's
                                                                        markers     checker
=============================================  ===========  ==========  ==========  ==========
kit's abstract                                 no access,   0           200
                                               92 pins
kit's abstract and stubs                       no access,   0           200
                                               92 pins
derived abstract, M1 to M3 closed (as before)  95           30          0           0
lying windows 60 nm                            92           0           361
lying windows 100 nm                           13           0           91 (79
                                                                        area)
lying windows 140 nm, upright strip closed     92           0           0           187
to the pins
upright fence open 25 nm                       92           0           0           185
upright fence open 36 nm                       92           0           0           185
upright fence open 60 nm                       92           0           0           0
=============================================  ===========  ==========  ==========  ==========

Where the router ran on the kit's abstract it still routed the lying pins, and
its checker then found 92 shorts with the bank's obstruction and 108 spacing,
corner-spacing and end-of-line markers, 105 of them against the bank's VDD and
VSS stripes. The kit's DRC deck found the same 12 markers on the scratch GDS
with and without the windows (latch-up and one gate spacing from the missing
taps, two M5 markers in the logic), none of them at a bank.

Whole layouts
-------------

Each layout was made with ``make gds check-bank-strip`` (4 threads) and
checked with ``signoff run signoff/sunshine_dfa.toml --only
drc,routing,macros``. The first (``5ca3acb``) had the upright strip closed
right up to the pins. The router finished it with 0 violations and the DRC deck
and the macros check passed, but sign-off's routing check failed::

    FAIL  routing      4 of 5 items passed, 1549 s
            fail rules/Lef58EolKeepOut/M4: 736 in .../routing/violations.txt:
            _017784_ and obstruction: ... at 41.746 111.792 um, ...

These are two markers at each of the 368 upright pins, where the wire ends on
the pin beside the obstruction. The router's own checker does not report
them, and OpenROAD's does. The second layout (``265e13e``) has the fence open
60 nm either side of each upright pin. Its router also finished with 0
violations, and sign-off gave::

    PASS  macros       19 of 19 items passed, 214 s
    PASS  routing      5 of 5 items passed, 831 s
    PASS  drc          3 of 3 items passed, 2009 s

=====================================================  ===============  ============  ============
``check-bank-strip`` findings                          ``a8a03f4``      first layout  second layout
=====================================================  ===============  ============  ============
upright banks, pads and wires of routes past the       114              0             0
outline
lying banks, M4 of the pin's own net along the edge    368              368           368
lying banks, pads and wires beside the pin or further  65               18            20
all                                                    547              386           388
=====================================================  ===============  ============  ============

On the second layout all 388 findings belong to the net of the pin beside
them and reach at most 60 nm past it, inside the 24 nm pin band. That is the
area rule's 84 nm and no more. The 20 are ten pins whose via stands on the
50 nm wire next to the pin rather than on it. ``check-bank-strip`` still
fails, so R12 stays open with 388. The worst slack at global routing was
136 ps against 131 ps on ``a8a03f4``.

We also read the final DEFs with the kit's own abstract for the bank and ran
the router's checker on them. The layout of ``a8a03f4`` gave 1,163 markers,
the second layout 864: one short with the obstruction at each of the 368
lying pins, 41 other markers against the lying banks' obstruction, 424 against
their VDD and VSS stripes, and 31 spacing markers between routes just outside
the upright banks and their obstruction. Sign-off's configuration must keep
naming the derived abstract, and ``flow/bank_lef.tcl`` stays.

Not run
-------

Timing, power, drop and LVS were not run on these layouts. The whole sign-off
is still to be run.
