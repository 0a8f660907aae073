Threshold mix, utilization and clock tree of the routed layout
==============================================================

Run: the routed database of ``179af30`` (``make gds`` in the main build,
``6_final.odb`` with ``6_final.spef``), whose RTL and layout scripts are those
of ``a8a03f4``, the fifth whole sign-off run. The checks of ``5407901`` read it
from another checkout, without rebuilding it::

    make -o gds check-vt-utilization check-clock-tree-final BUILD=/var/cache/sunshine/build

The CI checks measure the same targets after global placement. These take
them on the database that is handed off, with the tree, repair, hold buffers
and fill in.

Threshold mix
-------------

``checks/vt_utilization.tcl`` counts the cells of the design: logic, flops,
clock cells and ties. Taps, end caps, fill and decap cells are counted apart,
because they only hold the wells or fill gaps in the rows. Every share stays
far under the specification's cap of 25% of cells. The standard cells include
8,979 taps and 157,123 fill and decap cells, of which 1,859 are SLVT.

==========================================  ========  =====  ======
Cells                                       Count     SLVT   Share
==========================================  ========  =====  ======
cells of the design                         75,701    1,530  2.0%
the same, by area (12,474.0 um2)                             1.2%
all standard cells, taps and fill included  241,803   3,389  1.4%
==========================================  ========  =====  ======

The share moves with the repair steps. Running the same script on the earlier
databases of the same build gives:

=====================  ======  =====  ======
Database               Cells   SLVT   Share
=====================  ======  =====  ======
floorplan              59,711  3,058  5.1%
global placement       64,526  3,551  5.5%
detailed placement     64,651  3,652  5.6%
clock tree             72,954    593  0.8%
detailed route         75,701  1,530  2.0%
final                  75,701  1,530  2.0%
=====================  ======  =====  ======

Utilization of the L
--------------------

The core of the L is the core's bounding box less the notch, which keeps the
die's margin along its edges. It is 75,510.5 um2, against 92,387.5 um2 for the
bounding box. Rows cover 39,826.8 um2 of it and the 14 macros 29,015.3 um2.
The remaining 6,668.4 um2 has neither rows nor macros.

=====================================  ===========  ============
Area counted                           um2          Share of L
=====================================  ===========  ============
cells of the design and macros         41,489.3     54.9%
the same with taps                     41,751.1     55.3%
the same with fill and decap cells     68,842.1     91.2%
=====================================  ===========  ============

The floorplan was sized for the specification's 53% and starts at 53.0% with
the synthesized cells. Placement brings it to 53.7%, the tree to 54.6% and
routing repair to 54.9% (12,474.0 um2 of cells, the area that the run table
gives). Fill and decap cells take whatever the rows leave, so with them the
rows are full and the figure only shows how much of the L has rows.

Clock tree
----------

``checks/clock_tree.tcl`` now times one corner a session (``CORNER=slow`` or
``fast``, with that corner's LVT and SLVT libraries and the macros' views).
With both corners loaded, the timer's arrivals can mix slow and fast delays.
The sinks are the clock pins of the flops and of the macros. The derates are
cleared, so that the skew is the tree's own. The insertion minimum is the
earliest early arrival and the maximum the latest late arrival, as
``report_clock_latency`` gives them, and the skew is their difference. Even
without derates the early and late arrivals of one pin differ by 14 to 24 ps at
the slow corner, from the loads and slews that each side takes, so the spread
of the late arrivals alone is listed as well. Our bar is 10% of the period for
every sink of a clock.

========  ======  =========  ======  =========  =========  ====  ======  =====
Clock     Corner  Sinks      Count   Insertion  Insertion  Skew  Late    Limit
                                     min (ps)   max (ps)   (ps)  spread  (ps)
