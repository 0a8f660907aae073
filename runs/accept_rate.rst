Spread of the accept-rate run over seeds
========================================

The testbench's ``+test=accept_rate`` run sends 20 rounds of one segment for
each of the 32 flows, in round-robin order, 8 to 64 bytes long, on rule group
2 with accepting bytes mixed in, and measures the walk rate over segments 64 to
575 at the input port. Over 12 seeds in sign-off's simulator it lay between
3.47 and 3.92 bytes a core cycle. We ran it again with a probe to find what
sets the rate in the slow seeds. No RTL was changed.

Runs
----

- ``make accept-rate-seeds SEEDS=1-12`` and ``SEEDS=1-200`` on ``4e2b197``,
  in the simulator of the tools' make include (``SIM_BENCH``), seeds 1 to 200.
  ``runs/accept_rate/probe.sv`` wraps the unchanged testbench and counts, in
  the testbench's own rate window, the lane slots lost each cycle to too few
  ready contexts, to bank conflicts and to replays, the levels of the match
  buffer and the segment table, and every segment that holds the head of the
  segment table for 200 cycles or more.
- The same testbench and probe built with Verilator
  (``verilator --binary --timing --timescale 1ns/1ps``, as sign-off builds
  it) and run with ``+test=accept_rate +period_ns=1.111 +verilator+seed+N``
  for N = 1 to 12. These reproduce the figures of the bench record (3.47 to
  3.92, the two runs below 3.5 at 2.56% and 2.82% accepting), so the earlier
  spread came from these seeds.
- The queueing model (``model/queueing.py``) at 2.5% of bytes accepting,
  ``simulate(replace(Scenario(...), accept_rate=0.025), 4000, 40000, seed)``
  for seeds 1 to 12, its ``accept_limit`` search for the same seeds, and 40
  seeds over 5,000 cycles after 1,000 of warm-up, about the length of the
  testbench's window.

Figures
-------

Verilator, seeds 1 to 12 (lane slots lost a cycle, from the probe):

====  ========  ===========  ==========  ========  =======  ===========  ======
Seed  Accept    Bytes/cycle  Few ready   Conflict  Replay   Match buf.   Long
                                                            < 4 free     heads
====  ========  ===========  ==========  ========  =======  ===========  ======
1     2.51%     3.921        0.013       0.025     0.002    1.3%         2
2     2.56%     3.649        0.045       0.062     0.207    26.7%        5
3     2.72%     3.828        0.060       0.042     0.030    9.9%         0
4     2.82%     3.498        0.052       0.081     0.324    34.4%        5
5     2.51%     3.698        0.057       0.054     0.150    17.4%        4
6     2.36%     3.887        0.044       0.036     0.000    0.0%         2
7     2.56%     3.473        0.055       0.093     0.345    35.5%        8
8     2.61%     3.883        0.048       0.033     0.000    0.0%         2
9     2.54%     3.804        0.041       0.048     0.069    16.2%        3
10    2.61%     3.759        0.033       0.051     0.118    18.4%        5
11    2.52%     3.866        0.058       0.032     0.002    2.2%         1
12    2.53%     3.839        0.041       0.039     0.037    9.1%         2
====  ========  ===========  ==========  ========  =======  ===========  ======

``make accept-rate-seeds SEEDS=1-12`` gives 3.517 to 3.903 with the same
pattern (seeds 9 and 10 slowest, with 0.289 and 0.275 lane slots a cycle lost
to replays). Over 200 seeds:

=====================  =====  ===========  ===========  =========
Accept share           Seeds  Lowest rate  Mean rate    Below 3.5
=====================  =====  ===========  ===========  =========
2.35 to 2.40%          9      3.672        3.833        0
2.41 to 2.50%          46     3.514        3.793        0
2.51 to 2.60%          89     3.440        3.778        3
2.61 to 2.70%          49     3.376        3.739        4
2.71 to 2.77%          7      3.529        3.667        0
all                    200    3.376        3.770        7
=====================  =====  ===========  ===========  =========

