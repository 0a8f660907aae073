Hold buffers cut at their causes
================================

Release 1.1 (commit ``1972bd7``, frozen layout of ``48ca165``) carried 3,486
hold buffers in its frozen layout, 5.0% of its placed cells, and 3,586 in the
ECO layout. runs/hold_buffers.rst had cut the scan class at its cause and left
the functional classes unread. This record reads them, on 1.1's frozen layout
and without changing it, and then follows the changes that they justify.

Diagnosis on the frozen layout of 1.1
-------------------------------------

Runs, reading only, on the release build of ``48ca165`` (``make release`` on a
clean clone, the database and parasitics of its final stage):

- ``checks/hold_buffers.tcl`` (``make hold-buffers``) on the tree, global-route
  and final databases, for the count by class and stage;
- ``checks/hold_causes.tcl`` (``make hold-causes``, new) at the fast corner and
  again at the slow corner for the port registers;
- the router's own logs of the tree and global-route stages.

``checks/hold_causes.tcl`` takes each hold buffer forward, through buffers and
inverters, to the pin it pads. For a pin inside a path (a gate's input) it
takes the end of the worst hold path through it. For each padded end it times
the worst hold path in the flow's constraints (the ones hold repair worked
against: ``scan_en`` free, 18 ps of hold uncertainty at the memories' clock
pins), with the routed parasitics, one corner in the session, and takes it
apart:

- the launch clock arrival (early) and capture clock arrival (late);
- their common clock point, the first driver on both clock paths counted from
  the register, through buffers and clock gates;
- the skew below that point without derate, and the share of the arrival
  difference that the 0.95 and 1.05 derates add below it;
- the data path's own delay from the launch clock pin, without the cell delays
  of the hold buffers on it, the end pin's hold time and the uncertainty;
- the slack that the path would have without its hold buffers ("bare").

Ends are grouped by the names of launch and capture with every index replaced
by ``*``. A group's cause is the largest of three terms: skew, derate, and
hold time plus uncertainty beyond the data path's own delay ("hold time"). A
group launched by an input port is counted apart ("port"), since the port
launches at the registers' mean arrival through its input delay. The script
fails when the database holds no hold buffers (run on the placed database:
``FAIL hold_causes: the database holds no hold buffers``, exit 1), when a
hold buffer drives nothing or reaches no end pin, and when the database or
parasitics cannot be read (``SPEF_FILE`` pointing nowhere: exit 1).

Hold buffers by stage and class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============================  ==========  ============  =========
Class (``make hold-buffers``)    Tree stage  Global route  Final
===============================  ==========  ============  =========
scan                             105         142           142
crossing                         3           4             4
functional, registers            1,180       2,623         2,623
functional, memories             400         717           717
all                              1,688       3,486         3,486
===============================  ==========  ============  =========

Hold repair at the tree stage found 847 ends under the 10 ps margin and
inserted 1,688 buffers. At global route, on the routes' parasitics, it found
403 more and inserted 1,704, and 94 more after the repeated slew repair. Half
the count comes from the second stage, on ends that the first stage had met
by a few ps.

The tree
~~~~~~~~

``clk_core`` has 16,981 sinks behind a trunk of three held buffers (43.6 ps at
FF) and a tree of depth 7 to 9 with 1,342 leaf buffers. Most registers sit
behind one of 2,027 clock gates, each with a small tree of its own below it.
The tree builder balances the gates' inputs against the depth behind them, so
the common point of two registers behind different gates is usually the
trunk's last buffer or a second-level branch. At FF the registers' clock
arrives at 172.0 ps on average (288.4 ps at SS, late arrivals with derate).

The 20 largest groups
~~~~~~~~~~~~~~~~~~~~~

Fast corner, medians over each group's ends (ps). Launch and capture are the
clock arrivals; skew and derate are below the common point; data is the data
path's own delay from the launch clock pin; bare is the slack without the hold
buffers, worst and median. Uncertainty is 8 ps at registers and 18 ps at the
memories' clock pins in the flow's constraints.

