Testbench, coverage and mutants
===============================

Runs: the ``bench``, ``coverage`` and ``mutants`` checks of the fourth and
fifth whole sign-off runs (``make signoff`` on ``11c70d8`` and ``a8a03f4``,
runs/signoff.rst), in Verilator, with the same results in both.
The first figures of this record came from ``832e852`` with eleven runs.

All twelve runs pass, in 26.6 s together on a loaded machine. The twelfth,
``+test=review``, holds the directed cases of review findings R13 to R16
(runs/review_cases.rst). Every record is compared with a reference inside the
bench, which walks the tables that the bench wrote through configuration
packets, and the workload run also compares with the reference model's
expected records.

=====================================  ===========================================
Figure                                 Value
=====================================  ===========================================
``bytes_per_cycle`` (sustained)        3.804
``whole_bytes_per_cycle``              3.364 (ramp and tail included)
``accept_bytes_per_cycle``             3.921 at 2.51% of bytes accepting
``loop_cycles``                        7.00
``bank_max_percent``                   12.93 (even spread 12.5)
line coverage                          821 of 821 (100%)
branch coverage                        294 of 294 (100%)
mutants, all modules                   27 of 30 caught (one set aside)
mutants, control logic                 19 of 20 caught
=====================================  ===========================================

Four mutants survive:

- A first synchronizer stage of ``core_ready`` stuck at 0. That delay looks
  redundant: ``s_axis_tready`` also waits for free slots, which only the core
  hands over once its reset has ended, and the packet-side reset drops
  ``s_axis_tready`` first when a reset starts. No proof was run.
- The reset of ``read_valid`` in the buffer controller removed. Its only
  effect falls in cycles that are inside the core reset themselves.
- The buffer controller's round-robin pick made plain priority (the compare
  that builds ``priority_mask`` stuck at 0). The read port of the byte buffer
  then serves low-numbered contexts first. No bench run measures how evenly
  the contexts are served. This mutant is new since the mask got its clock
  gate in ``81d7f34``, which changed the expression's text. The own check
  ``check-pick-order`` answers it: it drives the buffer controller alone and
  checks every pick against the round-robin rule, and it fails on this
  mutant (``FAIL pick order: context 0 picked a second time while context 4
  waits``). Sign-off's draw still counts it as a survivor, because own checks
  are not among its benches.
- ``next_valid`` stuck at 1 in the term that moves a context's next word into
  its current word when a word is done. With no next word this loads a stale
  word into the current-word register while its valid bit is cleared, so we
  expect no output to change, but the tool could not prove it. The term is
  new with the R14 fix (``8b97485``).

The first two passed 200 us of the interface-reset test with the core clock
slowed to 3.7 ns, and 24 random core resets in heavy traffic. Two earlier
survivors, a lost uncorrectable flag of lane 3 and a check-bit pair read as
corrected, were answered with a longer ECC run.

Weaknesses: the accept-rate figure depends on the seed. Over 12 seeds it lay
between 3.47 and 3.92, and the two seeds below 3.5 reached accept rates of
2.56% and 2.82%, at or above the 2.5% that the specification allows. The bench
prints the throughput figures and does not fail on them. Contexts 32 to 47 and
offset wrap at 2^32 are not exercised.

New cases for the four survivors
--------------------------------

Runs: the mutants draw (``signoff run signoff/sunshine_dfa.toml --only
design,bench,mutants -j 6``) on ``179af30`` and again with the new cases, and
each new case on the RTL and on a copy of the RTL under ``build/`` with one
survivor applied by hand. The second draw ran on ``a80acc9``, before main was
merged, and its bench took 240 s on a machine loaded by other jobs.

Two cases were added. Each is a run of its own (``+test=fair_share``,
``+test=reset_edges``) and also the last step of an existing run, because the
bench already has the twelve runs that sign-off allows. Together they add
about 2 s of CPU time to the bench (20.5 s for all twelve runs).

