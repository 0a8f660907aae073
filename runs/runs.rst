Runs
====

One row a run that decided something. Slacks are setup at the slow corner in
functional mode unless stated, in ps. The memories have typical-only timing
views, so every slack that involves them is an estimate.

============================  =======  ==================  ====  =======  ====  ========  ===  ===========================
Run                           Commit   Stage reached       WNS   TNS      Hold  Overflow  DRC  Area
============================  =======  ==================  ====  =======  ====  ========  ===  ===========================
`first_synthesis`_            b1be40c  synthesis           -760  -551000  -     -         -    38,443 um2 with macros
`floorplan_polygon`_          b1be40c  GDS (scratch)       -     -        -     2 tracks  0    L 75,545 um2, 335.7 x 279.7
`placement`_                  5b497c6  detailed place      +46   0        -     -         -    53.6% of the L
`throughput_window`_          11942f7  bench               -     -        -     -         -    -
`bench`_                      832e852  bench, mutants      -     -        -     -         -    -
`own_checks`_                 0e24ed7  placement           -     -        -     -         -    -
`signoff`_ (first)            cc0b45c  GDS, sign-off       +70   0        +6.3  0         -    12,392 um2 cells
`signoff`_ (second)           0665734  GDS, sign-off       +111  0        +6.0  0         0    12,648 um2 cells
`review_cases`_               1a5ea11  bench, own checks   -     -        -     -         -    -
`signoff`_ (third)            f59a377  GDS, sign-off       +170  0        +4.8  0         0    12,575 um2 cells
`signoff`_ (fourth)           11c70d8  sign-off PASS       +163  0        +8.1  0         0    12,472 um2 cells
`signoff`_ (fifth)            a8a03f4  sign-off PASS       +157  0        +8.0  0         0    12,474 um2 cells
`clock_gating`_               ff6f734  synthesis           -     -        -     -         -    59,448 cells
`hold_buffers`_               d4d74f9  part sign-off       +169  0        +8.7  0         0    2,666 hold buffers
`bank_strip`_                 265e13e  part sign-off       -     -        -     0         0    388 strip shapes
`final_figures`_              179af30  GDS                 -     -        -     -         -    54.9% of the L
`accept_rate`_                4e2b197  bench               -     -        -     -         -    -
`views`_                      c88579b  views               -     -        -     -         -    -
`eco`_                        7ac02ba  ECO, part           +148  0        +8.7  0         -    8,713 swapped
`signoff`_ (sixth), frozen    909bccf  sign-off PASS       +170  0        +8.1  0         0    11,962 um2 cells
`signoff`_ (sixth), ECO       909bccf  sign-off PASS       +161  0        +8.5  0         0    12,084 um2 cells
`scratch_pair`_               789d08b  part sign-off       -     -        -     -         0    0 routing markers
`floorplan_upright`_          a98c7a3  GDS, part sign-off  +153  0        +7.4  9 tracks  0    0 strip shapes
`signoff`_ (seventh), frozen  48ca165  sign-off PASS       +153  0        +7.4  0         0    11,962 um2 cells
`signoff`_ (seventh), ECO     48ca165  sign-off PASS       +152  0        +5.5  0         0    12,038 um2 cells
`hold_recovery`_ (run 13)     90a0afd  GDS                 +141  0        +8.6  -         -    1,695 hold buffers
`signoff`_ (eighth), frozen   90a0afd  sign-off PASS       +151  0        +8.0  0         0    11,829 um2 cells
`signoff`_ (eighth), ECO      90a0afd  sign-off PASS       +154  0        +9.5  0         0    11,870 um2 cells
`speed_grade`_ (run 1)        abc58c4  GDS, part sign-off  +106  0        +8.8  -         -    1,267 hold buffers
`speed_grade`_ (run 2)        abc58c4  GDS                 +120  0        +9.0  -         -    1,300 hold buffers
`speed_grade`_ (run 3)        3168baf  GDS, sign-off       +114  0        +8.6  0         0    12,073 um2 cells
`signoff`_ (ninth), frozen    3b401f7  sign-off PASS       +151  0        +8.0  0         0    11,829 um2 cells
`signoff`_ (ninth), ECO       3b401f7  sign-off PASS       +154  0        +9.5  0         0    11,870 um2 cells
`signoff`_ (ninth), 1 GHz     3b401f7  sign-off PASS       +114  0        +8.6  0         0    12,073 um2 cells
`bank_rank`_ (trial)          9392658  part sign-off       +146  0        +8.8  0         -    59,816 synthesized cells
`signoff`_ (tenth), frozen    b8ec320  sign-off PASS       +146  0        +8.8  0         0    11,838 um2 cells
`signoff`_ (tenth), ECO       b8ec320  sign-off PASS       +152  0        +9.1  0         0    11,872 um2 cells
`signoff`_ (tenth), 1 GHz     b8ec320  sign-off PASS       +138  0        +8.7  0         0    12,216 um2 cells
`signoff`_ (lock and size)    dbb37f2  synthesis, part     -     -        -     -         -    59,816 synthesized cells
`bench`_ (four of eight)      1e2ebc8  bench, mutants      -     -        -     -         -    -
============================  =======  ==================  ====  =======  ====  ========  ===  ===========================

The synthesis slack is the synthesis estimate before any buffering, on nets of
fanout 128 and 130. The floorplan run's overflow and DRC are those of global
and detailed routing in a scratch run with the derived bank abstract. The upright
floorplan's overflow is that of its first global routing report, which the
router's later passes cleared, and its slacks are those of sign-off's slack
check on that layout. The hold recovery run's slacks are those of ``make
layout-slack`` on its trial layout, which the release build rebuilt exactly. The speed grade's rows are
at 1,000 ps on the updated kit: run 1's slacks are sign-off's timing checks,
run 2's are ``make layout-slack`` (with the pin copy of ``3168baf``), and
run 3's are sign-off's whole run of that layout, whose only failing check was
``record`` before the grade had rows in ``runs/signoff.csv``. The bank-rank trial's
slacks are sign-off's slack check alone on the frozen layout of its trial
build, which the release build rebuilt exactly.

.. _first_synthesis: first_synthesis.rst
.. _floorplan_polygon: floorplan_polygon.rst
.. _placement: placement.rst
.. _throughput_window: throughput_window.rst
.. _bench: bench.rst
.. _own_checks: own_checks.rst
.. _signoff: signoff.rst
.. _review_cases: review_cases.rst
.. _clock_gating: clock_gating.rst
.. _hold_buffers: hold_buffers.rst
.. _bank_strip: bank_strip.rst
.. _final_figures: final_figures.rst
.. _accept_rate: accept_rate.rst
.. _views: views.rst
.. _eco: eco.rst
.. _scratch_pair: scratch_pair.rst
.. _floorplan_upright: floorplan_upright.rst
.. _hold_recovery: hold_recovery.rst
.. _speed_grade: speed_grade.rst
.. _bank_rank: bank_rank.rst