===  =================================================  =====  ====  ======  =======  ====================  =====  ======  =====  =====  ===============  =========
#    Launch -> capture                                  Bufs   Ends  Launch  Capture  Common point (late)   Skew   Derate  Data   Hold   Bare             Cause
===  =================================================  =====  ====  ======  =======  ====================  =====  ======  =====  =====  ===============  =========
1    context ``next_word`` -> ``current_word``          1,681  995   149.7   176.3    trunk, 109.6          +6.5   6.5     37.2   7.0    -27.9 / +9.8     derate
2    ingress ``buffer_data`` -> byte buffer wdata       402    64    104.7   123.6    clk_pkt root, 25.9    +6.5   9.0     46.8   50.0   -43.1 / -36.8    hold time
3    ``s_axis_tdata`` -> ingress ``buffer_data``        224    64    port    121.9    none                  n/a    5.8     116.5  5.0    -20.5 / -18.3    port
4    record queue ``entry_data`` -> match buffer wdata  165    57    139.7   171.9    trunk, 43.6           +14.6  11.4    84.1   50.0   -21.2 / -6.6     skew
5    lane ``stage4`` -> ``stage5``                      145    71    138.8   168.8    trunk, 43.6           +12.7  11.1    39.1   7.0    -20.7 / +5.8     skew
6    context ``start_row`` -> ``state_row``             137    58    146.8   177.4    trunk, 43.6           +13.6  12.0    50.1   6.8    -4.0 / +10.6     skew
7    lane ``stage3`` -> ``stage4``                      91     77    142.9   168.5    level 2, 69.0         +6.1   8.9     38.4   6.2    +0.3 / +11.0     derate
8    record queue ``landing_data`` -> ``entry_data``    81     77    136.7   168.5    trunk, 43.6           +15.1  11.1    55.1   6.1    +9.5 / +15.7     skew
9    ingress ``buffer_address`` -> byte buffer waddr    42     7     104.2   123.6    clk_pkt root, 25.9    +7.2   8.9     50.8   50.0   -34.4 / -33.3    hold time
10   lane ``stage6`` -> ``stage7_offset``               38     36    135.8   165.2    level 5, 112.7        +11.4  4.5     40.2   6.0    +2.8 / +10.3     skew
11   config ``word`` -> class map wd                    38     53    154.3   173.7    trunk, 43.6           +1.4   12.3    75.7   50.0   -28.9 / -7.7     derate
12   lane ``stage3_row`` -> ``stage4_address``          37     10    150.7   197.9    trunk, 43.6           +28.4  13.3    59.5   6.6    -6.2 / +3.3      skew
13   release FIFO ``rd_data`` -> match buffer raddr     34     6     102.7   124.3    clk_pkt lvl 2, 65.9   +8.0   5.2     50.7   50.0   -32.6 / -30.4    hold time
14   config ``field`` -> class map addr                 26     10    146.3   173.7    level 2, 79.7         +8.9   9.0     83.2   50.0   -23.4 / -2.9     derate
15   config ``word`` -> bank wd                         24     50    154.9   184.3    trunk, 66.5           +12.1  10.3    146.0  50.0   +2.2 / +54.9     skew
16   lane ``stage6`` -> ``stage7_context``              23     17    143.2   161.2    trunk, 43.6           +1.3   11.1    37.1   6.6    +2.4 / +10.2     derate
17   buffer ``slot_mark`` -> ``slot_mark`` SI (scan)    21     21    141.1   172.1    leaf, 143.8           +8.6   2.2     32.1   6.1    +5.7 / +7.7      skew
18   lane ``stage5`` -> ``stage6``                      20     20    143.7   170.1    level 5, 112.7        +7.5   5.2     39.3   6.0    +9.6 / +11.9     skew
19   ``s_axis_tid`` -> ingress ``held``                 15     12    port    120.9    none                  n/a    5.8     125.5  4.7    -8.8 / -8.1      port
20   lane ``stage7_offset`` -> record queue landing     13     13    140.9   162.7    level 2, 100.7        +5.4   5.7     37.8   6.0    +8.8 / +10.6     derate
===  =================================================  =====  ====  ======  =======  ====================  =====  ======  =====  =====  ===============  =========

Over all 120 groups, by the cause of each: derate 1,945 buffers, skew 797,
hold time 481 and port 263. The 20 groups above hold 3,236 of the 3,486.

What drives them
~~~~~~~~~~~~~~~~

1. **Split high in the tree (derate and skew).** Group 1 alone holds 48% of
   all hold buffers. ``current_word <= next_word`` is a straight copy within
   each of the 32 contexts, a 37 ps path from QN to D. Each word has a clock
   gate of its own (``u_next_gate``, ``u_current_gate``), and the tree builder
   hung the two gates of a context on leaves whose common point was the trunk
   or a second-level branch, 100 to 130 ps above the registers at FF. Derate
   below that point takes 6.5 ps and the gates' own trees a median skew of
   6.5 ps, which left the median end at +9.8 ps without buffers, just under
   the flow's 10 ps margin, and the worst (context 0, whose current word sits
   two levels below its gate) at -27.9 ps. Groups 5 to 8, 10, 12 and 16 to 20
   are the same kind of path between pipeline stages or queues, each launched
   and captured behind different gates.