The fair-share case, at the end of ``+test=review``, checks the rule of
"Sunshine-DFA interface", section Fair share. Flow 31 sends the oldest
segment, 8 full beats and then 40 one-byte beats, on a row of bank 7 that
accepts every byte, so its match records leave as it walks. Flows 0 to 29
follow on rows of banks 0 to 6 that accept none of their bytes. Each sends
full beats and then 12 one-byte beats, and the number of full beats falls
with arrival, so that all of them reach their one-byte beats at about the
time flow 31 does. They then ask for about four words a cycle from a read
port that hands out one. Flow 31's match records may be at most 48 core
cycles apart.

The reset-edge case, at the end of ``+test=reset_core``, applies 48 core
resets of the minimum length (four ``clk_pkt`` cycles), 0 to 15 cycles after
the first beat of a 120-byte segment was taken, with ``m_axis_tready`` at 70%.
In the first cycle after each release the input offers the context commands,
a segment to a context that the reset left unconfigured, or a flow start.
Every cycle is held to the reset rules that the bench already checks, and the
bench prints how long ``s_axis_tready`` took to rise.

====================================================  ==========================  ==========================
Survivor (draw number)                                RTL                         Mutant
====================================================  ==========================  ==========================
every compare of ``priority_mask`` stuck at 0         longest gap 15.8 cycles,    longest gap 113.6 cycles,
(plain priority)                                      passes                      fails: caught
compare of ``priority_mask`` bit 1 stuck at 0 (27,    longest gap 15.8 cycles,    longest gap 16.9 cycles,
as drawn)                                             passes                      passes
first stage of ``u_core_rst_sync`` stuck at 0 (16)    ready after 9 to 10         ready after 9 to 10
                                                      cycles, passes              cycles, passes
no reset of ``read_valid`` (25)                       passes                      passes
``next_valid`` stuck at 1 in ``move_on_end`` of       passes                      passes, and the proof is
context 21 (100)                                                                  inconclusive
====================================================  ==========================  ==========================

The case catches the plain-priority pick. Over eight seeds of
``+test=fair_share`` the longest gap of flow 31 was 15.8 to 16.9 core cycles
on the RTL and 112.5 to 120.4 with every compare stuck at 0. The draw's
mutant 27 is narrower than that, as its netlist shows: only the compare for
context 1 is stuck (``1 > grant_index``), so context 1 is passed over only
at a wrap of the pointer while context 0 also asks. It still survives the
case. Watching flow 1 instead of flow 31 gave a longest gap of 36.0 cycles
on that mutant against 15.8 on the RTL, and giving flow 0 as many one-byte
beats as flow 1 brought it back to 15.8, so neither variant was kept.

The reset-edge case gave the same figures on the RTL and on both reset
mutants with the core clock at 0.4, 0.6, 2.5 and 3.7 ns as well (seed 3).

Three further survivors remain, and we expect that no legal input shows
them:

- ``core_rst_in_pkt`` stuck at 0 changes ``core_ready`` only while the core
  is in reset or in the three ``clk_pkt`` edges after it leaves. The core's
  first free slot reaches the packet side two core cycles and three
  ``clk_pkt`` edges after the core reset ends, so ``s_axis_tready`` waits for
  it anyway. Only a core reset that the packet side never sees would tell
  them apart, which takes a pulse shorter than a ``clk_pkt`` cycle on
  ``rst_core_n``. The interface forbids such a pulse.
- Without its reset, ``read_valid`` takes the last pick into the first
  cycle of a core reset. That load only writes the next-word register of a
  context whose valid bits the same reset clears, and the register is written
  again before it is read. The core reset lasts at least four core cycles,
  since the synchronized raw reset does, so the load never falls after it.
- With ``next_valid`` stuck at 1, context 21 copies its next-word register
  into its current word when a word ends without a successor. The two
  registers then hold the same word, because the current word was last loaded
  from the next one and the next one has not been written since. After a core
  reset they can differ, but the current word is loaded again before it is
  used, since the lanes are empty and the valid bit is clear.

We tried to prove the last one. The mutated RTL was synthesized with the team
script and proved against the original RTL with the equivalence job of
``make equiv``. The proof ended without an answer after 19 minutes (exit 2),
which counts as a failure, because it found no pairing of registers to work
from. The relation it needs holds between the two word registers and the
lanes' pipeline, not between pairs of registers. A second job that started
both designs from the two resets also ended without an answer when its budget
of 1,200 s ran out. No check was committed for it. All four survivors
therefore stand as misses, and the two cases stay in the bench.

