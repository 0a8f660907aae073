Stage 1's bank rank, and scan_en in shift mode
==============================================

Two faults needed a change of RTL and of constraints, and all three databases
were laid out again from the mended RTL.

The bank rank
-------------

Stage 1 grants at most four of the eight bank winners, ranking each
requesting bank by its distance after a rotating pointer. The rank compared
``3'(j - int'(pointer)) < 3'(b - int'(pointer))``. A size cast keeps the
signedness of its operand (IEEE 1800-2017, section 6.24.1), so both sides were
signed 3-bit numbers and the banks four to seven places after the pointer
ranked ahead of those zero to three places after it. The grant therefore
started at pointer + 4, while the next pointer was formed as if it started at
the pointer. With banks pointer + 4 to pointer + 7 all requesting, the same
four banks won in every cycle. A flow alone in another bank then starved, and
once the younger segments' records had filled the match buffer the oldest
segment could not go on and the block stopped with ``s_axis_tready`` low.

The distances are now unsigned 3-bit numbers (``eb109ca``). Every other size
cast of a signed expression that is ordered or compared, a loop index or a
parameter against an unsigned field, now casts an unsigned value. Those gave
the right result before, since the other operand was unsigned.

The testbench's review run gained two steps, and ``make bench-48`` runs both
on a slice of 48 contexts:

- Bank share: a flow alone in a free bank beside four banks kept busy in every
  cycle, for each of the 70 choices of the four, with its match records held
  at ``m_axis`` to ``CONTEXTS`` + 16 core cycles apart plus two ``clk_pkt``
  cycles.
- Bank storm: the oldest segment's flow alone in bank 5, accepting on every
  byte, while all-accepting flows in banks 0 to 3 fill the match buffer. Every
  record must leave, and the input must have stalled.

=========================  ==============================================  =======================================
Run                        RTL before the mend (``352ba8a``)               Mended RTL
=========================  ==============================================  =======================================
bank share, 32 contexts    fails for the 8 choices of four consecutive     passes, longest gap 9.0 core cycles
                           banks, gaps of 185.6 to 207.0 core cycles
bank storm, 32 contexts    "no record for 6000 cycles while 1462 are       passes, 320 records
                           owed" after 17 records
bank share, 48 contexts    fails, gaps of 211.5 to 232.9 core cycles       passes, longest gap 9.0 core cycles
                           (limit 66.3)
bank storm, 48 contexts    "no record for 6000 cycles while 1726 are       passes, 320 records of flow 45
                           owed"
=========================  ==============================================  =======================================

Only the 8 choices of four consecutive busy banks catch this fault. The other
62 guard against other arbitration faults, and each choice tries one free bank
for the lone flow, the one farthest from the busy four. The gap on the old RTL
ends when the busy traffic ends, so it reads about 200 cycles rather than
"forever". The 48-context build runs only these two steps, in the simulator,
with one seed. The random-table stops at 48 contexts that first showed the
fault (300 segments of 1 to 8 bytes, every entry accepting) were not
reproduced.

scan_en in shift mode
---------------------

The shift constraints held ``scan_en`` at 1 by case analysis and the
functional ones at 0, and the layout's constraints set no input delay, so no
mode timed it. Shift mode now gives it the scan ports' budget, 0 to 4.0 ns,
against both clocks, and the layout's constraints give it 0 ps for setup and
hold, so that hold repair sees its paths.

The first try timed it against both clocks alone. A ``scan_en`` edge launched
by ``clk_core`` then reached ``clk_pkt`` registers under the 1,000 ps bound of
the functional crossings and failed shift setup by 3.7 ns. False paths for
those two pairings passed our own timing, but sign-off's ``constrained`` check
counts them as unbounded crossings::

    fail crossings/shift: clk_core to clk_pkt: no bound on the paths to clockgate$_1/SE, clockgate$_10/SE and 851 more; clk_pkt to clk_core: no bound on the paths to clockgate$_1000/SE, clockgate$_1001/SE and 18919 more