=============  =====  =======  ==========  ========  =======  ==============
Rate           Seeds  Accept   Few ready   Conflict  Replay   Long heads,
                                                              % of window
=============  =====  =======  ==========  ========  =======  ==============
below 3.5      7      2.62%    0.083       0.094     0.347    32.3
3.5 to 3.8     88     2.56%    0.060       0.059     0.144    21.9
3.8 and above  105    2.54%    0.044       0.038     0.024    14.6
=============  =====  =======  ==========  ========  =======  ==============

The rate follows the replays (correlation -0.97 over the 200 seeds), and
hardly the accept share (-0.22). Record-queue replays, with match-buffer
slots free, were at most 0.004 a cycle in every seed. The segment table held
70 to 91 entries on average, and was full in 7 of the 200 runs, for 10 to 190
cycles of about 5,000, each time in a run with many replays.

Cause
-----

In every seed the byte buffer is full. The input is held back in 39 to 48% of
the ``clk_pkt`` cycles, almost always for want of a free slot, and 2.0 to 4.3
contexts a cycle hold no word. That sets the ceiling of about 3.9 bytes a
cycle, and costs 0.01 to 0.12 lane slots a cycle for want of ready contexts,
little more in slow seeds than in fast ones.

The slow seeds lose their rate to replays while the match buffer is full. The
probe shows one flow holding the head of the segment table round after round.
Verilator's seed 7, the slowest of the twelve:

::

    PROBE head cycle 3311: table entry 45 of flow 13 held the head 342 cycles and walked 48 bytes (flow ready 56 cycles, without a word 0), match buffer down to 0 free
    PROBE span 3000-3500 walked 3.130 lost_few_ready 0.034 lost_conflict 0.156 replays 0.682 starved 4.2 starved_empty 4.1 table 93.8 match_free 3.8
    PROBE head cycle 3689: table entry 77 of flow 13 held the head 262 cycles and walked 37 bytes (flow ready 43 cycles, without a word 0), match buffer down to 0 free
    PROBE span 3500-4000 walked 2.654 lost_few_ready 0.164 lost_conflict 0.188 replays 0.994 starved 5.7 starved_empty 5.6 table 91.8 match_free 1.9
    PROBE head cycle 4161: table entry 109 of flow 13 held the head 344 cycles and walked 47 bytes (flow ready 60 cycles, without a word 0), match buffer down to 1 free

Flow 13 held the head six times between cycles 2,570 and 4,993, in entries
13, 45, 77, 109, 13 and 45, one a round. In seed 4 flow 4 did so four times,
and in the slowest seeds of the 200 it was flow 25 (seed 51, six times), flow
17 (seed 168, six) and flow 13 (seed 128, five). While it holds the head, the
flow walks one byte in about 7 cycles, its loop bound, and always has a word.

A round of 32 segments averages 1,150 bytes, about 300 cycles at 3.8 bytes a
cycle, and in that time one flow walks at most about 43 bytes. A flow that
draws segments above that for a few rounds falls behind. Its oldest segment
then becomes the head, and the records of every younger segment wait in the
match buffer for it. With about three rounds open in the segment table (92 to
104 entries in these spans), the two rounds behind the head carry about
2 x 1,150 x 2.55% = 59 records, close to the 64 slots. Once the buffer is full,
only the head's records are accepted, and the other lanes' steps that would
write a record are replayed. Replays then take 0.6 to 1.3 lane slots a cycle
and the rate falls to 2.5 to 3.1 bytes a cycle until the flow catches up.
This is the behaviour that the specification describes for accept rates
above its figure, reached here by a run of long segments on one flow at about
2.5%.

The queueing model shows the same mechanism, and a wider spread than the RTL:

===============================  ======  ======  =======  =========
Model, 2.5% of bytes accepting   Lowest  Mean    Highest  Below 3.5
===============================  ======  ======  =======  =========
12 seeds, 40,000 cycles          3.424   3.567   3.675    2
40 seeds, 5,000 cycles           3.151   3.662   3.852    4
===============================  ======  ======  =======  =========