2. **Memories' hold time.** The memories ask 50 ps of hold at every corner,
   and the flow adds 10 ps to the 8 ps uncertainty at their clock pins. Their
   clock pins were hung at the registers' mean arrival, so a register that
   writes them through 47 to 51 ps of clock-to-output and wire lacked 30 to
   43 ps at FF (groups 2, 9, 13) and needed five or six buffers an input. Into
   the class maps and the match buffer (groups 4, 11, 14) derate and skew add
   to it. The paths into the memories had 234.6 ps of setup or more at SS
   (class map of lane 3; banks 307.8 ps and more), and those out of them
   164.1 ps or more.
3. **Input ports (port).** The stream inputs have a minimum input delay of 0
   from the registers' mean arrival. The ingress registers that capture them
   sit behind clock gates whose trees end about 9 ps after the ``clk_pkt``
   mean at FF, so hold time, uncertainty and margin are met only by padding
   (groups 3 and 19).
4. **The second repair stage.** The global-route repair met 403 ends under the
   margin that the tree stage had met narrowly: the ends of groups 1, 5 to 8
   sit at +5 to +11 ps bare, within the few ps that the routes' parasitics
   move them.

The hold time of the registers (5 to 7 ps) and their data paths' own delay
(37 to 60 ps) are ordinary; no group is driven by a short data path alone.

Port skew of ``clk_core``
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's worst port register is context 0's ``current_word[8]``, the last
flop of chain 6 before ``scan_out[6]``, 42.6 ps after the registers' mean at
SS. Its clock path (SS, late arrivals)::

     73.9 ps  clk_core_trunk7951                  (trunk, 3rd of 3)
    114.8 ps  clkbuf_2_2_0_clk_core_trunk7947
    156.0 ps  clkbuf_4_10__f_clk_core_trunk7947   (213.4, 55.1)
    232.1 ps  clkbuf_leaf_24_clk_core_trunk7947   (213.6, 127.4), 72 um north
    255.3 ps  g_context[0].u_current_gate.u_icg
    286.6 ps  clkbuf_0__018343_
    325.8 ps  clkbuf_leaf_0__018343_              (209.7, 119.3), fanout 8
    327.5 ps  current_word[8] CLK

The next-latest port register was 5.8 ps after the mean. The cause is the chain
order: ``flow/scan_order.tcl`` cuts the walk of the tree into 15 chains at
exact flop counts, so a chain ends on whatever flop the count reaches. Chain
6's cut fell on the latest leaf of the tree (context 0's current word, two
buffers below its gate, the same leaf that holds group 1's worst end). The
walk's own first and last flops are its earliest and latest leaves, so chains
0 and 14 begin and end at the extremes as well. In release 1.0 the worst port
register was 22.3 ps after the mean; its chain ends were not traced.

Attempts
--------

Each attempt is a whole layout from the same netlist, ``make gds`` in a
worktree of its own at eight threads, read with ``make hold-buffers``,
``make hold-causes``, ``make check-clock-tree-final`` and ``make
layout-slack`` (new: worst setup and hold slack at SS and FF from the routed
parasitics, both modes; the sign-off command's ``slack`` check stays the
judge). Each one changes what a report before it justified. Scratch runs on
1.1's tree-stage database with its hold buffers removed
(runs/hold_recovery/scratch_census.tcl) judged the clock-gate moves before
the first whole run: 845 ends under the 10 ps margin at FF before the moves
and 551 after them, with the worst end from -29.7 to -11.4 ps.

The changes, in the order in which they came:

A. **Memories ahead of the registers** (cause 2). Each memory clock pin other
   than the banks' is hung on the branch that clocks it nearest a lead before
   the registers' mean, from the branches of the eight nearest leaves and up
   to three levels above them, with its buffer at the pin.
B. **Clock gates beside their sources** (cause 1, ``flow/clock_gates.tcl``).
   Inside the tree stage, after the memories are hung and before the chains
   are ordered, each clock gate whose registers capture hold paths under twice
   the margin (20 ps) is found by a timing query. Where most of those paths
   come from registers behind one other gate (or one leaf), the gate is tried
   on the net that clocks that source and on the net a level above it. A try
   is kept where the timer, with the new tree, finds less hold shortfall in
   and out of the gate's registers, no setup path through them below the
   80 ps setup margin that was not there before, and no register clock
   outside a bound.
