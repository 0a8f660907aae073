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

The check's last lines on ``ff6f734`` (check at ``7c27727``)::

    INFO 159 flops in 155 registers narrower than 4 bits, 403 per-bit flops in 9 wider registers, 32 flops that cannot hold
    INFO 0 keys of other bits tried on 0 bits held on their short cone, 0 of them hold
    PASS clock gating: 16660 of 17719 flops gated (94.0%), every register group of 4 or more bits with a shared enable gated

As the bad input, the check ran on the synthesized netlist of ``179af30``,
before the gates. It fails there with all nine groups that the gates removed::

    MISS group       7  u_buffer_ctrl.free_slot (7 of 7 ungated bits hold on _022166_=0)
    MISS group       7  u_egress.read_count (7 of 7 ungated bits hold on _009299_=0)
    MISS group       6  u_record_queue.staged_slot (6 of 6 ungated bits hold on _031838_=0)
    MISS group       5  u_desc_fifo.read_binary (5 of 5 ungated bits hold on _021998_=0)
    MISS group       5  u_desc_fifo.write_binary (5 of 5 ungated bits hold on _009561_=1)
    MISS group       5  u_free_fifo.read_binary (5 of 5 ungated bits hold on _021567_=1)
    MISS group       5  u_free_fifo.write_binary (5 of 5 ungated bits hold on _009695_=0)
    MISS group       4  u_release_fifo.read_binary (4 of 4 ungated bits hold on _021973_=0)
    MISS group       4  u_release_fifo.write_binary (4 of 4 ungated bits hold on _053482_=0)
    INFO 163 flops in 159 registers narrower than 4 bits, 403 per-bit flops in 9 wider registers, 32 flops that cannot hold
    INFO 86 keys of other bits tried on 27 bits held on their short cone, 67 of them hold
    FAIL clock gating: 16610 of 17719 flops gated (93.7%), 48 flops in 9 register groups of 4 or more bits with a shared enable ungated, 0 flops undecided

Shared enables behind a carry
-----------------------------

The first version of the check (``3d3f384``) found only six of these groups.
It passed ``u_desc_fifo``'s two pointers and ``u_release_fifo.write_binary``
as per-bit, with at most 3 bits on one net, and it saw only 4 of the 7 bits of
``read_count`` and 4 of the 5 of ``u_free_fifo.write_binary`` on one enable.
A bit that the short cone already held on some net (a counter bit on its
carry) was not searched further back, so the write or load enable a few levels
behind the carry was never counted for it.

The check now takes every net that holds some bit of a register and tries it
on the whole cone of each bit of that register that was held on its short
cone, wherever the net reaches the bit's D pin. Bits decided on their whole
cone were already tried on every net. A net that reaches fewer than four bits
cannot make a group, so it is skipped, which keeps the run time where it was.
On ``179af30`` this made 86 trials of a net on a bit, over 27 bits, and 67 of
them held. On ``ff6f734`` no net reaches four bits that were held on their
short cone, so nothing is tried and the result is the same as before. Note
that the per-bit lines ("at most N bits on one select") count only the proved
holds, and a skipped net is never proved on the bits it was not found on, so
the figure there can be lower than the truth. It stays below four in every
case, which is all that the rule needs.

=============================================  ======================  ======================
Figure (``make check-gating``)                 ``3d3f384``             ``7c27727``
=============================================  ======================  ======================
``179af30``: groups found                      6 (34 flops)            9 (48 flops)
``179af30``: per-bit flops in wider registers  417 in 12 registers     403 in 9 registers
``179af30``: run time                          15 min 20 s             13 min 43 s
``ff6f734``: verdict                           PASS, 94.0%             PASS, 94.0%
``ff6f734``: run time                          15 min 28 s             13 min 39 s
=============================================  ======================  ======================

Both newer runs took the netlists from ``make synth`` (the one of ``179af30``
in a clone at that commit) and ran the check with 4 threads. The older times
come from runs of the first version, whose load on the machine we do not know,
so the two columns show only that the extra search costs no noticeable time.

On ``ff6f734`` the bench, coverage and mutants pass (``signoff run
signoff/sunshine_dfa.toml --only design,bench,coverage,mutants -j 4``, SIGNOFF
PARTIAL with 4 of 4 passed and the four known surviving mutants). The
synthesized netlist is equivalent to the RTL (``make equiv``, exit 0), and
``check-xprop``, ``check-scan-exit``, ``check-release-order`` and
``check-pick-order`` pass. Placement, ``check-placed``, ``check-scan`` and the
whole layout were not run.
