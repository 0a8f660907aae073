First synthesis and the context count
=====================================

Run: ``make synth`` on commit ``b1be40c`` (full RTL, ``CONTEXTS`` = 32), slow
corner, LVT and SLVT.

The plan expected about 48,000 cells, with ``CONTEXTS`` moving the count by
roughly 700 cells a context. The first synthesis gave far more:

===============================================  ===========
Figure                                           Value
===============================================  ===========
cells without buffers and ties                   59,625
buffers, ties                                    67, 2
registers                                        17,719
threshold mix                                    LVT 96.3%, SLVT 3.7%
standard-cell area (before scan swap)            9,428 um2
===============================================  ===========

The walker alone synthesizes to about 34,600 cells, of which the context file
is 25,700 (about 800 a context, one inverter on every flop's QN output
included). The byte supply and record path add about 21,000: the slot lists of
the buffer controller (3,347 registers), the segment table (1,602) and the
reorder stage's per-context record lists (1,970).

``CONTEXTS`` is therefore set to 32, the smallest value the requirements
accept, which is the one nearest 48,000. Every further context adds about 800
cells. The cell area sets the outline (see the floorplan record), which grows
by about 8% each way over the plan's 311 x 259 um.

Not yet done at this run: placement-aware timing (the synthesis estimate,
before repair, reads -760 ps on unbuffered nets of fanout 128 to 130, which
the placer's repair buffers), and the scan swap, which adds about 1,600 um2.
