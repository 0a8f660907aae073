Scratch pair: upright banks on the kit's abstract
=================================================

The next floorplan stands all eight transition banks upright in face-to-face
pairs, and sign-off's routing check had not yet seen an upright pin against
the kit's own abstract (review finding R24). We built one such pair on a
scratch die and ran sign-off's routing, macros and DRC checks on it. The
kit's abstract passes with no access aid at all.

The scratch die
---------------

``make scratch-pair`` (``runs/scratch_pair/``) lays out a die of 80 x 205 um
with two instances of ``fakeram7_2048x39`` on the kit's abstract. Each of the
92 signal pins of each bank goes through its own buffer (BUFx2, RVT) to a
port on the south edge, and global placement puts the 184 buffers where it
likes.

==========  ===========  ============  ==================  ==================
Instance    Orientation  Pins          x (um)              y (um)
==========  ===========  ============  ==================  ==================
west_bank   FN           east edge     15.000 to 35.330    34.032 to 200.632
east_bank   N            west edge     43.830 to 64.160    34.032 to 200.632
==========  ===========  ============  ==================  ==================

The channel is 8.5 um between the pin edges, as in the plan's bank row. The
grid has M1 and M2 rails, M5 straps (0.12 um at a 5.4 um pitch) and M6
straps, an M5 VDD and VSS pair of its own at the channel centre, and the
banks' M4 supply pins joined to M5. The flow is OpenROAD-flow-scripts on the
router at four threads, with ``flow/bank_access.tcl`` before global routing,
as in the block. It takes about 40 s. Sign-off reads a DEF written from the
final database, as for the block, so a blockage that the flow adds is judged
too. The flow's own final DEF drops blockages, which hid them in our first
trial run.

The router reaches every pin the same way. A VIA45 stands about 150 nm out in
the channel, and an M4 wire runs from it along the pin's track and ends on the
pin's inner edge. At ``east_bank`` ``rd_out[5]`` the pin is x 43.830 to 43.854
and the wire x 43.680 to 43.854. No metal of the pin's net goes past the pin
into the bank.

Results
-------

Each variant was run with ``signoff run runs/scratch_pair/scratch_pair.toml
-D variant=NAME --only routing,macros,drc --out build/scratch_signoff_NAME
-j 4``.

=======================================  ==========  ===========  ===========  ===========  ====================================
Variant                                  Router      routing      macros       drc          Markers by rule
                                         at the end
=======================================  ==========  ===========  ===========  ===========  ====================================
``kit``: kit's abstract, no aid          0           PASS, 5 of   PASS, 7 of   PASS, 3 of   none
                                                     5            7            3
``kit``, DRC windows of ``--seed 2``     \-          \-           \-           PASS         none
``strip``: M4 blockage 0.1 um deep,      0           FAIL, 4 of   \-           \-           Lef58EolKeepOut/M4: 368
closed up to every pin, in the DEF                   5
=======================================  ==========  ===========  ===========  ===========  ====================================

The ``kit`` run gave::

    PASS  routing      5 of 5 items passed, 40 s
            pass opens: 0 of 370 signal nets open
            pass rules: 0 violations
            pass shorts: 0 shorts
    PASS  macros       7 of 7 items passed, 63 s
            pass lef/fakeram7_2048x39: 0 differences from the LEF that the layout was made with
    PASS  drc          3 of 3 items passed, 220 s
            note: the deck ran on 36 of the die's 168 windows; --seed draws others
            note: 6299 markers lie in 6 rules that stock blocks break too, and are not judged

The ``strip`` trial (``runs/scratch_pair/strip_closed.tcl``) puts back the
M4 strip that release 1.0 closed right up to its upright pins, as a routing
blockage, on top of the kit's abstract. The router again finished with no
violation, but sign-off gave::

    FAIL  routing      4 of 5 items passed, 79 s
            fail rules/Lef58EolKeepOut/M4: 368 in .../routing/violations.txt:
            clknet_leaf_0_east_bank_clk and obstruction: and obstruction: at 43.854 198.720 um,
            clknet_leaf_0_east_bank_clk and obstruction: and obstruction: at 43.854 198.744 um, ...

