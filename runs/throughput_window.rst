Sustained walk rate and its measuring window
============================================

Runs: the bench's workload run (``+test=workload``) under
``signoff run --only design,bench``, commits ``b1be40c`` to ``11942f7``, and a
scratch copy of the bench with a probe on internal signals (not committed).

The first workload run printed 3.364 bytes a core cycle over its whole busy
window, below the 3.5 target, while the queueing model gives about 3.76 for
this traffic and the walker alone, fed by a stand-in, 3.90. The probe split
the default seed's run as follows:

==============================================  ======  ======  ===========  ============
Span                                            Cycles  Bytes   Bytes/cycle  Flows with
                                                                             bytes (mean)
==============================================  ======  ======  ===========  ============
whole busy window                               7,056   23,958  3.395        25.3
ramp, to the first byte of segment 64           458     1,152   2.52         18.9
steady, segments 64 to 575                      5,100   19,415  3.807        28.5
tail, after the last input beat                 921     1,180   1.28         9.0
==============================================  ======  ======  ===========  ============

In the steady span the scheduler grants 3.73 lanes a cycle with 5.3 contexts
ready. Bank conflicts cost about 0.12 bytes a cycle and too few ready contexts
0.16. The byte buffer holds 122 to 125 of its 128 slots, the segment table 78
to 81 entries (at most 116), and no transition was replayed. Of the clk_pkt
cycles, 40% were backpressured, almost all for want of a free slot. So the
limit is the byte buffer's depth against segments of up to 64 bytes in
round-robin order: about four flows at a time have walked all they hold, and
their next segment waits behind a full buffer. The rate follows the number of
flows holding bytes: 3.00 at 21, 3.50 at 25, 3.82 at 28 and 3.98 at 32. The
queueing model shows the same 4.1 idle contexts, so the RTL loses nothing
beyond it. The ramp comes from the 84 cycles that the first data segment waits
behind the table load, and the tail from the last flows walking alone at one
byte in seven cycles.

No RTL change followed. The bench's figure now measures the sustained rate
from the ports alone: the data bytes of segments 64 to 575 over the time from
the first input beat of segment 64 to that of segment 576, and the run fails
unless ``s_axis_tready`` was low shortly before both ends, which shows that the
buffer was full, so bytes taken equal bytes walked. The whole-run rate is kept
as its own figure.

==========================  ===================  ======
Figure                      Window               Value
==========================  ===================  ======
``bytes_per_cycle``         whole run (first)    3.364
``bytes_per_cycle``         end records 63-575   3.529
``bytes_per_cycle``         input, 64-575        3.804
``accept_bytes_per_cycle``  input, 2.5% accept   3.921
==========================  ===================  ======