The model's limit of 2.66%, given in the specification, is that of its seed 1.
Over seeds 1 to 12 its search gives 2.38 to 2.84%.

Findings
--------

- No fault of the RTL was found. The stalls are those that the specification
  names, the head flow walks at its loop bound, and the RTL's rates lie above
  the model's at the same accept share.
- The specification's rate holds for this traffic as a mean: 3.77 bytes a
  cycle over 200 windows at 2.55% accepting. In single windows of about 5,000
  cycles it holds at or below 2.5% (55 of 55 windows, lowest 3.514), and fails
  in 7 of the 145 windows above 2.5%, all between 2.51% and 2.70% (lowest
  3.376). The margin at
  2.5% is therefore small, and the model at exactly 2.5% falls below 3.5 in 2
  of 12 seeds over 40,000 cycles.
- The testbench aims at 2.5% but mixes in accepting bytes at 10 per mille,
  rounded from 9.5, on top of 4 accepting values of 256. That gives
  0.01 + 0.99 x 4/256 = 2.55%, and the 200 runs averaged 2.553%. Most runs are
  therefore outside the specification's 2.5%.
- The measured figure of 3.921 that the specification and the README then
  gave is Verilator's seed 1, the highest of its 12 seeds.

``seeds.py`` fails when a run ends without ``BENCH PASS`` or leaves out a
figure. Given the simulator without ``--timescale 1ns/1ps`` it failed on
seed 1, whose clocks then ran at whole nanoseconds (2.165 bytes a cycle and
``BENCH FAIL``).

Not checked: rates over windows longer than the testbench's, since the
testbench was not changed, and rule groups other than group 2.

At the 1,000/800 ratio
----------------------

The 1 GHz grade runs ``clk_core`` at 1.0 ns with ``clk_pkt`` still at
1.25 ns. The byte supply then falls from 7.1 to 6.4 bytes a core cycle and the
egress drain from 0.89 to 0.80 records a core cycle, so we ran the same 200
seeds again at this ratio. No RTL or testbench was changed.

- ``runs/accept_rate/seeds.py --seeds 1-200 --jobs 4 --period-ns 1.0`` on
  ``073cf2e``, in the simulator of the tools' make include, which is what
  ``make accept-rate-seeds SEEDS=1-200 ACCEPT_PERIOD_NS=1.0`` runs with three
  jobs. The new ``--period-ns`` option hands the testbench ``+period_ns``. The probe counted
  0.800 ``clk_pkt`` cycles a core cycle in every window.
- The same without ``--period-ns`` (1.111 ns) for seeds 1 to 12 and 1 to 200.
  Seeds 1 to 12 give 3.517 to 3.903 as before, and the 200 seeds give the
  900/800 tables above to the last digit, so both ratios below come from one
  commit.

A seed takes about 1.3 s alone, build included, and the 200 seeds took 54 s on
4 jobs. Over 200 seeds, with the 900/800 figures beside:

=============  =====  =========  =========  =========  =========  =========  =========
\                     Lowest rate             Mean rate             Below 3.5
--------------------  --------------------  --------------------  --------------------
Accept share   Seeds  1,000/800  900/800    1,000/800  900/800    1,000/800  900/800
=============  =====  =========  =========  =========  =========  =========  =========
2.35 to 2.40%  9      3.664      3.672      3.831      3.833      0          0
2.41 to 2.50%  46     3.555      3.514      3.795      3.793      0          0
2.51 to 2.60%  89     3.428      3.440      3.782      3.778      3          3
2.61 to 2.70%  49     3.333      3.376      3.737      3.739      3          4
2.71 to 2.77%  7      3.575      3.529      3.705      3.667      0          0
all            200    3.333      3.376      3.774      3.770      6          7
=============  =====  =========  =========  =========  =========  =========  =========