===================================  ===========================  ===========================
Mutants draw                         ``179af30``                  with the new cases
===================================  ===========================  ===========================
all modules (bar 85%)                27 of 30 caught (90%)        27 of 30 caught (90%)
control logic (bar 70%)              19 of 20 caught (95%)        19 of 20 caught (95%)
===================================  ===========================  ===========================

The wrap case and a proof of the context-file mutant
----------------------------------------------------

Runs: the mutants draw (``signoff run signoff/sunshine_dfa.toml --only
design,bench,mutants -j 3 --out build/signoff_mutants2``) on ``6b01a8a``, the
new case on the RTL and on a copy of the RTL under ``build/`` with only the
compare for context 1 stuck at 0, and ``python3 checks/next_valid/run.py --out
build/proofs/next_valid`` on ``a512583``. The draw ran with three jobs beside
the proof, on a machine loaded by other jobs (bench 198 s, mutants 804 s).

Mutant 27 lets flow 0 go ahead of flow 1 whenever the turn starts a new round,
so we added a second fair-share case that makes flow 0 ask at every round. It
is the last step of ``+test=review`` and of ``+test=fair_share``. Flow 1 sends
the oldest segment (6 full beats, then 24 one-byte beats) on a row of bank 7
that accepts every byte. Flow 0 follows with 40 one-byte beats and flows 2 to
19 with 16 each, on rows of banks 0 to 6 that accept none of their bytes, all
behind enough full beats to reach their one-byte beats together. Flow 1's match
records may again be at most 48 core cycles apart. The case adds under 0.1 s to
the bench.

=====================================  ===================  ==========================
Longest gap of flow 1 (core cycles)    RTL                  Mutant 27
=====================================  ===================  ==========================
``+test=review``, seeds 1 to 8         9.0, passes          136.1 to 137.3, fails
``+test=fair_share``, seeds 1 and 2    9.0, passes          142.9, fails
=====================================  ===================  ==========================

The counts came from a sweep of 54 settings of the beat counts for each flow
count (seed 1). The mutant went over 48 cycles in 1, 6, 11, 18 and 30 of them
with 9, 11, 13, 16 and 20 flows, because with few flows the others run out of
words before flow 1 has waited long. The RTL stayed at or under 15.8 cycles in
all of them.

Mutant 100 is equivalent, and we now prove it at the level of the context file.
``checks/next_valid/run.py`` writes two copies of the module under ``build/``,
one with ``next_valid`` stuck at 1 in ``move_on_end`` of context 21, turns the
two word registers' clock gates into enables in both alike, and proves the
copies equal with abc's PDR through SymbiYosys. The other 31 contexts are the
same code in both copies and read only the module's inputs and their own
registers, so the proof follows context 21: its registers, and its share of
``ready``, ``next_free``, ``configured`` and ``idle``, of the bank request while
it is ready, and of the read ports when a lane selects it outside the core
reset. The inputs are constrained by these guarantees of the walker:

- every run starts with the core reset asserted for at least two cycles, and
  ``scan_en`` is low;
- the scheduler grants only a ready context;
- a lane reads only the context that was granted to it a cycle before;
- a lane writes back only a context that is in flight, since the lanes'
  valid bits and the in-flight bits share the core reset.

The same check proves the last three on the whole walker, with the RAM
outputs left free and the mask registers' clock gate in the scheduler also
turned into an enable, by induction (depth 1) in Yices. The induction needs two
more facts, which it proves as well: every step in a lane carries a context
that is in flight, and no two steps carry the same context.

The check passed in 65 s. The equivalence took under 10 s, with a cover trace
(step 5) that shows the constrained inputs still reach the mutated term, a
word that ends with no next word waiting. It was seen to fail on two bad
inputs. With ``--fault idle``, which sticks ``next_valid`` at 1 in
``move_on_idle`` instead, the equivalence fails with a counterexample at step
3. With ``--fault lane-reset``, which drops the reset of a lane's stage-3 valid
bit, the walker's guarantees fail with a counterexample at step 1 (at depth 3).

