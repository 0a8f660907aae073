# Sunshine-DFA

Sunshine-DFA is one walker slice of a deep-packet-inspection coprocessor. It
takes flow-tagged segments on a 64-bit AXI4-Stream, walks each flow's DFA one
byte per transition with four lanes over eight SEC-DED transition banks, and
returns match records on a second stream in segment arrival order. It is one
flat block in ASAP7 with 14 SRAM macros, `clk_core` at 900 MHz (1 GHz in the
1 GHz speed grade) and `clk_pkt` at 800 MHz.

![Routed layout](runs/layout.png)

The L-shaped outline leaves the northeast corner to the chip's rule-load DMA.
The eight banks stand upright in one row across the north of the west part,
in four face-to-face pairs with their read-data ends down, and the hub fills
the strip below them and the part under the notch (picture: the 900 MHz frozen
layout, commit `9392658`; the 1 GHz grade's layout is
[runs/layout_1ghz.png](runs/layout_1ghz.png)).

## Status

The slice comes as three routed databases of one design. At 900 MHz, the
frozen database is for the kit as installed, and the ECO database closes the
same design under the kit update, which bans the smallest inverters and
buffers and the four-input AOI and OAI gates and adds 12% to the wire
capacitance of M2 to M7. The 1 GHz speed grade is a layout of its own of the
same RTL and floorplan, built on the updated kit from synthesis on, in the
900 MHz slice's footprint. `make` builds the 900 MHz databases and `make
GRADE=1ghz` the grade.

**SIGNOFF PASS in every configuration, not signed off.** `make signoff`
with `--release` on a clean clone of `b8ec320` gave SIGNOFF PASS in the
frozen, the ECO and the 1 GHz configuration, each with its locked limits and
the kit's own abstracts for every macro. Its layouts are those of the frozen
commit `9392658`, rebuilt to the same DEF files. The slice is not signed off,
because five of its 41 own checks fail and `signoff/pending` holds these open
rows:

- our own clock-tree window, missed on all three databases by 1.2, 2.9 and
  11.8 ps (`check-clock-tree-final`, `check-clock-tree-final-eco`);
- the size, 59,631 logic cells (60,534 in the grade) against the planned
  48,000 (`check-size`);
- two aims of release 1.2 on the clock tree (`clock-skew`,
  `clock-insertion`) and one of release 1.3 on the grade's hold buffers
  (`grade-hold-buffers`).

The own checks are those of that build, with `make check-size` run again
under the current limits on a synthesis of the same RTL (59,816 cells, as in
that build). The testbench's four-of-eight step came later and has run on
the RTL only. No sign-off check is open, and
every row of `signoff/pending` is one of the project's own. The simulation
models of the macros and the clock gate are locked (`signoff run --only lock`
in CI compares them).

## Targets and results

Figures come from the tenth whole run, `make signoff` with `--release` on a
clean clone of commit `b8ec320`, whose layouts are those of `9392658`
([runs/signoff.rst](runs/signoff.rst)). Slacks rest on the
memories' typical-only timing views, and the drop on their Liberty power plus
the limits' figure for each memory, so both are estimates.

| Target | Specification | Frozen, 900 MHz | ECO, 900 MHz | 1 GHz grade | Run |
|---|---|---|---|---|---|
| `clk_core` period | 1,111 ps; 1,000 ps in the grade | 1,111 ps | 1,111 ps | 1,000 ps | sign-off `sdc` |
| Setup, both modes, SS/TT/FF | >= 0 | +146.2 ps | +152.0 ps | +138.4 ps | sign-off `slack` |
| Hold, both modes, SS/TT/FF | >= 0 | +8.8 ps (FF) | +9.1 ps (FF) | +8.7 ps (FF) | sign-off `slack` |
| Clocks | built trees, port skew; our own window of a tenth of the period for every register and memory | skew 70.4 ps, port skew 40.6 ps (shift; 19.0 ps functional), `clk_core` mean arrival 299.2 ps (SS); own window **missed**: 112.3 ps against 111.1 ps | skew 77.3 ps, port skew 43.8 ps (19.4 ps), mean arrival 306.6 ps; own window **missed**: 114.0 ps | skew 73.9 ps, port skew 46.0 ps (21.2 ps), mean arrival 292.2 ps; own window **missed**: 111.8 ps against 100.0 ps | sign-off `clocks`, `make check-clock-tree-final` |
| Slew, capacitance, fanout | kit and SDC limits | met | met | met | sign-off `electrical` |
| Sustained throughput, 32 flows | >= 3.5 bytes/cycle | 3.818 | same RTL | 3.830 at 1,000/800 | bench `+test=workload` |
| Throughput with at most 2.0% of walked bytes accepting | >= 3.5 bytes/cycle | trial tables at 2.0% on release 1.3's RTL: lowest 3.606; the bench at 2.51%, above the bound: 3.930 (sign-off's seed), lowest 3.395 and mean 3.778 over 200 seeds | same RTL | 3.928 at 2.51%; 3.276 lowest over 200 seeds at 1,000/800 | bench `+test=accept_rate`, [runs/accept_rate.rst](runs/accept_rate.rst) |
| Loop from issue to next issue | <= 7 cycles | 7.00 | same RTL | 7.00 | bench `+test=workload` |
| Size | about 48,000 cells at `CONTEXTS` = 32 | **missed**: 59,816 cells, 25% over, for the flip-flop state of the context file and the slot lists (specification, Sizes) | same synthesis | 60,755 cells (27% over) | sign-off `size`, `make check-size` |
| SLVT share | <= 25% of cells | 4.3% of the routed layout's cells | 3.1% | 10.9% | `make check-vt-utilization` (and its `-eco` twin, and with `GRADE=1ghz`) |
| Utilization of the L | 53% at start | 54.1% routed (cells and macros) | 54.1% | 54.6% | the same |
| Outline | L, box 1.2:1, notch 40% x 45%; die at most 93,711 um2 | 335.34 x 279.45 um (93,711 um2), notch from (201.2, 153.6) | same | same, ports, pins and order unchanged (`frozen` 4 of 4) | sign-off `goals`, `frozen`, `make check-floorplan` |
| Macro orientation | N, FN, S or FS only | 8 banks upright (FN and N pairs), every macro N or FN | same placement | same places | `make check-floorplan` |
| Scan | 16 chains, `clk_core` within 10% | 15 x 1,093-1,168 on `clk_core`, 738 on `clk_pkt`; shift simulation passes | same chains, proved equal; shift simulation passes | 15 x 1,092-1,171, 738; shift simulation passes | `make check-scan-final scan-shift-final` (and twins) |
| Hold buffers | (hand-off quality; aims in the releases below) | 1,279, 191 on scan connections | 1,332, 202 on scan connections | 3,040, 262 on scan connections (**missed** release 1.3's aim of 1,850) | `make hold-buffers` (and twins) |
| Static IR drop | <= 3% a rail (2.0% for the slice) | VDD 1.55%, VSS 1.32% | VDD 1.55%, VSS 1.33% | VDD 1.63%, VSS 1.43% | sign-off `ir` |
| Power | (for the drop) | 78.3 mW (78.338) | 78.5 mW (78.484) | 83.2 mW (83.178) | sign-off `power` |
| DRC, LVS | clean | 0 markers; LVS passes | 0 markers; LVS passes | 0 markers; LVS passes | sign-off `drc`, `lvs` |
| Function | bench, coverage, mutants, gate level, equivalence | all pass; 100% of 836 lines and 300 branches; mutants 28/30 and 19/20, the three survivors proved equivalent by own checks | all pass, same bench; 100% coverage; mutants 28/30 and 19/20; `[frozen]` 6 of 6 | all pass at 1.0 ns, same bench; 100% coverage; mutants 28/30 and 19/20 | sign-off, `make check-next-valid check-reset-sync check-read-valid` |
| Clock gating | throughout (rule in the specification) | 94.0% of flops; every group of 4 bits or more with one enable gated | same | 94.0%, the same rule | `make check-gating` |
| Banned cells | none in the ECO netlist and the grade's | 2,265 in use | 0 | 0; the check fails on a copy with one port buffer back to BUFx2 | `make check-eco-cells`, `GRADE=1ghz check-grade-cells check-grade-cells-seeded` |
| Netlist equal to its reference, scan included | proved | | EQUIVALENT to the frozen netlist | EQUIVALENT to its synthesis and its tree stage | `make check-eco-equiv`, `GRADE=1ghz check-grade-equiv` |
| Routed metal in the banks' pin-edge strip (R12) | none beyond the kit's abstract | 0 | 0 | 0 | `make check-bank-strip` (and twins) |

Every figure of the ECO column comes from make on the ECO database, and every
figure of the grade's from `make GRADE=1ghz` on the grade's database and the
sign-off command on `signoff/sunshine_dfa_1ghz.toml`.

## The kit-update ECO

The ECO is a scripted stage on the frozen routed database (`eco/eco.tcl`,
`make eco`). Macros, pins, outline, supply grid and clock roots stay. The kit
update is applied to a copy of the kit at build time (`eco/kit_update.py`):
51 banned cells, 17 in each of R, L and SL, found in the Liberty by function
and family, and 12% more capacitance on M2 to M7 in the layer RC and the
extraction rules. The list and the rule that made it are in the
specification. Figures from the ECO report of the release build
([runs/eco_report.rst](runs/eco_report.rst), generated by `make eco-report`,
and [runs/eco.rst](runs/eco.rst)):

| Instances | Count |
|---|---|
| swapped (banned cell replaced, 2,011 buffers one size up and 254 AOI or OAI gates split) | 2,265 |
| resized | 1,382 |
| added (split helpers, hold and slew buffers) | 307 |
| removed | 0 |

| Mode, corner | WNS before / after | TNS before / after | Hold before / after |
|---|---|---|---|
| func, SS | +140.0 / +142.8 ps | 0 / 0 | +26.7 / +28.0 ps |
| func, FF | +369.5 / +370.2 ps | 0 / 0 | +9.9 / +10.2 ps |
| shift, SS | +623.4 / +650.0 ps | 0 / 0 | +26.7 / +28.0 ps |
| shift, FF | +802.6 / +815.3 ps | 0 / 0 | +9.9 / +10.2 ps |

"Before" is the frozen layout timed with the updated kit, "after" the ECO
layout, both on our own extraction with the new rules. Sign-off's own figures
for the ECO layout are in the targets table. The ECO netlist holds none of the
banned cells and is proved equal to the frozen netlist with the scan chains
(`make check-eco-cells check-eco-equiv`). The sign-off configuration
`signoff/sunshine_dfa_eco.toml` includes the same locked limits and a
`[frozen]` table for ports, pins, pin order, outline and placement.

## Open items and weaknesses

- The slice is 25% over the statement of work's size of about 48,000 cells
  (59,816 cells at `CONTEXTS` = 32), for the state held in flip-flops by the
  context file and the slot lists. The limits give the same planned size.
  `make check-size` fails with 59,631 logic cells (60,534 in the grade), and
  the miss stands in `signoff/pending` (`check-size`). Sign-off's size check
  allows 1.5 times the planned size and passes.
- The `[frozen]` table of the ECO does not keep logic: each split AOI or OAI
  gate changes the gate structure of its register cones, and the equivalence
  proofs stand in for that comparison.
- Sign-off's mutant draw still lists three survivors (28 of 30 and 19 of 20
  caught). Own
  checks prove each equivalent: `check-next-valid` under the walker's
  guarantees, and `check-reset-sync` and `check-read-valid` under the
  interface's reset rule. The synchronizer's proof needs at least three
  `clk_core` edges in every reset, which the specified clocks give; the
  interface asks for four cycles of each clock where `clk_core` is
  slowed ([runs/bench.rst](runs/bench.rst)).
- The bank-share step catches the stage-1 rank fault only for the 8 of its 70
  choices in which the four busy banks are consecutive, and it tries one free
  bank for the lone flow in each. `make bench-48` runs the bank-share,
  bank-storm and four-of-eight steps alone, in the simulator, with one seed
  ([runs/bank_rank.rst](runs/bank_rank.rst)).
- The four-of-eight step, the last of the review run, reads the walk rate at
  `s_axis` with the flows in one to eight banks and asks for 90% of min(k, 4)
  bytes a core cycle. The RTL gives 0.991 of that bound or more, and a rank
  that starts at 1, which grants three banks a cycle, fails it at 2.97 to
  3.01. It tries one set of consecutive banks for each count, and a pick
  fault that costs under a tenth of the rate passes it. It came after the
  tenth whole run, so it ran on the RTL only (`make ci-bench` on `1e2ebc8`,
  `make bench-48`), not on the synthesized or routed netlists
  ([runs/bench.rst](runs/bench.rst), "Stage 1's four of eight").
- The accept rate up to which every workload of the stated traffic holds 3.5
  bytes a cycle is 2.0%. Between 2.0% and 2.5% the rate depends on the table
  and the seed: 6 of the bench's 200 seeds fall below 3.5 at 900/800 (2.54% to
  2.69% accepting) and 7 at 1,000/800, and trial Aho-Corasick tables drawn for
  2.48% fell to 3.313. The 2.0% figure rests on that trial, which ran on the
  RTL of release 1.3 and whose scripts are not in the repository ([runs/accept_rate.rst](runs/accept_rate.rst)).
- The testbench's guard that the input is held back within 16 `clk_pkt`
  cycles of both ends of the accept-rate window trips on 1 of 200 seeds at
  900/800 and 4 at 1,000/800 (gaps of 17 to 28 cycles). Sign-off's own seed
  passes, but a bench run with another seed can fail there
  ([runs/accept_rate.rst](runs/accept_rate.rst)).
- Match storms: when every byte accepts, the walk slows to about one
  context's rate (0.08 to 0.09 records a cycle).
- Our own clock-tree check asks every register and memory clock pin of a
  clock to lie within a tenth of its period, and misses that on `clk_core` at
  SS on all three databases: 112.3 ps against 111.1 ps (frozen), 114.0 ps
  (ECO) and 111.8 ps against 100.0 ps (grade). The tree stage hangs the
  memories other than the banks for a lead before the registers' mean (40 ps,
  25 ps in the grade), but found no branch nearer than 52 ps before it for the
  byte buffer's read clock (58 ps for lane 2's class map in the grade), and
  the routed layouts read them 70 and 68 ps before it. The registers alone
  are within the window (89.3 and 89.7 ps), sign-off's `clocks` check passes,
  and setup and hold are met at every corner (`signoff/pending`,
  `check-clock-tree-final`).
- Two aims of release 1.2 are missed and stand in `signoff/pending`: the
  `clk_core` register skew (70.4 ps against 65.3 ps in 1.1, sign-off's
  figure) and mean insertion (299.2 ps against 266.8 ps) of the frozen layout,
  and likewise on the ECO layout. Its third aim, the frozen layout's power
  below 1.1's, is met (78.338 against 78.419 mW).
- The grade has 3,040 hold buffers, over release 1.3's aim of at most 1,850
  (1,475 in 1.3). Of them 1,853 pad paths that the 5% derate alone leaves
  short (`make GRADE=1ghz hold-causes`); why those rose against 1.3 was not
  traced (`signoff/pending`, `grade-hold-buffers`).
- Hold at the fast corner is +8.8 ps (frozen), +9.1 ps (ECO) and +8.7 ps
  (grade). Of the frozen layout's 1,279 hold buffers, 618 pad paths against
  clock skew and 231 the port paths, whose minimum input delay of 0 from the
  registers' mean is the interface's (`make hold-causes`).
- The hold hook after detailed routing judges hold with both corners loaded,
  which can read a port path into a late register about 5 ps better than
  sign-off's one-corner view; our own `layout-slack` read +3.5 ps at FF on
  the grade where sign-off read +8.7 ps.
- Sign-off adds the limits' figure for each memory on top of its Liberty power,
  so the memories count 70 mW instead of 30 mW and the drop is pessimistic.
- The grade's 25 ps memory lead is not reached on the shallow `clk_pkt` tree
  ([runs/speed_grade.rst](runs/speed_grade.rst)).
- The grade takes its pins from the 900 MHz frozen layout, so its build makes
  that layout first, in the slice's build folder.

The tables do not survive a scan session and must be loaded again after it
(review finding R17, [doc/integration.rst](doc/integration.rst)). The slice is
one flat level, so its sign-off timing is already flat timing.

## Releases

### Release 1.4

Release 1.4 mends a fault of stage 1 and times `scan_en` in shift mode, and
all three databases are new layouts of the mended RTL. Its frozen commit is
`9392658`; after it the sign-off configurations gained the resets' crossing
entry for shift mode, and records and documents changed. The release run above
was made on a clean clone of `b8ec320`. The DEF files of that build have the
MD5 sums
`f3c5b8bf186b3531c0448f09fdbeb735` (frozen),
`e9bafae813aa1d9574eb47c7fe840a7d` (ECO) and
`d1285792278a4b038ee58c9f334d31aa` (1 GHz grade), the same as the trial build
([runs/bank_rank.rst](runs/bank_rank.rst)).

- Stage 1 ranks the requesting banks by their distance after the rotating
  pointer as unsigned numbers. In releases 1.0 to 1.3 the banks four to seven
  places after the pointer ranked first, so four busy banks in a row could
  starve a flow alone in another bank, and with the match buffer full stop the
  block. The testbench's review run checks a lone flow beside every choice of
  four busy banks against the fair-share bound and the storm case, and `make
  bench-48` runs both at 48 contexts.
- `scan_en` is timed in shift mode against both clocks with the scan ports'
  budget of 0 to 4.0 ns, and paths from one domain's edge to the other
  domain's registers have one shift cycle. Releases 1.0 to 1.3 held it
  constant in both modes, so it was never timed.
- The layout flow ends detailed routing with a hold check on the extracted
  wires, which buffers the few endpoints under 8 ps and routes them again
  (`flow/route_hold.tcl`).
- No ECO or metal-change script of an earlier release went out of use. The
  kit-update ECO (`eco/eco.tcl`) runs unchanged on the new frozen layout.
- The new layouts miss our own clock-tree window on all three databases, and
  the grade's hold buffers miss release 1.3's aim; both stand in the open
  items above and in `signoff/pending`.

### Release 1.3

Release 1.3 adds the 1 GHz speed grade, `make GRADE=1ghz`, with the frozen
commit `3b401f7`. Its release run was `make release` on a clean clone of that
commit, which built the three databases, ran a record run of each
configuration and then `make signoff` with `--release` on all three, followed
by the own checks of each database (the ninth whole run of
[runs/signoff.rst](runs/signoff.rst)). Its 900 MHz databases are those of
release 1.2, rebuilt byte for byte (frozen DEF MD5
`c54db41a87e1376d41785861e39aff8c`, ECO DEF MD5
`559c56f1da7005784fc964e48f39e9c1`, the figures that a clean clone of
`838d285` gave). What the grade is, and why
([runs/speed_grade.rst](runs/speed_grade.rst), the specification's section on
the grade):

- One make variable selects the grade's functional, shift and flow
  constraints, its design description with `clk_core` at 1.0 ns (which
  sign-off hands to the bench and the power workload), its layout settings
  (`flow/config_1ghz.mk`), build folder, views and sign-off configuration.
  Synthesis, every layout stage and the own checks run at 1,000 ps.
- The updated kit is in force from synthesis on: the 51 banned cells are
  do-not-use in every stage, the tree stage's input-port buffers are BUFx3
  instead of BUFx2, and the 12% capacitance is in the flow's layer RC and in
  sign-off's extraction rules. The grade has no ECO stage.
- The crossings' and the resets' bounds are 900 ps, each with its reason.
- Every signal pin is copied box for box from the 900 MHz frozen layout, and
  sign-off's `frozen` check finds ports, pins, pin order and outline unchanged.
- The memory lead is 25 ps and the gate-move span 35 ps, held for every gate
  moved before, so that lead, branch error and the latest register fit our own
  clock-tree check's 100 ps. Release 1.2's settings failed it at 115.3 ps on
  a scratch tree.
- No RTL change was needed: synthesis at 1,000 ps and one layout met timing
  with over 100 ps at SS.

Aims of the grade in release 1.3, beside release 1.2's 900 MHz figures:

| Figure | Release 1.2, 900 MHz (frozen / ECO) | 1 GHz grade | Aim | Run | Met |
|---|---|---|---|---|---|
| Setup at SS, and the clock it implies (period less WNS) | +151.0 / +154.5 ps of 1,111 ps: 960.0 / 956.5 ps (1.04 GHz) | +113.7 ps of 1,000 ps: 886.3 ps (1.13 GHz) | SIGNOFF PASS | sign-off `slack` | yes |
| Hold at FF | +8.0 / +9.5 ps | +8.6 ps | SIGNOFF PASS | sign-off `slack` | yes |
| Hold buffers | 1,695 / 1,774 | 1,475 | at most 1,850 | `make GRADE=1ghz hold-buffers` | yes |
| IR drop, VDD / VSS | 1.55% / 1.38% and 1.55% / 1.40% | 1.63% / 1.42% | within the slice's 2.0% | sign-off `ir` | yes |
| Power (TT, workload) | 78.424 / 78.605 mW | 83.358 mW | reported | sign-off `power` | |
| `clk_core` register skew, mean insertion (SS) | 79.7 / 77.8 ps, 269.3 / 276.4 ps | 67.6 ps, 282.0 ps | reported | sign-off `clocks` | |
| Own clock-tree check, `clk_core` registers at SS | 96.2 ps (limit 111.1 ps) | 83.2 ps (limit 100.0 ps) | within a tenth of the period | `make GRADE=1ghz check-clock-tree-final` | yes |
| SLVT share | 2.2% / 2.3% | 5.2% | at most 25% | `make GRADE=1ghz check-vt-utilization` | yes |
| Accept rate over 200 seeds | 3.376 lowest, mean 3.770, 7 seeds below 3.5 (900/800) | 3.333 lowest, mean 3.774, 6 seeds below 3.5 (1,000/800) | reported | `make accept-rate-seeds SEEDS=1-200 ACCEPT_PERIOD_NS=1.0` | |

At 1 GHz the slice's peak is 32 Gb/s, and 3.5 bytes a cycle are 28 Gb/s.
Release 1.3 is commit `352ba8a`. To rebuild it, check out that commit in a
clone of its own and run `make release` there, as its README says.

### Release 1.2

Release 1.2 is commit `838d285`, with the frozen commit `90a0afd`. It cut
1.1's 3,486 hold buffers to 1,695 by moving clock gates beside the sources of
their short hold paths, clocking the memories other than the banks about
40 ps ahead of the registers and cutting the scan chains nearest the mean
arrival ([runs/hold_recovery.rst](runs/hold_recovery.rst)). Three of its aims
were missed (clock skew, mean insertion and the frozen layout's power, against
release 1.1); the open ones stand in `signoff/pending`. To rebuild it, check
out `838d285` in a clone of its own and run `make release` there, as its
README says. Its figures are in the eighth whole run of runs/signoff.rst.

### Release 1.1

Release 1.1 is commit `1972bd7`, with the frozen commit `48ca165`. It stood
every bank upright in one row west of the notch with the kit's own abstract
(R12 closed), and added the release target and the reset proofs. To rebuild
it, check out `1972bd7` in a clone of its own and run `make release` there, as
its README says. Its figures are in that commit's README and in the seventh
whole run of runs/signoff.rst.

### Release 1.0

Release 1.0 is commit `e0b6e4f`, with the frozen commit `909bccf`. It folded
the banks around the notch with a derived bank abstract and is SIGNOFF PASS
but not signed off (374 findings of `check-bank-strip`). To rebuild it, check
out `e0b6e4f` in a clone of its own and follow that commit's README (`make
signoff`, then the record and `--release` runs by hand). Its figures are in
that commit's README and in the sixth whole run of runs/signoff.rst.

## Build and test

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the RTL and bench (`lock`, `design`,
`bench`, `coverage`, `mutants`), the RTL simulations of the scan exit, the
record path and the buffer controller's pick, the bank-share, bank-storm and
four-of-eight runs of the testbench on a slice of 48 contexts (`bench-48`),
then the flow through global
placement with its checks: the placed-design check, the floorplan and scan
checks, `signoff run --early` on the placed DEF and the equivalence proofs.

`make signoff` is the sign-off: it builds the frozen layout to GDS, the kit
copy, the ECO layout, the 1 GHz grade (in `build/1ghz`) and the views of all
three, runs the sign-off command on each configuration
(`signoff/sunshine_dfa.toml`, `signoff/sunshine_dfa_eco.toml`,
`signoff/sunshine_dfa_1ghz.toml`) and then the own checks of the three
databases. `make release` runs a `--record` run of the main figures for each
configuration, which renews `runs/signoff.csv`, and then `make signoff
SIGNOFF_ARGS=--release`, so that the release run is the sign-off run. It took
3 hours 57 minutes in the release build of 1.3. In that of 1.4, `make signoff
SIGNOFF_ARGS=--release` alone took about 2 hours 30 minutes from a clean
clone, layouts included.

`GRADE=1ghz` in front of a target builds or checks the 1 GHz grade instead
of the 900 MHz slice, for example `make GRADE=1ghz gds`, `make GRADE=1ghz
check-clock-tree-final` or `make GRADE=1ghz path-split STAGE=4_1_cts`. The
grade's own checks are those of the frozen database's layout plus
`check-grade-cells`, `check-grade-cells-seeded` and `check-grade-equiv`.

Other targets: `make synth`, `synth-units`, `floorplan`, `place`,
`place-detail`, `cts`, `route`, `gds`, `eco`, `eco-report`, `views`,
`views-check`, `layout-image`, `equiv`, `hold-buffers`, `scratch-pair`, the
reports `hold-causes` (hold buffers by cause; `HOLD_CORNER=slow` for the port
registers), `layout-slack` (worst slack at SS and FF in both modes) and
`path-split` (worst paths of a stage split into cell, wire and derate), and
the own checks `check-size`, `check-gating`, `check-xprop`,
`check-scan-exit`, `check-release-order`, `check-pick-order`, `bench-48`,
`check-next-valid`, `check-reset-sync`, `check-read-valid`,
`check-vt-utilization`, `check-bank-strip`, `check-eco-cells`,
`check-eco-equiv` and `scan-shift`, with `-eco` twins of the layout checks.
`checks/stage_paths.tcl` and `checks/channel_usage.py` report the walker's
stage paths and the channels' track use. Build output goes to `build/`.

The project needs OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Verilator, Python 3, z3, SymbiYosys with Yices and
abc, and the machine's `signoff` command, which is the project's sign-off. The
synthesis, place-and-route, simulation and equivalence tools, their versions
and the step each runs are listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, top `sunshine_dfa` |
| `tb/` | testbench and the macros' simulation models |
| `model/` | rule compiler, reference model, queueing model |
| `tests/cases/` | pattern sets and generated tables and workloads |
| `constraints/` | SDC for functional and scan shift modes |
| `flow/` | flow settings, layout scripts and the hand-off views |
| `eco/` | kit update, ECO stage and ECO report |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and records, the scratch bank pair |
| `tools/` | tool settings and scripts |