=============  =====  =======  ==========  ========  =======  ==============
Rate at        Seeds  Accept   Few ready   Conflict  Replay   Long heads,
1,000/800                                                     % of window
=============  =====  =======  ==========  ========  =======  ==============
below 3.5      6      2.62%    0.092       0.097     0.340    34.2
3.5 to 3.8     87     2.56%    0.061       0.058     0.141    20.8
3.8 and above  107    2.54%    0.045       0.038     0.024    13.3
=============  =====  =======  ==========  ========  =======  ==============

The seeds below 3.5 bytes a core cycle at 1,000/800:

====  ======  =========  =======  ======  =====================
Seed  Accept  1,000/800  900/800  Replay  Flow holding the head
====  ======  =========  =======  ======  =====================
51    2.69%   3.333      3.376    0.407   25, six times
168   2.66%   3.379      3.378    0.403   17, six times
18    2.58%   3.428      3.440    0.317   5, five times
87    2.54%   3.476      3.501    0.333   25, eight times
178   2.70%   3.483      3.468    0.301   4, three times
82    2.53%   3.487      3.627    0.277   21, three times
====  ======  =========  =======  ======  =====================

Seeds 34, 128 and 176, below 3.5 at 900/800, lie at 3.5 or above here.

Three runs ended in ``BENCH FAIL`` (seeds 85, 161 and 183, at 3.657, 3.555 and
3.895). Each failed only on the testbench's guard that the input was held
back within 16 ``clk_pkt`` cycles before both ends of the rate window:

::

    18673 bytes of segments 64 to 575 in 5106.2 core cycles, input stalled 3 and 20 cycles before the ends
    [48944.991 ns] BENCH ERROR s_axis_tready was not low within 16 cycles before both ends of the rate window

Their rates are in the tables. Without them the lowest rate and the count
below 3.5 stay the same and the mean is 3.775. The walker frees words sooner
in time at 1 GHz, so the input runs longer between stalls. The largest gap
before a window end was 20 cycles here and 16, exactly the guard, at 900/800.
``seeds.py`` exits with an error on these runs, so the 200-seed run fails at
this ratio. Sign-off's bench runs this test at the grade's 1.0 ns as well, and
a run there can fail in the same way.

The probe's columns and the testbench's record count over the whole run, at
both ratios, lowest to highest over the 200 seeds with the mean in
parentheses:

===========================================  ======================  ======================
Probe                                        1,000/800               900/800
===========================================  ======================  ======================
Input held back, % of ``clk_pkt`` cycles     32.6 to 42.8 (35.4)     39.3 to 48.0 (41.9)
Byte buffer, free slots                      0.5                     0.5
Contexts without a word                      2.06 to 4.23 (3.18)     2.01 to 4.30 (3.16)
Lane slots lost to too few ready contexts    0.010 to 0.123 (0.053)  0.009 to 0.115 (0.052)
Record-queue replays, match buffer not full  at most 0.003           at most 0.004
Match buffer below 4 free, % of window       0 to 42.6 (13.8)        0 to 41.4 (14.1)
Records a core cycle at the output, run      0.158 to 0.187 (0.176)  0.161 to 0.188 (0.176)
===========================================  ======================  ======================

The lower supply still exceeds what four lanes can walk. The byte buffer stays
full in every seed. The input is held back in fewer ``clk_pkt`` cycles than at
900/800, and almost always for want of a free slot. The contexts without a
word and the slots lost for want of ready contexts are unchanged. The drain of
0.80 records a core cycle is more than four times the 0.176 records a cycle
that the run makes, and replays with slots free in the match buffer, which a
slow drain would cause, stay at a few in a thousand cycles. Neither change
therefore sets the rate at this ratio. The match buffer fills, as at 900/800,
with the records of younger segments waiting behind one flow that holds the
head. The rate again follows the replays (correlation -0.97). The slow seeds
are held up by the same flows as at 900/800, except seed 82, whose flow 21
held the head three times here and once at 900/800. The accept shares agree
seed for seed, so each seed draws the same traffic at both ratios, and single
rates move by -0.161 to +0.185 with the changed timing of words against the
core clock. The mean moves by +0.003 and the two ratios' rates correlate at
0.96.