A first form that compared the registers of all 32 contexts did not finish.
Its induction in Yices had no answer after 26 minutes and its PDR run none
after 4 minutes, and both were stopped. The draw does not count our proof, so
mutant 100 still stands there as a survivor.

===================================  ===========================  ===========================
Mutants draw                         with the reset and fair-     with the wrap case
                                     share cases (``a80acc9``)    (``6b01a8a``)
===================================  ===========================  ===========================
all modules (bar 85%)                27 of 30 caught (90%)        28 of 30 caught (93%)
control logic (bar 70%)              19 of 20 caught (95%)        19 of 20 caught (95%)
===================================  ===========================  ===========================

The survivors are now the first stage of ``u_core_rst_sync`` stuck at 0
(drawn as 18), the lost reset of ``read_valid`` (25) and mutant 100. Coverage
and the netlist runs were not repeated with the new case.

Proofs of the two reset mutants
-------------------------------

Runs: the mutants draw (``signoff run signoff/sunshine_dfa.toml --only
design,bench,mutants -j 4 --out build/mutants``) on ``e0b6e4f``, then
``make check-reset-sync`` and ``make check-read-valid`` and their bad inputs.
The draw passed its bench in 106 s and its mutants in 707 s, with 28 of 30
caught (93%) and 19 of 20 in control logic (95%). It named the two reset
survivors as follows.

.. code-block:: text

   note: survivor 18 (all): rtl/sunshine_sync.sv:13: u_reset.u_core_rst_sync.stage1 stuck at 0
   note: survivor 25 (all): rtl/sunshine_buffer_ctrl.sv:279: u_walker.g_lane[0].u_lane.rst stuck at 0
         as the condition of 'if (rst) begin', in the logic of u_buffer_ctrl.read_valid

The net in the second line is ``core_rst`` under one of its many names. Both
mutants change behaviour only inside a reset, where the interface's rule
forbids the input that would show it, so neither could get a bench case and
both are now proved equivalent. The bench is unchanged. As with mutant 100,
the draw does not count the proofs and still lists both as survivors.

Both proofs copy the RTL under ``build/``, make the mutant in the copy by
text, and compare the copy with the original in SymbiYosys. Both copies
power up in one arbitrary state, since the registers are the same. A check
fails on a counterexample, a time-out, a missing file or a prover that gives
no verdict.

Core reset synchronizer (mutant 18)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``checks/reset_sync/run.py`` gives ``u_core_rst_sync`` of the copy a
synchronizer whose second stage loads 0 in place of the first stage, and
runs both reset controllers with the free-slot FIFO between the domains. It
compares ``s_axis_tready`` as the ingress forms it (``core_ready``, not
``pkt_link_rst``, not empty), leaving out the descriptor FIFO's full flag,
which can only hide a difference. It also compares the three reset outputs.
The core side may push and the ingress may pop in any cycle.

The clocks are free inputs of the prover, so they run at any ratio and
phase. The interface's rule is written as assumptions on the prover's step
clock:

- a run starts with ``rst_pkt_n`` low;
- a port reset may rise only after four rising edges of ``clk_pkt`` and four
  of ``clk_core`` have sampled it low, which four ``clk_pkt`` cycles at 800
  MHz always give at 900 MHz;
- outputs count from the fourth edge of each clock, when the start reset has
  acted.

The mutant's ``core_ready`` rises as soon as the packet side leaves its link
reset, while the core may still be in reset. ``s_axis_tready`` still waits,
because the free-slot FIFO is empty until the core pushes a slot after its
reset, and that slot reaches the packet side three ``clk_pkt`` edges after the
push, no earlier than the original's ``core_ready``, which follows the end of
the core reset by three edges. abc's PDR proves it in 10 to 42 s (the machine
was shared). Two cover traces show that the mutated term is reached (step 18,
``core_ready`` differs while the packet side is out of reset) and that
``s_axis_tready`` rises again after a core reset in mid-run (step 47).

==============================================  ====================================
Run of ``checks/reset_sync/run.py``             Result
==============================================  ====================================
draw's mutant, rule as stated                   PASS, 24 s in all
second stage stuck at 1 (``--fault one``)       FAIL, counterexample at step 26
rule at three edges of each clock               PASS
rule at two edges of each clock                 FAIL, step 26
rule left out (``--edges 0``)                   FAIL, step 10
four ``clk_pkt`` and three ``clk_core`` edges   PASS
four ``clk_pkt`` and two ``clk_core`` edges     FAIL, step 21
==============================================  ====================================

