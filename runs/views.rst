Hand-off views of both databases
================================

Runs: ``make -o gds views views-check`` on commit ``c88579b``, with
``VIEWS_FROZEN_FROM`` and ``VIEWS_ECO_FROM`` pointed read-only at the main
build's routed database (layout inputs of ``a8a03f4``) and ``VIEWS_ECO_KIT``
empty. Then ``make views-set views-check-set VIEWS_SET=eco`` on the same
database with ``VIEWS_ECO_KIT`` at a scratch copy of the updated kit (banned
cells, 12% more capacitance on M2 to M7), made by the ECO's kit-update script.
Both sets took 3 minutes 52 seconds at 4 threads on a loaded machine, and the
ECO set with the kit copy 2 minutes.

The ECO's database was not yet part of the build when these ran, so the frozen
database stood in for it. Those views test the plumbing and the updated rules,
not the ECO. A trial ECO database was read back afterwards (below).

Frozen views
------------

The views in ``build/views/frozen`` are byte for byte those that the previous
``flow/views.mk`` wrote into ``build/views`` from the same database (all 12
files compared with ``cmp``).

The new read-back judges each view against the database::

    abstract: 189 pins with 202 shapes, pins on layers: M5 37 M4 150 M9 2
    abstract: 40 obstructions on 20 layers, the layout uses routing layers M1 M2 M3 M4 M5 M6 M7 M8 M9
    abstract: pins, size and obstructions agree with the layout
    model: slow, output setup, largest difference -0.44 ps at scan_out[5] (layout slack 105.97 ps)
    model: slow, 364 port checks within 2.0 ps of the layout
    netlist: sunshine_dfa_slow.spef, 0 loaded drivers unannotated, 266 unused outputs

The model check times each corner's Liberty model inside a chip-level wrapper,
with the functional SDC as the model was written (no driving cells, port
delays from the clock pins), and compares the setup and hold slack of every
port with the layout's own, timed from its SPEF. The 266 drivers without
parasitics have no load: 234 unused carry outputs of full adders and 32 spare
bits of the class maps' read data.

==========================================  ===========  ===========  ===========
Figure                                      SS           TT           FF
==========================================  ===========  ===========  ===========
largest model difference, 364 port checks   0.44 ps      0.60 ps      0.24 ps
``clk_core`` mean arrival at registers      294.1 ps     221.1 ps     179.7 ps
``clk_pkt`` mean arrival at registers       145.9 ps     109.7 ps     88.8 ps
``rst_core_n`` bound (1000 ps), slack       940.9 ps     959.4 ps     968.0 ps
==========================================  ===========  ===========  ===========

The arrivals count from an ideal edge at the clock pin. The sign-off SDC drives
the pin with a BUFx4, which put the mean 8 ps later on ``clk_core`` and 23 ps
later on ``clk_pkt`` at SS in a scratch session.

Updated kit on the stand-in
---------------------------

With the kit copy, the extraction takes the scaled rules, and every view that
rests on parasitics moves as expected, while the abstract is unchanged.

===========================================  ===========  ===========
Figure (SS)                                  Frozen kit   Updated kit
===========================================  ===========  ===========
total net capacitance in the SPEF            112.93 pF    126.49 pF
``clk_core`` mean arrival at registers       294.1 ps     303.4 ps
``clk_pkt`` mean arrival at registers        145.9 ps     149.5 ps
largest model difference                     0.44 ps      0.46 ps
banned cells in the netlist                  (no list)    8,713
===========================================  ===========  ===========

The netlist check then fails, as it must on the frozen database::

    netlist: 8713 instances of 51 banned cells: AOI211x1_ASAP7_75t_L 101 OAI22x1_ASAP7_75t_L 128
      AOI22x1_ASAP7_75t_L 5 OAI22x1_ASAP7_75t_SL 20 BUFx2_ASAP7_75t_L 8452 CKINVDCx5p33_ASAP7_75t_L 6 BUFx2_ASAP7_75t_SL 1
    netlist: FAIL banned cells in use: ...

Trial ECO database
------------------

A trial ECO database, built from the ECO scripts before they were committed,
was read back the same way (``make views-set views-check-set VIEWS_SET=eco``
with ``VIEWS_ECO_FROM`` and ``VIEWS_ECO_KIT`` at its results and kit copy, and
``BUILD`` at a scratch folder). Every check passed in 2 minutes::

    abstract: pins, size and obstructions agree with the layout
    model: slow, output setup, largest difference -0.45 ps at scan_out[5] (layout slack 93.04 ps)
    netlist: 76298 instances, 77241 nets, 187 ports
    netlist: 0 instances of 51 banned cells:

Its abstract and scan chain report are byte for byte the frozen database's,
its SPEF holds 126.73 pF at SS, and its clocks reach the registers 302.3 ps
(``clk_core``) and 148.4 ps (``clk_pkt``) after their pins at SS. The largest
model difference at any corner was 0.60 ps.

Checks on bad inputs
--------------------

Each new check was run once on a bad input in a scratch folder, and failed.

=============================================  ===================================================
Bad input                                      What the check printed
=============================================  ===================================================
abstract with ``clk_core`` moved one track     ``FAIL clk_core has 1 shapes in the abstract that
                                               differ from its 1 in the layout``
abstract without its M6 obstruction            ``FAIL M6 is used in the layout but not blocked in
                                               the abstract``
