Testbench, coverage and mutants
===============================

Runs: ``signoff run signoff/sunshine_dfa.toml --only design,bench`` and
``--only coverage,mutants`` on commit ``832e852``, in Verilator.

All eleven runs pass, in 19.6 s together on a quiet machine. Every record is
compared with a reference inside the bench, which walks the tables that the
bench wrote through configuration packets, and the workload run also compares
with the reference model's expected records.

=====================================  ===========================================
Figure                                 Value
=====================================  ===========================================
``bytes_per_cycle`` (sustained)        3.804
``whole_bytes_per_cycle``              3.364 (ramp and tail included)
``accept_bytes_per_cycle``             3.921 at 2.51% of bytes accepting
``loop_cycles``                        7.00
``bank_max_percent``                   12.93 (even spread 12.5)
line coverage                          818 of 818 (100%)
branch coverage                        296 of 296 (100%)
mutants, all modules                   28 of 30 caught
mutants, control logic                 20 of 20 caught
=====================================  ===========================================

Two mutants survive:

- A first synchronizer stage of ``core_ready`` stuck at 0. That delay looks
  redundant: ``s_axis_tready`` also waits for free slots, which only the core
  hands over once its reset has ended, and the packet-side reset drops
  ``s_axis_tready`` first when a reset starts. No proof was run.
- The reset of ``read_valid`` in the buffer controller removed. Its only
  effect falls in cycles that are inside the core reset themselves.

Both passed 200 us of the interface-reset test with the core clock slowed to
3.7 ns, and 24 random core resets in heavy traffic. Two earlier survivors, a
lost uncorrectable flag of lane 3 and a check-bit pair read as corrected, were
answered with a longer ECC run. With ``--seed 2`` all 30 and 20 were caught.

Weaknesses: the accept-rate figure depends on the seed. Over 12 seeds it lay
between 3.47 and 3.92, and the two seeds below 3.5 reached accept rates of
2.56% and 2.82%, at or above the 2.5% that the specification allows. The bench
prints the throughput figures and does not fail on them. Contexts 32 to 47 and
offset wrap at 2^32 are not exercised.