The failures with a short rule are not about the mutant alone. Their traces
end the reset before both sides of the free-slot FIFO have been in reset
together, so a stale pointer crosses after the packet side is out of reset,
and the original's ``core_ready`` is then the only thing that holds
``s_axis_tready`` low. A variant of the rules (not committed) that kept four
edges of each clock for the start reset and allowed two ``clk_core`` edges
in later resets failed as well (step 43), with a free slot pushed before a
mid-run reset crossing after the packet side had left it. The proof
therefore needs at least three ``clk_core`` edges in every reset. The
nominal clocks give four. The interface stated the rule in ``clk_pkt``
cycles only, and now asks for four cycles of each clock where ``clk_core`` is
slowed. The bench runs with the core clock slowed to 2.5 and 3.7 ns hold some
resets for fewer core cycles than that, so they test beyond the rule and lie
outside what the proof covers, and the RTL passes them.

Buffer controller ``read_valid`` (mutant 25)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without its reset, ``read_valid`` takes the last pick into the first cycle
of a core reset, and the buffer controller loads that word into a context's
next-word register. ``checks/read_valid/run.py`` proves in three parts that no
output changes. The clock gates of the copies become enables, alike in both.

1. The buffer controller against its mutant copy, by induction (depth 2) in
   Yices. Every output is the same, and the word load is the same outside
   the core reset. Every register but ``read_valid`` stays equal, and
   ``read_valid`` differs only in the first cycle of a reset. The inputs
   are free but for these rules: a run starts in the core reset, every core
   reset lasts two cycles or more, and ``scan_en`` is low.
2. The context file against a copy fed with the mutant's loads, which differ
   only in the core reset. Its registers stay equal but for a next-word
   register, which differs only while its valid bit is clear. Each context
   reads only the inputs and its own registers, so the proof follows one
   context at a time, and it is run for all 32.
3. The reset controller under the rule of the first check, where every run
   of ``core_rst`` after the start reset has reached the core lasts two core
   cycles or more. It lasts four in fact: asserting five fails at step 19.

The two modules meet only through registers, since the context file's
outputs come from its registers and the read selects, and the buffer
controller's load comes from its registers and the read data. So the first
two proofs chain cycle by cycle, and the pair gives the rest of the block the
same signals as the RTL does.

A first form put both modules with all 32 contexts into one comparison, and
it did not finish. abc's PDR had no answer after 20 minutes on the shared
machine, and the induction in Yices had not finished its base case after 16
minutes (with 4 contexts, still over 6 minutes). Memories with many compared
elements are also mapped to registers first, since each compared element
otherwise adds a read port.

====================================  ==============================================
Run of ``checks/read_valid/run.py``   Result
====================================  ==============================================
draw's mutant, rule as stated         PASS in 5 min 15 s and 5 min 23 s (two runs):
                                      buffer controller 170 and 188 s, 32
                                      contexts 2 to 3 s each, reset controller
                                      under 1 s
``--reset-cycles 1``                  FAIL, buffer controller, step 1
``--fault next-valid``                FAIL, context 0, step 1
``--edges 0`` (rule left out)         FAIL, reset controller, step 7
====================================  ==============================================

The second run allows core resets of one cycle, and the third also drops the
reset of ``next_valid`` in the mutant's context file.

The cover traces show a load that the original drops in a reset that follows
traffic (step 8), an extra load into a next-word register (step 1), and a
second core reset that ends after the start one (step 33).

Weaknesses: the proofs take the synchronizers as ideal. A metastable first
stage can move a sampled edge by one cycle, which the margins above absorb
(three ``clk_core`` edges needed against four, two core reset cycles against
four). Both copies power up in one state, and the block's behaviour before
its first reset is not compared. The ``read_valid`` proof follows one
context at a time on the argument that the contexts are the same code.

