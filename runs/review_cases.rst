Review cases R13 to R17
=======================

Five cases from a second reading of the plan (review table, R13 to R17) were
each turned into a directed test and run on the design as it stood at
``1a5ea11``. Only R14 failed there. Its fix is in ``8b97485``, and the interface
now states the rules that R14, R16 and R17 settle.

The bench's new run ``+test=review`` holds the directed cases for R13 to R16.
Two own checks cover what the bench cannot reach from the ports:
``check-release-order`` drives the record path (segment table, record queue and
reorder stage) with every lane arrangement of R15, and ``check-scan-exit``
reproduces R17 at RTL level. Both run in CI.

Results on the current RTL
--------------------------

=======  =====================================================  ===========================
Case     Test                                                   Result
=======  =====================================================  ===========================
R13      ``+test=review``: 32 pairs of start and end banks,     pass
         different rows at the start row's offset in every
         bank, restart right behind the old flow's last word
         and after it went idle
R14      ``+test=review``, ``+test=empty``: empty last beat,     failed at ``1a5ea11``
         empty first beat with the flow start, wholly empty     (continuation walked from
         flow starts of one and several beats, flow start       the old state, offset 23
         with a bad first mask, each followed by                for 0); pass after
         continuations                                          ``8b97485``
R15      ``+test=review``: 12 variants of 4 to 8 all-accepting  pass
         flows ending together; ``check-release-order``: the
         oldest record in each lane behind 0 to 3 younger
         ones, every fill of the queue, then random traffic
R16      ``+test=review``: 2 KB segment with a bad beat 201,    pass
         once held back 10,500 cycles so that the earlier
         records have left, then a continuation
R17      ``check-scan-exit``: write registers and reset         hazard reproduced (5 words
         synchronizers set as a shift could leave them,         overwritten); the reload
         resets held, ``scan_en`` falls                         restores all of them
=======  =====================================================  ===========================

The whole bench passed through sign-off's ``bench`` check with the new run
(16 of 16 items, 22.9 s of simulation for all twelve runs together).
``check-release-order`` passed with eight seeds (``PASS release order: 6185
segments and 6983 match records released in order``, seed 1).

Planted faults
--------------

Each test was run once against a scratch copy of the RTL with one fault, to see
that it can fail.

=================================================  ===========================  ==========
Fault                                              Test                         Caught
=================================================  ===========================  ==========
bank request from the state row alone              ``+test=review``             yes
RTL of ``1a5ea11`` (before the R14 fix)            ``+test=review``, ``empty``  yes
end record without waiting for queued records      ``+test=review``,            yes
                                                   ``check-release-order``
queued-record test sees only the read entry        ``check-release-order``      yes
queued-record test ignores the landing registers   both                         no (below)
no mask flag when a bad beat closes a segment      ``+test=review``             yes
scan-exit check with the reload left out           ``check-scan-exit``          yes
=================================================  ===========================  ==========

The bench's ``+test=review`` did not catch the fault that makes the
queued-record test see only the read entry, because the bench cannot choose
which lane carries which record. ``check-release-order`` catches it in the
exact case of R15 (oldest record in lane 3 behind three younger ones).

The fault that ignores the landing registers cannot change any release. The
last byte's record is accepted in cycle T and sits in a landing register only
in T+1. Its done bit passes the segment table's event register (T+1),
``entry_done`` (T+2) and the reorder stage's ``info_done``, so the end record
can first be decided in T+3, when the record is in the queue or already written
and on its context's list. The check counted no release decision with the
oldest record in a landing register. The term stays in the RTL as margin.