That is two markers at each of the 184 pins, at the pin's inner edge level
with its lower and upper side, the same pattern as the 736 markers of the
first 1.0 layout (two at each of its 368 upright pins, runs/bank_strip.rst).

Cause
-----

The M4 rule is ``EOLKEEPOUT 0.025 EXTENSION 0.048 0.02425 0.048 CORNERONLY``.
As we read it, a wire end narrower than 25 nm keeps a region 48 nm ahead of
it and about 24 nm to each side, and with ``CORNERONLY`` only a corner of
another shape inside that region counts. The kit's obstruction is one rectangle over the
whole bank, pins included, so the region ahead of a wire that ends on a pin
lies inside the obstruction with no corner of it anywhere near. The check
does not count the obstruction over the pin as a foreign shape, and neither
the kit's rules nor the check is at fault. A blockage closed up to the pin
leaves a notch as large as the pin, and the notch's two inner corners sit at
the wire's end, inside the keepout. That is what 1.0's fence did, because the
main Makefile writes sign-off's DEF from the final database, which keeps the
flow's blockages. The fence opened 60 nm beside each pin moved those corners
out of the region, which is why the second 1.0 layout passed.

Decision
--------

The block uses the kit's abstract for the router and for sign-off, with no
access aid. ``flow/bank_access.tcl`` now adds no blockage. It stops the flow
when a bank is not N or FN, or when the abstract's obstruction does not cover
the whole bank, so that a derived abstract cannot come back unnoticed. On the
placed database of the frozen 1.0 layout it stops with "the abstract of
fakeram7_2048x39 is not the kit's". ``flow/bank_lef.tcl`` is removed. Any
later blockage beside the pins would fail the routing check in the same way
unless its corners stay well clear of the pin (1.0 needed 60 nm, and 25 and
36 nm were not enough).

Strip check
-----------

``checks/check_bank_strip.tcl`` still measures every routed shape against the
kit's abstract. It now takes upright banks only and has no allowance for via
pads. It fails a bank that is not N or FN, pins off the west or east edge, or
a database whose bank obstruction is not the kit's. ``BANK_COUNT`` sets the
number of banks (8 by default). ``make scratch-pair-strip`` runs it on the
scratch pair, then on a copy with one M4 wire carried 60 nm past
``east_bank`` ``rd_out[5]`` (``runs/scratch_pair/strip_wire.tcl``), where it
must fail.

=====================================  =========  ==================================================
Input                                  Verdict    Lines
=====================================  =========  ==================================================
scratch pair, ``kit``                  PASS       92 on signal pins, 1736 on supply stripes,
                                                  0 findings (each bank)
same, with the wire drawn in           FAIL       ``M4 special wire, net net139, box 43.830 42.960
                                                  43.914 42.984, 84 nm from the pin edge, past the
                                                  edge of pin rd_out[5]``
1.0 strip layout (lying banks,         FAIL       16 checks failed: four orientations (R270, MXR90),
derived abstract)                                 eight obstructions not the kit's, 746 findings
                                                  at the lying banks
=====================================  =========  ==================================================

Not run
-------

- Timing, power, drop, grid, antenna and LVS were not run on the scratch pair.
- The DRC deck ran on 36 of 168 windows with each of two seeds, so part of the
  die was never checked. Among the markers that sign-off does not judge, the
  channel holds 6 M4.S.5 and 18 M5.S.5 markers (and via-enclosure markers).
  None lies on a pin, and we did not look at them further.
- The scratch pair has one channel, RVT buffers and every port on the south
  edge. It holds none of the block's hold buffers, and its channel is less
  crowded than the block's will be.
- The block's new floorplan has not been laid out, so all eight banks on the
  kit's abstract have yet to meet sign-off in the whole layout.