========  ======  =========  ======  =========  =========  ====  ======  =====
clk_core  SS      flops      16,981  279.7      347.6      67.9  50.2    111.1
clk_core  SS      macros     14      279.3      340.3      61.0  51.8
clk_core  SS      all sinks  16,995  279.3      347.6      68.3  59.2    111.1
clk_pkt   SS      flops      738     162.8      185.3      22.5  13.1    125.0
clk_pkt   SS      macros     2       175.1      186.6      11.5  2.7
clk_pkt   SS      all sinks  740     162.8      186.6      23.8  14.4    125.0
clk_core  FF      flops      16,981  175.3      218.8      43.5  34.2    111.1
clk_core  FF      macros     14      178.6      210.3      31.7  26.5
clk_core  FF      all sinks  16,995  175.3      218.8      43.5  35.0    111.1
clk_pkt   FF      flops      738     95.0       109.4      14.4  9.5     125.0
clk_pkt   FF      macros     2       102.2      109.6      7.4   2.8
clk_pkt   FF      all sinks  740     95.0       109.6      14.6  9.7     125.0
========  ======  =========  ======  =========  =========  ====  ======  =====

Every row passes. The earlier script, with both corners in one session and the
parasitics read once for both, gave the same arrivals on this layout: the late
arrivals at SS spread from 297.4 to 347.6 ps (50.2 ps) and the early ones at
FF from 175.3 to 209.2 ps (33.9 ps). It paired late arrivals with late and
early with early, so its skew was the late spread at SS and the early spread at
FF.

Checks seen to fail
-------------------

Each check was run on bad inputs, made as scratch databases in our own build
folder and not kept:

- Every third LVT cell of the design swapped for its SLVT twin (24,613 swaps,
  cells under ``dont_touch`` left alone): ``FAIL slvt_share: 26143 SLVT of
  75701 cells (34.5%, at most 25%)``, exit 1.
- The die set to its bounding box, so that the L is lost: ``FAIL outline: the
  die has no inner corner, so the L cannot be formed``, exit 1.
- A missing database, for both scripts: ``FAIL cannot read the database``, and
  ``make`` stops with an error after trying both corners.
- The clock-tree check on the placed database before the tree (``3_place``):
  ``FAIL clk_core: the port drives 2934 pins directly, so no tree is built``,
  and 13,865.2 ps of skew on ``clk_core``, exit 1. Without ``CORNER`` it stops
  with ``FAIL CORNER must be slow or fast``.

Not checked: the utilization has no bar of its own after placement, and the
script fails only when the L or its areas cannot be formed, or when fill would
take more than the whole L.

The frozen layout
-----------------

The whole sign-off run of ``909bccf`` (``make signoff`` from a clean clone)
ran both checks on the frozen layout, which has the clock gates of
``ff6f734``, the chains ordered along the clock tree and the banks' access
windows. The SLVT share rose with repair on the new layout but stays far under
the cap.

==========================================  =============  =============
Figure                                      ``179af30``    ``909bccf``
==========================================  =============  =============
SLVT share of the design's cells            2.0%           4.7% (3,260 of 69,205)
SLVT share by area                          1.2%           2.4%
utilization of the L, cells and macros      54.9%          54.3%
the same with taps                          55.3%          54.6%
the same with fill and decap                91.2%          91.2%
==========================================  =============  =============

==========  ======  ================================  =========  ========
Clock       Corner  Insertion min / mean / max (ps)   Skew (ps)  Limit
==========  ======  ================================  =========  ========
clk_core    SS      291.0 / 333.1 / 374.5             83.5       111.1
clk_pkt     SS      166.9 / 183.3 / 190.6             23.7       125.0
clk_core    FF      178.0 / 202.5 / 224.6             46.5       111.1
clk_pkt     FF      97.8 / 107.0 / 111.6              13.8       125.0
==========  ======  ================================  =========  ========

The memories' clock pins reach within 96.7 ps of the registers on
``clk_core`` at SS. The tree's skew on ``clk_core`` grew from 68.3 to 83.5 ps
at SS, and we have not traced why. Every row passes.