C. **Chain cuts at the mean** (port skew). ``flow/scan_order.tcl`` reads the
   walk as a ring and takes each cut, the first one included, at the unit
   boundary within 20 units of the equal count whose flops on either side are
   clocked nearest the mean.

=====  ===============================================  =======  =====  =====  =====  =======  =======  =================================
Run    Change against the run before                    Hold     Scan   Regs   Mems   Setup    Hold     Own clock-tree check (SS)
                                                        buffers                       SS       FF
=====  ===============================================  =======  =====  =====  =====  =======  =======  =================================
1.1    frozen layout of ``48ca165``                     3,486    142    2,623  717    +142.5   +8.4     pass, registers 82.2 ps
1      A with a 70 ps lead, banks too; B                1,859    160    1,541  153    +116.8   +8.8     fail: memories 172.0 ps apart
2      branches that the memory's wire slows by over    2,218    165    1,458  590    +146.8   +6.3     fail: banks up to 78.8 ps late
       2 ps passed over; C
3      the memory's buffer beside the branch's driver   -        -      -      -      -        -        stopped at the tree stage: banks at 379 to 490 ps (estimated)
4      banks without a lead                             2,124    176    1,472  471    +130.1   +8.4     fail: banks up to 73.2 ps late
5      banks as in 1.1, others passed over at 5 ps      1,830    152    1,482  190    +146.4   +7.2     fail: memories 126.9 ps
6      lead 50 ps                                       1,829    148    1,483  193    +146.1   +8.8     fail: memories 129.1 ps
7      B bounded to the span of all registers           1,772    153    1,428  186    +141.1   +8.7     fail: memories 129.9 ps
8      run 6 without B                                  3,221    142    2,888  186    +169.5   +8.5     fail: memories 127.7 ps
9      lead 40 ps, a branch before the lead counted     1,823    155    1,454  208    +152.6   +6.2     pass, registers 88.5 ps
       three times its distance
10     run 9 with the tree's slew aim at 70 ps          1,882    177    1,469  218    +162.2   -2.0     pass, registers 82.7 ps
11     run 9, each gate's targets judged with a 30 ps   1,644    134    1,246  259    +184.1   +7.9     pass, registers 106.2 ps
       window (the gates are still picked at 20 ps)
12     run 11, bound to the span of the gate's own      1,943    142    1,564  232    +164.3   +5.5     pass, registers 91.8 ps
       clock's registers at the tree stage
13     run 11, bound to 45 ps about the mean of the     1,695    138    1,323  229    +140.7   +8.6     pass, registers 96.2 ps
       gate's own clock's registers (chosen)
=====  ===============================================  =======  =====  =====  =====  =======  =======  =================================

Setup and hold are ``make layout-slack``'s functional figures, in ps; the
other mode is looser in every run. The count of hold buffers moves by about a
fifth from run to run of one flow (runs/hold_buffers.rst), so only runs 1, 8,
11 and 12 against their neighbours are results; runs 5, 6, 7 and 9 are one
result, and so are runs 11 and 13.

What the runs showed:

- **B is the largest step.** Run 8, run 6 without it, has 3,221 hold buffers
  against 1,829, and 2,888 of them on register inputs.
- **The banks cannot lead.** Their clock pins are 100 to 200 um from any branch
  above the leaves. Hung high (run 1) their wires loaded the root and delayed
  every register by about 50 ps (mean 310.6 ps at SS against 274.7 ps), which
  cost 26 ps of setup and broke our own check. Passed over (runs 2 and 4)
  the nearest leaf's branch clocked them up to 79 ps late; with the buffer
  beside the branch's driver (run 3) a BUFx12f drove the whole wire and
  clocked them at 379 to 490 ps. Their inputs had only 24 hold buffers in 1.1,
  so from run 5 on they hang as in 1.1 and the other six memory pins lead.
- **The lead is bounded by our own check.** With leads of 70 and 50 ps the
  branch nearest the target clocked some memories 20 ps before it, and the
  memories then lay 127 to 130 ps from the latest register, over the 111 ps
  that our check allows. Run 9's 40 ps, with a branch before the target
  counted at three times its distance, passed.
- **A larger slew aim does not shorten the tree here** (run 10): the tree
  builder made 1,713 leaf buffers instead of 1,342, latency rose to 287 to
  321 ps (estimate), and hold failed by 2 ps at FF.
