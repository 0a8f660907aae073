Sunshine-DFA design review
==========================

The plan was reviewed before any design work by working concrete cases through
it and recomputing its budgets, with only the requirements and the plan at
hand. Every finding below comes with the case that fails, and the plan was
changed as the fix says. No requirement was eased. Findings R13 to R17 come
from a second reading of the plan after the RTL existed. Findings R25 to R29
come from the review of the plan for the 1 GHz speed grade. Each was run on the
design as it stood, and the design was changed only where the run failed. The runs named in the last
column are testbench runs (``+test=NAME``), our own checks, and layout runs
whose records are kept in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - While a 64-byte oldest segment is walked (448 cycles or more), about 44
       younger segments finish, each holding an end record, and 28 credits sit
       on transitions in flight. With a 64-entry table and credits taken at
       issue, the rate was 3.30 to 3.51 bytes a cycle, and 0.2 to 0.4 once 1%
       of bytes accept.
     - serious
     - A 128-entry segment table. End records are built by the reorder stage
       from the table and take no buffer slot. Record space is claimed in
       stage 7 with replay, not at issue.
     - ``+test=workload``, ``+test=accept_rate``, the queueing model
   * - R2
     - An Aho-Corasick table keeps random payload in its start state for most
       bytes. With all flows of one group in one start row, 75% of transitions
       want one bank and the rate is at most about 1.3.
     - serious
     - The rule compiler copies each group's start row into all eight banks,
       each copy returning to the copy in the next bank, and spreads the
       contexts' start rows over the banks.
     - ``+test=workload`` with a real pattern set, which prints the bank
       spread
   * - R3
     - Context c is picked on the last byte of its word with no next word, and
       the controller loads the next word three cycles later. Stage 7 then
       writes ready = 0 from its stage-2 snapshot, nothing sets it again, and
       the output stops.
     - serious
     - An in-flight bit set at pick and cleared in stage 7, word valid bits in
       flip-flops, and ready formed every cycle from them. The controller never
       writes state, offset or in-flight.
     - ``+test=wake``
   * - R4
     - Flow 5 has 3 bytes left of segment A when segment B (flow start) is
       prefetched. Either A's end carries B's number and A never completes, or
       A's last bytes are walked from the start state.
     - serious
     - The segment number and the first and last marks travel with each word,
       and the lane restarts the context when it enters a word marked first.
     - ``+test=boundary``
   * - R5
     - With every byte accepting, four records a cycle reach stage 7 and one a
       cycle is written, so an eight-entry queue overflows in the third cycle.
       A last byte that accepts also wrote a match and an end record with one
       credit.
     - serious
     - Stage 7 replays a transition whose record finds no queue entry or slot.
       One entry and one slot are reserved for the oldest segment, and end
       records take no buffer slot.
     - ``+test=storm``
   * - R6
     - ``rst_core_n`` pulses while ``m_axis`` shows a record that is not its
       packet's last, with ``m_axis_tready`` low, and dropping
       ``m_axis_tvalid`` breaks AXI4-Stream and leaves the packet open. On
       input, the reset ingress took beat 41 of a cut configuration packet as
       a new header.
     - serious
     - ``rst_pkt_n`` resets the whole block. ``rst_core_n`` resets the core and
       both sides of every crossing, while the packet side keeps its framing,
       drops the rest of a cut input packet, completes a presented beat and
       closes a cut output packet with an aborted end record.
     - ``+test=reset_core``, ``+test=reset_pkt``
   * - R7
     - A one-beat segment with ``s_axis_tkeep`` = 0 and ``s_axis_tlast`` gets a
       number but no transition, so no end record is written and the reorder
       stage waits forever. A segment whose last beat is empty ends the same
       way.
     - serious
     - Every segment gets exactly one end record, marked on the last word that
       holds bytes or on the empty segment itself. Bad masks, ``s_axis_tid``
       out of range and unconfigured contexts give a discarded segment with an
       error end record.
     - ``+test=empty``
   * - R8
     - ``rst_pkt_n`` low for 0.9 ns sees a ``clk_pkt`` edge and no ``clk_core``
       edge, so one domain resets and the other keeps FIFO pointers that no
       longer match.
     - moderate
     - A reset lasts at least four ``clk_pkt`` cycles with both clocks
       running, and each domain holds its reset until it has seen the other
       enter and leave reset.
     - ``+test=reset_core``, ``+test=reset_pkt``, both at the minimum pulse
   * - R9
     - Context 7 in group 2 with its own start row sees a core reset. Its next
       segment restarts at row 0 in group 0 and reports wrong matches with no
       error.
     - moderate
     - A configured bit per context resets to 0, and a segment for an
       unconfigured context is discarded with an error end record.
     - ``+test=unconfigured``
   * - R10
     - ``clk_pkt`` holds about 370 flip-flops against about 650 a chain, so
       balancing all 16 chains within 10% would need padding.
     - moderate
     - The ``clk_core`` chains are balanced within 10% among themselves, and
       one chain holds the ``clk_pkt`` flip-flops.
     - scan check in CI (``checks/check_scan.tcl``), scan shift
       simulation at gate level (``make scan-shift``)
   * - R11
     - With a 311 x 259 um rectangle, sign-off reads 43.5% utilization over
       80,549 um2, where the L is 66,066 um2 at 53%.
     - moderate
     - The first floorplan run settles whether a polygonal die works. Either
       way our own check measures utilization and core area over the rows of
       the L.
     - floorplan check in CI, record of the first floorplan run (runs/)
   * - L1
     - A configuration packet that arrives between segments of active flows
       changes the tables while an earlier segment is still being walked, so
       that segment sees two versions.
     - minor
     - A configuration packet is applied after every earlier segment has been
       walked and before any later descriptor is taken.
     - ``+test=config``
   * - L2
     - In scan shift the memories' enables follow the shifted data, so the
       tables can be overwritten.
     - minor
     - ``scan_en`` holds every memory's chip and write enables low.
     - scan shift simulation at gate level (``make scan-shift``), checking a bank word
       before and after
   * - L3
     - Only orientations E and FW put a lying bank's read data west, and once
       rotated its M4 pins and supply stripes run north to south, which the
       flow has not tried.
     - minor
     - The first floorplan run shows pin access and grid connection for the
       lying banks.
     - record of the first floorplan run (runs/)
   * - L4
     - A grid fed over all its top straps shows far less drop than the chip
       will see from its bumps.
     - minor
     - The grid is fed along the M9 straps under the bump pads, at the bump
       pitch.
     - sign-off's ``ir`` check with bump points as sources (runs/signoff.rst,
       third whole run: VDD 1.52%, VSS 1.44%)
   * - L5
     - The cell area estimate of 6,000 um2 is likely low, near 6,900 um2
       before buffers, which would raise utilization above 53%.
     - minor
     - The floorplan computes the outline from the first synthesis.
     - floorplan check in CI
   * - R12
     - Change after the first floorplan run, where the lying banks' 368 pins
       had no access. All eight banks are placed from a run-time copy of the
       kit's abstract whose M1 to M4 obstruction and M4 supply stripes start
       0.1 um back from the pin edge. In that strip the router may now put our
       shapes where the kit's abstract has obstruction, such as the 46 nm M4 pad
       of a via on a 24 nm pin, which overhangs the pin along the edge, or an
       M2 or M3 jog into the bank's outline. M4 reaching past 48 nm would meet
       the kit's VDD and VSS stripes. Against the real macro's metal each of
       these shorts or breaks spacing. The kit ships no layout for the bank, so DRC and LVS see no
       macro metal, and sign-off's routing check takes the obstruction from the
       copy. Sign-off's macros check compares the layout with the abstract
       named in the configuration. Naming the kit's abstract fails it, and
       naming the copy leaves the strip unchecked.
     - moderate
     - Closed in release 1.1 by the floorplan, not by access. Every bank
       stands upright (N or FN), so its M4 pins face the track direction, and
       the router and both sign-off configurations use the kit's own abstract
       with no derived copy and no access blockage (R24). Release 1.0 kept
       the copy after three attempts: a 24 nm pin on a horizontal edge needs
       84 nm of M4 on its track for the minimum area, and M4 may not bend, so
       legal access ran up to 60 nm past each lying pin.
     - own check ``check-bank-strip`` of the routed metal against the kit's
       abstract: 547 shapes in the strip on ``a8a03f4``, 374 on the frozen
       layout of release 1.0, 0 on the frozen layout of release 1.1 and its
       ECO; sign-off's macros and routing checks with the kit's abstract
       named (runs/floorplan_upright.rst, runs/signoff.rst)
   * - R13
     - Context 5 ended its last flow on a row in bank 2, and its start row is in
       bank 6. A flow-start segment arrives. If the bank request still names
       bank 2, the scheduler grants bank 2, and the lane reads bank 2 at the
       start row's offset, which holds an unrelated row. The fault hides when
       every bank holds the same row at that offset.
     - serious
     - Already so in the RTL: a context's bank request is formed every cycle
       from the row that its next step reads, which is the start row while its
       current word is marked first and its first byte is not yet walked.
     - ``+test=review`` (32 pairs of start and end banks, with different rows
       at the start row's offset in every bank)
   * - R14
     - A segment ends with a beat whose ``s_axis_tkeep`` is 0. If an empty word
       marked last reached a context, nothing would walk it and the segment
       would never be done. If empty words were dropped, an empty first beat
       would take the flow start with it. A wholly empty flow-start segment
       lost its restart, so the next segment walked on from the old flow's
       state.
     - serious
     - Empty last beats close the segment through the previous descriptor or
       set its done bit at once, and the first mark stays with the first beat
       that has bytes. A flow start without bytes (empty, or with a bad mask on
       its first beat) now takes a slot and is queued as an empty word, which
       restarts the context in order without a lane. The interface states the
       rule.
     - ``+test=empty``, ``+test=review``
   * - R15
     - Three younger segments and the last byte of the oldest accept in one
       cycle, and the oldest record enters the record queue last. Its done bit
       is set at once. An end record sent on done alone would overtake the
       match record, and a slot listed before its buffer write would release
       stale data.
     - serious
     - Already so in the RTL: slots are listed for release only when written,
       and the end record waits until no record of the segment is in the
       landing registers or the queue.
     - ``+test=review``, own check of the record path (check-release-order)
   * - R16
     - A 2 KB segment is oldest, and beat 201 has a bad mask. Its first 200
       beats have already been walked and their records sent. The plan's rule
       to discard the whole segment cannot hold.
     - moderate
     - Specified: the bad beat and the rest of the segment are dropped, the
       earlier records stay valid and precede the end record with the mask
       flag, and the flow continues from the state after the last good byte.
     - ``+test=review`` (bad beat held back until the earlier records have
       left), ``+test=empty``
   * - R17
     - The tables are loaded and a scan session runs. After the last shift the
       configuration unit's write registers and both reset synchronizer stages
       hold arbitrary values, so the first edge after ``scan_en`` falls, with
       both resets held, can write an arbitrary word into a bank or a class
       map. Capture cycles do the same. The plan said the tables survive scan.
     - serious
     - Specified instead: the tables must be loaded again after any scan
       session, after both resets, and the integration notes give the
       sequence. The claim was removed.
     - own check check-scan-exit (five words overwritten, all restored by the
       reload)

Findings R18 to R22 come from a reading of the signed-off block as a hand-off.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - The README and integration notes called the block signed off after a
       run that ended in SIGNOFF PASS while two own checks failed (clock
       gating, the banks' pin-edge strip). The specification signs the block
       off only when both pass.
     - moderate
     - The documents say "SIGNOFF PASS, not signed off" and list the open
       checks until every own check passes. ``make signoff`` fails when an
       own check fails that ``signoff/pending`` does not list.
     - the whole sign-off run (runs/signoff.rst), its own checks
   * - R19
     - Sign-off names the derived bank abstract, so its macros and routing
       checks cannot see metal in the banks' pin-edge strip. Only the own
       check does (R12).
     - moderate
     - A third attempt at pin access, judged on a scratch die and a whole
       layout. It took the strip findings from 547 to 374 and none at the
       upright banks, and it showed that the kit's own rules rule out access
       inside the kit's abstract. R12 stayed open with that figure and
       cause in release 1.0 and closed in release 1.1 with every bank
       upright.
     - ``check-bank-strip``, runs/bank_strip.rst
   * - R20
     - About 9,500 hold buffers (12.5% of the placed cells), 6,928 of them on
       scan connections between flops on different clock-tree leaves, where
       the derate below the split breaks SI hold at FF. Most are the smallest
       buffer, which the kit update bans.
     - moderate
     - The chains are ordered again along the built clock tree, leaf by leaf,
       before hold repair. On the frozen layout of ``909bccf`` hold buffers on
       scan connections fell to 165 and all hold buffers to 2,937, and hold
       at FF is +8.1 ps in both modes. Release 1.1's new floorplan had 3,486,
       most of them functional. Release 1.2 hangs the memories other than the
       banks about 40 ps ahead of the registers and each clock gate beside the
       gate that sources its short hold paths, which brought the frozen
       layout of ``90a0afd`` to 1,695 with hold at FF at +8.0 ps. The
       layouts of the mended RTL of release 1.4 (``9392658``) have 1,279
       (frozen) and 3,040 (1 GHz grade), with hold at FF at +8.8 and +8.7 ps.
     - ``make hold-buffers``, ``hold-causes``, ``check-scan-final``,
       ``scan-shift-final``, sign-off's slack check (runs/hold_buffers.rst,
       runs/hold_recovery.rst)
   * - R21
     - Four mutants survive sign-off's draw: the reset synchronizer's first
       stage, the buffer controller's ``read_valid`` reset, one context's
       round-robin compare in the buffer controller, and a context file
       ``next_valid`` stuck at 1.
     - minor
     - New bench cases for fair share at the read port and for core resets
       at every offset with an access in the first cycle after release, and
       a fair-share case at the pointer wrap, which catches the drawn
       round-robin mutant. The context file mutant is proved equivalent under
       the walker's guarantees by an own check, and each reset mutant under
       the interface's reset rule by an own check of its own. The
       synchronizer's proof needs three ``clk_core`` edges in every reset,
       which the interface now states for a slowed ``clk_core``
       (runs/bench.rst).
     - sign-off's mutants check (28 of 30 on ``6b01a8a`` and ``e0b6e4f``),
       ``+test=review``, ``+test=reset_core``, ``check-next-valid``,
       ``check-reset-sync``, ``check-read-valid``
   * - R22
     - The SLVT share and the utilization of the L were measured after global
       placement only, before repair, the clock tree and routing changed the
       cells.
     - minor
     - An own check measures both on the routed layout (4.7% SLVT, 54.3% of
       the L on the frozen layout of ``909bccf``).
     - ``check-vt-utilization`` (runs/final_figures.rst)

Findings R23 and R24 and three lesser ones come from a review of the
floorplan for release 1.1, which stands all eight banks upright in one row west
of the notch. That review read the requirements, the revised plan, the kit's
bank abstract and the release 1.0 records, and ran no flow.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23
     - With channels of about 8.5 um and the kit's 2 um row halo, a channel
       has 4.4 to 5.0 um of rows against a 5.4 um pitch of M5 strap pairs.
       With the 1.0 grid, the west-most channel's rows (x 23.44 to 27.86) lie
       between two pairs, so its tap cells and the clock buffers at banks 0
       and 1 have no supply.
     - serious
     - Each channel gets its own M5 VDD and VSS pair at its centre, placed
       from the banks' pin edges, and the core's pairs are set off so that
       none comes within 0.6 um of it. The grid is checked on both nets at the
       floorplan stage, and the floorplan check asks for an M5 strap of each
       supply over each channel's rows.
     - grid check at the floorplan stage (``flow/pdn_check.tcl``, seen to
       fail with a channel's VDD straps removed), ``check-floorplan``,
       sign-off's grid and IR checks (runs/floorplan_upright.rst,
       runs/signoff.rst)
   * - R24
     - The kit's M4 obstruction covers the whole bank, pins included. The
       only 1.0 layout whose M4 obstruction reached the upright pins failed
       sign-off's routing check with 736 end-of-line keepout markers, two at
       each pin.
     - moderate
     - A scratch N and FN pair on the kit's abstract was routed and run
       through sign-off's routing, macros and DRC checks first. It passed with
       no access aid. The 1.0 markers came from the flow's own M4 fence,
       whose notch at each pin put two corners in the wire end's keepout, not
       from the kit's obstruction. Both configurations name the kit's
       abstract, and the flow adds no blockage at the pins.
     - the scratch pair's record (runs/scratch_pair.rst), then the whole
       layout's sign-off (runs/signoff.rst)
   * - R25
     - The tree stage puts a BUFx2 on each input port with more than one load
       and holds it. BUFx2 is banned by the kit update, a cell named outright
       passes the do-not-use list, and in 1.2 only the ECO's swap removed
       these buffers. The 1 GHz grade has no ECO, so it would ship them.
     - serious
     - The port-buffer cell is a layout setting, BUFx2 for the 900 MHz build
       and BUFx3 for the grade. The banned cells are do-not-use in the
       grade's synthesis and every layout stage, and the banned-cell check
       runs on the grade's final netlist.
     - ``make GRADE=1ghz check-grade-cells``, and ``check-grade-cells-seeded``,
       which sees that check fail on a copy of the netlist with one port
       buffer put back to BUFx2 (runs/speed_grade.rst)
   * - R26
     - Sign-off hands the bench the ``clk_core`` period of the design
       description, 1.111 ns. The grade's bench figure would be measured at
       the 900/800 ratio (7.1 bytes a core cycle of supply, 0.89 records a
       cycle of drain, against 6.4 and 0.80 at 1,000/800), and its power
       workload 11% off.
     - serious
     - The grade has its own design description with ``clk_core`` at 1.0 ns,
       named in its sign-off configuration.
     - the grade's sign-off ``bench`` and ``power`` items, and the 200
       accept-rate seeds at 1,000/800 (runs/accept_rate.rst)
   * - R27
     - The flow constraints read the functional ones by path, and synthesis
       and the checks take one functional file. A grade that only adds a
       functional file is synthesized, built and judged at 1,111 ps, and its
       reset and crossing bounds of 1,000 ps equal the period.
     - serious
     - ``make GRADE=1ghz`` selects the grade's functional, shift and flow
       constraints, design description, settings and build folder for
       synthesis, layout and checks. Its crossing and reset bounds are
       900 ps, each with its reason.
     - the period in the grade's synthesis log (1000 ps), in
       its placed, tree and routed reports (``make GRADE=1ghz path-split``),
       and the bounds in its constraints (sign-off ``exceptions``)
   * - R28
     - Our own clock-tree check holds every register and memory clock pin
       within a tenth of the period, 100 ps at 1 GHz. Release 1.2's registers
       spread 96.2 ps and its memories led by 40 ps with up to 20 ps of branch
       error. On the grade's placement, 1.2's settings gave 115.3 ps.
     - moderate
     - The memory lead (25 ps) and the gate-move span (35 ps, held for every
       gate moved before) are derived again in the specification and tried on
       a scratch tree first.
     - the grade's tree-stage and routed clock-tree checks and its hold-buffer
       count (runs/speed_grade.rst, the release run)
   * - R29
     - With about +25 ps in hand and tens of ps between layouts of one flow,
       an RTL change might be needed. Rebuilding both grades would change the
       900 MHz frozen database, its ECO and the reference of the grade's own
       ``frozen`` check.
     - moderate
     - An RTL change for the grade goes behind a parameter that only its
       synthesis sets, with its own equivalence proof. None was needed: the
       grade met timing with the released RTL.
     - the 900 MHz DEF checksums of the release build against release 1.2's
       (runs/signoff.rst)
   * - L6
     - The stage 4 and 6 wires have one leg each. Corner to corner, the wire
       to bank 0's enables is about 380 um and the return from the west-most
       pair about 200 um, roughly 550 ps and 400 ps of about 1,081 ps.
     - minor
     - Taken into the plan. Measured on the final layout at the slow corner,
       stage 4's worst path takes 569 ps (+307.8 ps slack) and stage 6's
       244 ps (+682.6 ps).
     - ``checks/stage_paths.tcl`` at placement, global routing and on the
       final layout, sign-off's slack check
   * - L7
     - The bank tops must sit one M4 track below the core's top edge (about
       y 111.7 to 278.3), not above it.
     - minor
     - The macro script hangs the row one track below the core's top edge.
     - ``check-floorplan`` (bank row)
   * - L8
     - The stream pins must move down the west edge below the bank row, since
       the 1.0 pin script would put the match stream behind bank 0.
     - minor
     - The pin script puts both streams below the row, each on half of the
       strip.
     - ``check-floorplan`` (bank row and port edges)

``+test=ecc`` covers the SEC-DED path and the restart after a double-bit
error, which the review did not question.