fast model read back against the slow layout   344 port checks beyond 2.0 ps, the first
                                               ``FAIL slow m_axis_tlast setup: 545.85 ps at the
                                               model, 411.65 ps in the layout``
frozen netlist with the updated kit's list     ``FAIL banned cells in use`` (above)
=============================================  ===================================================

Not checked
-----------

- The clock pins' own arcs in the models (insertion delay, pulse width and
  period) are not compared with the layout.
- The resets are left out of the model comparison. Their bound is a
  ``set_max_delay -ignore_clock_latency``, which a check arc of the model
  cannot hold. In a scratch run with them included, the model read 130 ps
  more slack on them at SS than the layout, about the clock's insertion delay.
  The layout's own figure is in the table above.
- The GDS view is a copy of the flow's merged GDS, which sign-off checks. The
  SDC views are not read back, and the scan chain file is traced by the same
  script that ``check-scan-final`` judges.
- The committed ECO database, whose views ``make views`` will write once
  ``VIEWS_ECO_FROM`` names it, and its sign-off.

Both databases in the whole run
-------------------------------

In the sixth whole sign-off run, on the frozen commit ``909bccf``, ``make
signoff`` wrote both sets of views from their own databases, the ECO set from
the ECO layout with the updated kit, and ``make views-check`` passed on both:
the abstracts agree with their layouts, all 364 port checks of each corner lie
within 2.0 ps of the layout, every loaded driver has parasitics, and the ECO
netlist holds none of the 51 banned cells. The clocks reach their registers as
follows (mean arrival from the clock pin, in ps):

==============  ======  ======  ======  ======  ======  ======
Clock           Frozen                  ECO
--------------  ----------------------  ----------------------
\               SS      TT      FF      SS      TT      FF
==============  ======  ======  ======  ======  ======  ======
``clk_core``    305.4   227.2   183.1   313.6   233.1   187.7
``clk_pkt``     150.4   112.7   91.1    153.8   115.2   93.1
==============  ======  ======  ======  ======  ======  ======

Release 1.1
-----------

In the seventh whole run (``make release`` on ``48ca165``) both sets of views
were written from their own databases, and ``make views-check`` passed on
both. The abstracts agree with their layouts (189 pins, 40 obstructions on 20
layers), all 364 port checks of each corner lie within 2.0 ps of the layout,
every loaded driver has parasitics, and the ECO netlist holds none of the 51
banned cells. On the new floorplan, with ``clk_core`` entering at the middle
of the south edge, its mean arrival at SS is 54.5 ps earlier than in release
1.0 (305.4 ps), and that of ``clk_pkt`` 8.3 ps later:

==============  ======  ======  ======  ======  ======  ======
Clock           Frozen                  ECO
--------------  ----------------------  ----------------------
\               SS      TT      FF      SS      TT      FF
==============  ======  ======  ======  ======  ======  ======
``clk_core``    250.9   184.8   147.7   257.4   189.4   151.3
``clk_pkt``     158.7   120.7   99.1    162.8   123.9   101.9
==============  ======  ======  ======  ======  ======  ======

Release 1.2
-----------

In the eighth whole run (``make release`` on ``90a0afd``) both sets of views
were written from their own databases again, and ``make views-check`` passed
on both: the abstracts agree with their layouts (189 pins, 40 obstructions on
20 layers), all 364 port checks of each corner lie within 2.0 ps of the layout
(at most 0.50 ps at SS on the frozen database), and every loaded driver has
parasitics. The abstract, the pins and the clock pins' places are those of
1.1. The mean arrival of ``clk_core`` at SS is 2.7 ps later than in 1.1 and
that of ``clk_pkt`` 1.0 ps later:

==============  ======  ======  ======  ======  ======  ======
Clock           Frozen                  ECO
--------------  ----------------------  ----------------------
\               SS      TT      FF      SS      TT      FF
==============  ======  ======  ======  ======  ======  ======
``clk_core``    253.6   186.7   149.1   260.3   191.3   152.7
``clk_pkt``     159.7   121.4   99.7    163.8   124.5   102.3
==============  ======  ======  ======  ======  ======  ======

Release 1.3
-----------

In the ninth whole run (``make release`` on ``3b401f7``) the frozen and ECO
views were written again from databases that equal release 1.2's, and the 1 GHz
grade's views were written from its own database into
``build/1ghz/views/1ghz``, with the updated kit's layer RC, extraction rules
and banned list. ``make GRADE=1ghz views-check`` passed: the abstract agrees
with the layout (189 pins with 202 shapes, 40 obstructions on 20 layers, the
die of the 900 MHz slice), all 364 port checks of each corner lie within
2.0 ps of the layout (at most 0.82 ps, at SS on ``s_axis_tkeep[1]``), every
loaded driver of the 70,638 instances has parasitics, and the netlist holds
none of the 51 banned cells. The grade's mean clock arrivals, from an ideal
edge at the pin:

==============  ======  ======  ======
Clock           1 GHz grade
--------------  ----------------------
\               SS      TT      FF
==============  ======  ======  ======
``clk_core``    265.1   194.4   154.9
``clk_pkt``     118.6   88.5    71.4
==============  ======  ======  ======

Its ``clk_core`` arrives 11.5 ps later than the frozen database's at SS and
its ``clk_pkt`` 41.1 ps earlier. Both trees were built anew on the grade's own
placement, and we did not look further into the ``clk_pkt`` difference. The
views of the two grades differ in every timing figure and must not be mixed.