Not run at this ratio: Verilator, which sign-off uses, the queueing model,
the sustained workload (``+test=workload``), netlists, windows longer than the
testbench's and rule groups other than group 2.

Aho-Corasick tables between 2.0% and 2.5%
-----------------------------------------

The random accepting bytes of ``+test=accept_rate`` are not the only traffic
that the stated accept rate must cover. A trial on the RTL of release 1.3 (``3b401f7``) used
Aho-Corasick tables of two-class patterns, with the start row copied into all
eight banks (each copy's return-to-start transitions going to the next bank's
copy) and the other states spread over the banks, and context ``c`` starting
in bank ``c`` mod 8. The traffic was 32 flows of rule group 0 in round-robin
order, 4,000 segments of 8 to 64 bytes in full beats, random payload,
``m_axis_tready`` high, at 900/800 MHz, with the rate taken over the middle
80% of the segments. Every record was correct.

=============================  =======  ============  ============
Tables drawn for               Tables   Lowest rate   Below 3.5
=============================  =======  ============  ============
2.48% (one table, 24 phases)   1        3.30 to 3.48  23 of 24 runs
2.48%                          48       3.313         5 or 6
2.2%                           32       3.533         0
2.0%                           --       3.606         0
=============================  =======  ============  ============

The one table at 2.43% of walked bytes accepting gave 3.27 to 3.44 with
``CONTEXTS`` = 48. The tables below 3.5 accepted 2.28% to 2.50%. The limit is
the 64-record match buffer, and the queueing model keeps 3.5 only up to 2.38%
for some seeds, so the specification and the integration notes now state the
bound as 2.0%, the highest rate that every table of the trial held. The trial's
table generator and traffic script are not in the repository, so ``make`` does
not reproduce these figures, and the bench's own run stays at about 2.5%.

Seeds after the stage-1 rank mend
---------------------------------

``make accept-rate-seeds SEEDS=1-200`` and the same with
``ACCEPT_PERIOD_NS=1.0`` on ``9392658``, whose RTL carries the mend of stage
1's bank rank (run record "Stage 1's bank rank, and scan_en in shift mode").
The traffic of each seed is unchanged, and the accept shares are those above.

=============  =====  =========  =========  =========  =========  =========  =========
\                     Lowest rate             Mean rate             Below 3.5
--------------------  --------------------  --------------------  --------------------
Accept share   Seeds  1,000/800  900/800    1,000/800  900/800    1,000/800  900/800
=============  =====  =========  =========  =========  =========  =========  =========
2.35 to 2.40%  9      3.543      3.641      3.816      3.834      0          0
2.41 to 2.50%  46     3.538      3.573      3.803      3.796      0          0
2.51 to 2.60%  89     3.401      3.445      3.786      3.789      3          2
2.61 to 2.70%  49     3.276      3.395      3.739      3.742      4          4
2.71 to 2.77%  7      3.566      3.549      3.673      3.684      0          0
all            200    3.276      3.395      3.776      3.778      7          6
=============  =====  =========  =========  =========  =========  =========  =========

The seeds below 3.5 are 18, 51, 54, 87, 128 and 168 at 900/800, and 18, 51,
87, 128, 168, 176 and 178 at 1,000/800. The three slowest at 900/800 (51, 168
and 128) are each held up by one flow at the head of the segment table, as
before. The testbench's
guard on the rate window now trips on seed 69 at 900/800 (the input ran 28
``clk_pkt`` cycles before the window's end without a stall) and on seeds 31,
99, 141 and 164 at 1,000/800 (17 to 21 cycles), at rates of 3.677, 3.789,
3.840, 3.921 and 3.774. ``seeds.py`` therefore exits with an error at both
ratios. Sign-off's own seed passes at both.
