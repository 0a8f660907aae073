Routing and the whole sign-off
==============================

Runs: ``make gds`` and ``signoff run signoff/sunshine_dfa.toml`` (every check,
modes ``func`` and ``shift``, corners SS, TT and FF). The first whole run
started at commit ``cc0b45c``; the second ran on the layout of commit
``0665734``, with the sign-off configuration of ``586e5a6`` and the bench of
``a8dc8a7``.

Layouts on the way
------------------

=========================================  ==========  ==========  =========================================
Layout                                     Setup (ps)  Hold (ps)   Outcome
=========================================  ==========  ==========  =========================================
tree builder alone, no trunk (scratch)     +46         +5.1        5,183 hold buffers
trunk of five BUFx12f from the south port  +105        +5.1        ``electrical``: ``scan_out[2]`` to
(scratch)                                                          ``[4]`` without a port buffer
port buffers (first whole run)             +70.2       +6.3        memory clock skew 116 ps against the
                                                                   own bar of 111 ps
memory clock pins on the branch nearest    +106.2      +0.7        ``electrical``: a hold buffer's slew
the registers' mean arrival                                        348 ps against 320
repair again after global route, a fifth   +110.8      +6.0        second whole run
of each slew and load limit in hand
=========================================  ==========  ==========  =========================================

Setup and hold are sign-off's, at the worst mode and corner, except the two
scratch rows, which are the flow's own figures after the clock tree. Every
detailed route ended with 0 violations, and global route cleared its overflow
in two extra passes each time.

First whole run
---------------

::

    FAIL  gatesim      0 of 22 items passed
            synth/test=workload: fails from seed2, seed3: BENCH FAIL 2 errors, first:
            unexpected record match(kind 1 flow 54 group 1 segment 78 ...) after: [2.914 ns]
    FAIL  crossings    5 of 7 items passed
            synchroniser/u_egress.read_count_gray: ... logic between stage 1 and q takes
            u_reset.core_rst (a clear or an enable goes under gated_by)
    FAIL  ir           1 of 2 items passed
            drop/VDD: 5.1493 % (at most 3), 36 mV at u_byte_buffer.u_ram (5.26, 91.104)
    ERROR drc, lvs     files.gds: there is no file .../6_final.gds

The gate-level runs from random starts took a record that the netlist showed
before the first reset had acted, so the bench now takes no output before then.
The synchronizers of the FIFO pointers and the read count are cleared by the
domain resets, which the crossing entries now name under ``gated_by``. The
GDS was missing because a new layout script restarted the layout during the
run; the Makefile now leaves the view scripts out of the layout's inputs. The
drop analysis had fed the grid over every M9 strap end; the configuration now
feeds each 16 um bump at points 2 um apart along its strap, at a 50 um pitch.

Second whole run
----------------

::

    FAIL  ir           1 of 2 items passed
            drop/VDD: 3.1443 % (at most 3), 22 mV at u_match_buffer.u_ram (5.26, 129.648)
    ERROR record       runs/signoff.csv has no row for sunshine_dfa

Every other check passed or had nothing to judge (frozen, antenna, rebuilt,
levels, faults).

=========================  ===============  ===============
Figure                     First whole run  Second
=========================  ===============  ===============
setup slack, worst         +70.2 ps         +110.8 ps
hold slack, worst          +6.3 ps          +6.0 ps
clock skew                 53 ps            62 ps
port skew                  26 ps            35 ps
VDD drop                   5.15%            3.14%
power                      78.9 mW          79.3 mW
DRC violations             not run          0
router violations          0                0
placed cells               74,943           77,610
cell area                  12,392 um2       12,648 um2
=========================  ===============  ===============

The remaining drop sits at the two stream buffers on the west edge. They lie
23 um from the nearest VDD strap on M9 (x = 28.08 um), while a VSS strap runs
right over them. Sign-off adds the limits' 1.0 mW to each buffer's own Liberty
power, about 4.7 mW at these clocks, while the requirements ask the analysis
to use 1.0 mW for such a macro. The grid fix (VDD metal above M6 at the west
edge) is the next work. Hold slack is only 6 ps, and about 9,000 hold buffers
stand mostly on the direct scan connections.