Both domains shift at 10 ns and the tester changes ``scan_en`` once a shift or
capture, so the two pairings are now bounded by one shift cycle
(``set_max_delay -ignore_clock_latency`` of 10,000 ps through ``scan_en``),
which takes precedence over the functional crossings' bound. ``constrained``
then passed with 19 of 19 items on the 900 MHz frozen layout.

The first release run then failed ``crossings`` on the frozen layout::

    fail unlisted/shift: 4 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_reset.u_core_reset_in_core.stage1 (clk_core), rst_core_n (asynchronous) to u_reset.u_core_reset_in_pkt.stage1 (clk_pkt), rst_pkt_n (asynchronous) to u_reset.u_pkt_reset_in_core.stage1 (clk_core) and 1 more.

With ``scan_en`` held at 1 the raw resets' paths into the synchronizers ran
through the scan flops' data inputs and were blocked in shift mode. Sign-off
now takes ``scan_en`` as 0 there and sees them, while the resets' entry named
the functional mode only. Each configuration has a second reset entry for
shift mode with its reason (``fdc9d2e``), and ``crossings`` passed on the same
layout in 77 s. The release run was stopped, and the whole sign-off ran again
on a clean clone of ``b8ec320``, which holds that change and the record runs'
figures of ``9392658`` (runs/signoff.rst, tenth whole run).

Hold after detailed routing
---------------------------

Hold repair runs on global-route estimates. On the first layout of the mended
RTL the flow's last estimate was +10.0 ps, but the extracted layout missed hold
by 4.1 ps at FF on ``scan_in[6]`` into the first flip-flop of chain 6
(``u_segment_table.entry_done[55]``), whose clock arrives 26 ps after the mean
from which the port's budget counts. A hook after detailed routing
(``flow/route_hold.tcl``) now extracts the routed layout, puts a buffer in
front of every endpoint under the margin, legalizes it among locked cells and
routes the changed nets again. With a margin of 5 ps it took the 900 MHz
layout from -5.0 to +9.2 ps (one buffer) and the grade's from -6.1 to +7.5 ps
(two buffers), but the final layout of the grade still read +3.5 ps on
``scan_in[10]`` into ``u_walker.u_scheduler.mask[241]``, whose clock arrives
55 ps after the mean. The hook had kept the reference register of the port
budgets that the clock-tree stage chose, which the routed clock wires moved,
so it saw that path 3 ps better than the final layout did. It now reads the
constraints again after each extraction, and its margin is 8 ps.

The three layouts
-----------------

All three databases were built again from the mended RTL with the new
constraints, by the unchanged flow plus the hook: the 900 MHz frozen layout,
its kit-update ECO (``eco/eco.tcl``, unchanged) and the 1 GHz grade, whose
pins are copied from the new frozen layout. Synthesis gives 59,816 cells
(sign-off's ``size`` figure, 59,507 before). The trial build on ``9392658`` and the release build on
a clean clone of it gave the same DEF files (MD5
``f3c5b8bf186b3531c0448f09fdbeb735``, ``e9bafae813aa1d9574eb47c7fe840a7d`` and
``d1285792278a4b038ee58c9f334d31aa``).

Before the whole run, sign-off's slack check alone on the trial build gave
setup +146.2, +152.0 and +138.4 ps at SS and hold +8.8, +9.1 and +8.7 ps at FF
(frozen, ECO, grade), where ``make layout-slack`` read +9.2 ps for the frozen
layout and +3.5 ps for the grade at FF, on the flow's extraction.

The whole sign-off on that clone rebuilt the same DEF files and gave SIGNOFF
PASS on all three configurations: setup +146.2, +152.0 and +138.4 ps at SS,
hold +8.8, +9.1 and +8.7 ps at FF. The bench gave 3.818 bytes a cycle (3.830
in the grade at 1,000/800), 3.804 and 3.814 before the mend, and its review
run, with the two new steps, passed in every configuration, on the RTL and on
the synthesized and routed netlists. Of the own checks
all passed but the clock-tree window, which one memory clock pin misses on
each database, by 1.2 ps (frozen), 2.9 ps (ECO) and 11.8 ps (grade), and
which ``signoff/pending`` lists with its cause.
