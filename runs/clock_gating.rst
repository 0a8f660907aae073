Clock gating of the small register groups
=========================================

The clock-gating check failed on the netlist of ``179af30`` with 93.7% of the
flops gated, 82 flops in 11 small groups with a shared enable ungated and 179
flops that it could not decide. Synthesis had left the small groups on hold
muxes by its own cost model. The specification ("Scan and clock gating") now
states the rule: a group of four bits or more of one register that holds on one
net must be gated, and narrower registers, bits that need two conditions to
hold and bits that load every cycle keep their logic. Four bits is the width at
which an ``ICGx1`` is smaller than the hold muxes and still saves power with
its enable high in 47% of the cycles.

Each copy of a generate loop is now a register of its own. The 32 contexts'
``is_configured``, ``current_valid``, ``next_valid`` and ``in_flight`` were
judged as 32-bit registers before, although every bit has its own enable.
Where the short cone leaves a flop open, the check now simulates its whole cone
with random patterns and hands the nets that no pattern refutes to a SAT
solver (z3), so every flop ends proved held, free of any single select, or
unable to hold.

=================================  ====  ==============================================
Register                           Bits  Decision
=================================  ====  ==============================================
``u_desc_fifo.write_binary``       5     gated on a write (``ff6f734``)
``u_desc_fifo.read_binary``        5     gated on a load (``ff6f734``)
``u_free_fifo.write_binary``       5     gated on a write (``ff6f734``)
``u_free_fifo.read_binary``        5     gated on a load (``ff6f734``)
``u_release_fifo.write_binary``    4     gated on a write (``ff6f734``)
``u_release_fifo.read_binary``     4     gated on a load (``ff6f734``)
``u_buffer_ctrl.free_slot``        7     gated on a refill with ``staged_valid``
``u_record_queue.staged_slot``     6     gated on a refill with ``staged_valid``
``u_egress.read_count``            7     gated on a finished slot
``g_context[c].is_configured``     1     narrower than four bits, keeps its mux
``u_record_queue.read_pointer``    2     narrower than four bits, keeps its mux
=================================  ====  ==============================================

The Gray copies of the pointers and of the read count stay on the free clock,
since they are the synchronizers' sources and load from the next binary value.

=====================================  ==============================  ==============================
Figure (``make check-gating``)         ``179af30``                     ``ff6f734``
=====================================  ==============================  ==============================
flops behind a gate                    16,610 of 17,719 (93.7%)        16,660 of 17,719 (94.0%)
clock gates                            2,018                           2,027
groups of four or more ungated         82 flops in 11 groups (old      none
                                       check)
undecided flops                        179 (old check)                 0
cells without buffers and ties         59,557                          59,448
buffers                                81                              71
verdict                                FAIL                            PASS
=====================================  ==============================  ==============================

The new check's last lines on ``ff6f734``::

    INFO 159 flops in 155 registers narrower than 4 bits, 403 per-bit flops in 9 wider registers, 32 flops that cannot hold
    PASS clock gating: 16660 of 17719 flops gated (94.0%), every register group of 4 or more bits with a shared enable gated

As the bad input, the check ran on the synthesized netlist of ``179af30``,
before the gates. It failed with six groups::

    MISS group       7  u_buffer_ctrl.free_slot (7 of 7 ungated bits hold on _022166_=0)
    MISS group       4  u_release_fifo.read_binary (4 of 4 ungated bits hold on _031836_=0)
    FAIL clock gating: 16610 of 17719 flops gated (93.7%), 34 flops in 6 register groups of 4 or more bits with a shared enable ungated, 0 flops undecided

The same run shows a weakness of the check. It passed ``u_desc_fifo``'s two
pointers and ``u_release_fifo.write_binary`` as per-bit, with at most 3 bits on
one net, although all their bits hold on the write or load enable. A bit that
the short cone already holds on some net (a counter's carry) is not searched
further, so the shared enable is not counted for it. The netlist of
``ff6f734`` gates these pointers, so the pass stands, but the check can miss
such a group elsewhere. Testing every key of a register on all its bits would
close that gap. The check also takes about 15 minutes, most of it in the
solver.

On ``ff6f734`` the bench, coverage and mutants pass (``signoff run
signoff/sunshine_dfa.toml --only design,bench,coverage,mutants -j 4``, SIGNOFF
PARTIAL with 4 of 4 passed and the four known surviving mutants). The
synthesized netlist is equivalent to the RTL (``make equiv``, exit 0), and
``check-xprop``, ``check-scan-exit``, ``check-release-order`` and
``check-pick-order`` pass. Placement, ``check-placed``, ``check-scan`` and the
whole layout were not run.