===================================  ===========================  ===========================
Mutants draw                         ``6b01a8a``                  ``e0b6e4f``
===================================  ===========================  ===========================
all modules (bar 85%)                28 of 30 caught (93%)        28 of 30 caught (93%)
control logic (bar 70%)              19 of 20 caught (95%)        19 of 20 caught (95%)
survivors proved equivalent          100                          18, 25 and 100
                                     (``check-next-valid``)       (own checks)
===================================  ===========================  ===========================

Stage 1's four of eight
-----------------------

Runs: ``+test=four_of_eight`` and ``+test=review`` in the simulator, one seed
a run, on the RTL of ``1e2ebc8`` and on a copy of it in the build folder with
one line of ``sunshine_scheduler`` changed, where each bank's rank starts at 1
instead of 0 (``rank[b] = 3'd1``). The 48-context rows come from the
bench-48 build (``make bench-48`` for the RTL, its file list with the changed
copy for the mutant), and the 1,000/800 rows from ``+period_ns=1.0``. Without this step the
mutant passes the review run, and at 48 contexts the bank-share run (longest
gap 9.0 core cycles, as on the RTL) and the bank-storm run. No survivor of
the draws in this record is this mutant.

Stage 1 grants up to four ready contexts whose reads fall in distinct banks,
one a lane, and a context issues once in seven cycles (specification,
Pipeline and Throughput). In the new step, which is also the last step of
``+test=review``, every flow keeps its walk in one bank (the busy layer of the
hand-made tables, with no accepting byte). The flows are dealt in turn over k
consecutive banks, for k from 1 to 8, and each flow gets four to seven segments
of 32 bytes, round after round. Once three rounds of beats have been taken,
the byte buffer is full and the input is held back. The window runs from
there to the last beat taken, and its bytes over its core cycles give the walk
rate. Both ends must see ``s_axis_tready`` low within 16 ``clk_pkt`` cycles,
and the rate must reach 90% of min(k, 4) bytes a core cycle, less where a bank
holds fewer than seven flows. A rank that starts at 1 gives the first
requesting bank lane 1, and the fourth bank then ranks 4 and is not granted.
So only three banks are granted a cycle while four to seven banks ask. With all
eight asking, the eighth ranks 8, which wraps to 0, and is granted too.

===============================  ==================  ==================  ==================
Rate over the bound              RTL, 32 contexts    RTL, 48 contexts    RTL, 1,000/800
===============================  ==================  ==================  ==================
1 to 3 banks                     0.999 to 1.000      1.000               0.999 to 1.000
4 to 8 banks                     0.999 to 1.000      0.991 to 1.000      0.993 to 1.000
verdict                          passes              passes              passes
===============================  ==================  ==================  ==================

===============================  ==================  ==================  ==================
Bytes a core cycle (bound 4)     Mutant, 32          Mutant, 48          Mutant, 1,000/800
===============================  ==================  ==================  ==================
4 to 7 banks                     2.994 to 3.009      2.968 to 3.000      2.987 to 3.001
8 banks                          3.517               3.998               3.486
verdict                          fails, 5 errors     fails, 4 errors     fails, 5 errors
===============================  ==================  ==================  ==================

The rows for 32 contexts come from ``+test=review``. The standalone
``+test=four_of_eight`` gave the same verdicts, and on the RTL its lowest
share over seeds 1 to 7 was 0.998. On 1 to 3 banks the mutant gives the
RTL's rates, since those banks rank 1 to 3 and are all granted. The window's
guard was seen to fail once on a bad input: with the window opened after
two rounds, the buffer was not yet full at 3 or more banks, and the step
failed on ``s_axis_tready`` (238 cycles since the input was last held back)
while reading 4.185 bytes a cycle.

``make ci`` on a clean clone of ``023b483``, whose testbench is that of
``1e2ebc8``, passed. Its sign-off part passed ``lock``, ``design``, ``bench``
(16 of 16 items), ``coverage`` and ``mutants``. The twelve bench runs of that
build take 28.9 s one after another, 6.1 s of them in ``+test=review``, under
the 40 s that sign-off asks for. The draw is unchanged: it lists the
same three survivors (17, 25 and 100), and the own checks prove each
equivalent. The new step was not run on the synthesized or routed netlists,
whose last gate-level runs were those of the tenth whole sign-off run on
``b8ec320``.