- **Run 11** judged each gate's two target nets with a 30 ps window, since
  the global-route repair still padded ends that the tree stage had met by
  10 to 20 ps (in run 9, 753 buffers at next_word into current_word, about
  one an end, bare median +10.9 ps). The capture gate then went to the net
  above its source more often, and that group fell to 538.
- **The bound on B.** Run 11's registers spread over 106 ps at SS, 5 ps under
  our own check's limit, because gates went to nets above their sources.
  Bounded to the span of the registers' arrivals at the tree stage (run 12),
  which is narrower than the final one, B kept fewer moves and the count rose
  to 1,943. Run 13 bounds each register's clock to 45 ps about its clock's
  mean at the tree stage, the spread of 1.1's final layout (38 ps before to
  45 ps after), and gave 1,695 with hold at FF at +8.6 ps. It is the chosen
  layout.

The chosen layout
-----------------

The release build (a clean clone of the frozen commit ``90a0afd``, ``make
release``) rebuilt run 13's layout: the same 1,695 hold buffers. Figures from
``make hold-buffers`` and ``make hold-causes`` on that build's databases,
against 1.1's release build:

=====================  ============  ============  ============  ============
Class                  1.1, tree     1.1, final    1.2, tree     1.2, final
=====================  ============  ============  ============  ============
scan                   105           142           106           138
crossing               3             4             3             5
functional, registers  1,180         2,623         584           1,323
functional, memories   400           717           164           229
all                    1,688         3,486         857           1,695
share of placed cells  2.5%          5.0%          1.3%          2.5%
=====================  ============  ============  ============  ============

Hold repair found 562 ends under the margin at the tree stage (847 in 1.1)
and 201 at global route (403), and inserted 857 and 791 buffers (1,688 and
1,704), then 47 after the repeated slew repair (94).

By cause (``make hold-causes``, FF): skew 995 buffers, derate 255, hold time
174, port 271 (1.1: 797, 1,945, 481, 263). The largest groups now:

===  =================================================  =====  ====  ====================  =====  ======  ===============
#    Launch -> capture                                  Bufs   Ends  Common point (late)   Skew   Derate  Bare
===  =================================================  =====  ====  ====================  =====  ======  ===============
1    context ``next_word`` -> ``current_word``          622    618   leaf, 114.9           +6.0   5.8     -0.4 / +10.7
2    ``s_axis_tdata`` -> ingress ``buffer_data``        236    64    none (port)           n/a    5.9     -21.2 / -19.8
3    ingress ``buffer_data`` -> byte buffer wdata       145    64    clk_pkt lvl 2, 73.3   -19.0  3.5     -15.2 / -6.6
4    lane ``stage3`` -> ``stage4``                      88     69    trunk, 43.4           +8.1   11.4    -3.0 / +6.9
5    lane ``stage4`` -> ``stage5``                      82     37    trunk, 43.4           +9.5   12.1    -12.6 / +1.9
6    context ``start_row`` -> ``state_row``             57     31    trunk, 43.4           +16.8  12.3    -8.3 / +13.3
7    lane ``stage5`` -> ``stage6``                      50     36    level 5, 112.8        +12.1  5.4     -6.8 / +6.9
===  =================================================  =====  ====  ====================  =====  ======  ===============

Group 1 kept 622 of its 1,681 buffers: with both gates of a context on one
net, the derate below the common point fell from 6.5 to 5.8 ps at the median
and the common point moved from the trunk to a leaf, but the two gates' own
trees still differ by 6 ps, and the median end is +10.7 ps bare against the
10 ps margin, so about a third still take one buffer. Group 3 fell from 402 to
145 with the byte buffer's write clock 35 ps ahead of the ``clk_pkt``
registers' mean. The port groups (2, 13, 21) are unchanged at about 270: they
follow from the interface's minimum input delay of 0 from the registers'
mean, and a trial that hung the ingress gates a level up gained 1 to 4% of
their shortfall in the scratch census.

Port registers of ``clk_core`` at SS (``make hold-causes
HOLD_CORNER=slow``, late arrivals with derate against their mean of
291.9 ps): the latest is context 13's ``current_word[72]`` (``scan_in[13]``)
and ``current_word[64]`` (``scan_out[4]``) at +15.5 ps, the earliest
``u_buffer_ctrl.slot_mark[20][1]`` (``scan_in[0]``) at -18.1 ps, against
+39.1 ps (context 0's ``current_word[8]``) in 1.1. Sign-off's figure is in
runs/signoff.rst.
