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
