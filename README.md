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
layout, commit `90a0afd`; the 1 GHz grade's layout is
[runs/layout_1ghz.png](runs/layout_1ghz.png)).

## Status

The slice comes as three routed databases of one design. At 900 MHz, the
frozen database is for the kit as installed, and the ECO database closes the
same design under the kit update, which bans the smallest inverters and
buffers and the four-input AOI and OAI gates and adds 12% to the wire
capacitance of M2 to M7. The 1 GHz speed grade is a layout of its own of the
same RTL and floorplan, built on the updated kit from synthesis on, in the
900 MHz slice's footprint. `make` builds the 900 MHz databases byte for byte
as release 1.2 did, and `make GRADE=1ghz` builds the grade.

**Signed off.** `make release` on a clean clone of `3b401f7` ran `make
signoff` with `--release`: SIGNOFF PASS in the frozen, the ECO and the 1 GHz
configuration, each with its locked limits and the kit's own abstracts for
every macro, and all 40 own checks of that build passed, 26 on the 900 MHz
databases and 14 on the grade's. The 900 MHz frozen and ECO DEF files are
byte for byte those of release 1.2. The bench is locked (`signoff run --only
lock` in CI compares it). Three aims of release 1.2 stay missed and stand in
`signoff/pending` (clock skew, mean insertion, the frozen layout's power);
they are the project's own rows and no sign-off check is open.

## Targets and results

Figures come from the ninth whole run, `make release` on a clean clone of
commit `3b401f7`, which ran `make signoff` with `--release` on all three
configurations ([runs/signoff.rst](runs/signoff.rst)). The 900 MHz figures
equal those of release 1.2, whose databases the run rebuilt byte for byte.
Slacks rest on the memories' typical-only timing views, and the drop on their
Liberty power plus the limits' figure for each memory, so both are estimates.

| Target | Specification | Frozen, 900 MHz | ECO, 900 MHz | 1 GHz grade | Run |
|---|---|---|---|---|---|
| `clk_core` period | 1,111 ps; 1,000 ps in the grade | 1,111 ps | 1,111 ps | 1,000 ps | sign-off `sdc` |
| Setup, both modes, SS/TT/FF | >= 0 | +151.0 ps | +154.5 ps | +113.7 ps | sign-off `slack` |
| Hold, both modes, SS/TT/FF | >= 0 | +8.0 ps (FF) | +9.5 ps (FF) | +8.6 ps (FF) | sign-off `slack` |
| Clocks | built trees, port skew | skew 79.7 ps, port skew 16.0 ps, `clk_core` mean arrival 269.3 ps (SS) | skew 77.8 ps, port skew 18.5 ps, mean arrival 276.4 ps | skew 67.6 ps, port skew 19.3 ps, mean arrival 282.0 ps | sign-off `clocks`, `make check-clock-tree-final` |
| Slew, capacitance, fanout | kit and SDC limits | met | met | met | sign-off `electrical` |
| Sustained throughput, 32 flows | >= 3.5 bytes/cycle | 3.804 | same RTL | 3.814 at 1,000/800 | bench `+test=workload` |
| Throughput with at most 2.0% of walked bytes accepting | >= 3.5 bytes/cycle | trial tables at 2.0%: lowest 3.606; the bench at 2.51%, above the bound: 3.921 (sign-off's seed), 3.376 to 3.943 over 200 seeds | same RTL | 3.919 at 2.51%; 3.333 lowest over 200 seeds at 1,000/800 | bench `+test=accept_rate`, [runs/accept_rate.rst](runs/accept_rate.rst) |
| Loop from issue to next issue | <= 7 cycles | 7.00 | same RTL | 7.00 | bench `+test=workload` |
| Size | about 48,000 cells at `CONTEXTS` = 32 | **missed**: 59,507 cells, 24% over, for the flip-flop state of the context file and the slot lists (specification, Sizes) | same synthesis | 60,757 cells (27% over) | sign-off `size`, `make check-size` |
| SLVT share | <= 25% of cells | 2.2% of the routed layout's cells | 2.3% | 5.2% | `make check-vt-utilization` (and its `-eco` twin, and with `GRADE=1ghz`) |
| Utilization of the L | 53% at start | 54.1% routed (cells and macros) | 54.1% | 54.4% | the same |
| Outline | L, box 1.2:1, notch 40% x 45%; die at most 93,711 um2 | 335.34 x 279.45 um (93,711 um2), notch from (201.2, 153.6) | same | same, ports, pins and order unchanged (`frozen` 4 of 4) | sign-off `goals`, `frozen`, `make check-floorplan` |
| Macro orientation | N, FN, S or FS only | 8 banks upright (FN and N pairs), every macro N or FN | same placement | same places | `make check-floorplan` |
| Scan | 16 chains, `clk_core` within 10% | 15 x 1,094-1,161 on `clk_core`, 738 on `clk_pkt`; shift simulation passes | same chains, proved equal; shift simulation passes | 15 x 1,082-1,174, 738; shift simulation passes | `make check-scan-final scan-shift-final` (and twins) |
| Hold buffers | (hand-off quality; aims in the releases below) | 1,695, 138 on scan connections | 1,774, 154 on scan connections | 1,475, 95 on scan connections | `make hold-buffers` (and twins) |
| Static IR drop | <= 3% a rail (2.0% for the slice) | VDD 1.55%, VSS 1.38% | VDD 1.55%, VSS 1.40% | VDD 1.63%, VSS 1.42% | sign-off `ir` |
| Power | (for the drop) | 78.4 mW (78.424) | 78.6 mW (78.605) | 83.4 mW (83.358) | sign-off `power` |
| DRC, LVS | clean | 0 markers; LVS passes | 0 markers; LVS passes | 0 markers; LVS passes | sign-off `drc`, `lvs` |
| Function | bench, coverage, mutants, gate level, equivalence | all pass; 100% of 834 lines and 300 branches; mutants 28/30 and 19/20, the three survivors proved equivalent by own checks | all pass, same bench; 100% coverage; mutants 28/30 and 19/20; `[frozen]` 6 of 6 | all pass at 1.0 ns, same bench; 100% coverage; mutants 28/30 and 19/20 | sign-off, `make check-next-valid check-reset-sync check-read-valid` |
| Clock gating | throughout (rule in the specification) | 94.0% of flops; every group of 4 bits or more with one enable gated | same | 94.0%, the same rule | `make check-gating` |
| Banned cells | none in the ECO netlist and the grade's | 2,561 in use | 0 | 0; the check fails on a copy with one port buffer back to BUFx2 | `make check-eco-cells`, `GRADE=1ghz check-grade-cells check-grade-cells-seeded` |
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
| swapped (banned cell replaced, 2,266 buffers one size up and 295 AOI or OAI gates split) | 2,561 |
| resized | 948 |
| added (split helpers, hold and slew buffers) | 374 |
| removed | 0 |

| Mode, corner | WNS before / after | TNS before / after | Hold before / after |
|---|---|---|---|
| func, SS | +136.1 / +149.1 ps | 0 / 0 | +26.7 / +26.6 ps |
| func, FF | +371.5 / +378.0 ps | 0 / 0 | +9.8 / +10.3 ps |
| shift, SS | +654.3 / +668.5 ps | 0 / 0 | +26.7 / +26.6 ps |
| shift, FF | +817.9 / +825.1 ps | 0 / 0 | +9.8 / +10.3 ps |

"Before" is the frozen layout timed with the updated kit, "after" the ECO
layout, both on our own extraction with the new rules. Sign-off's own figures
for the ECO layout are in the targets table. The ECO netlist holds none of the
banned cells and is proved equal to the frozen netlist with the scan chains
(`make check-eco-cells check-eco-equiv`). The sign-off configuration
`signoff/sunshine_dfa_eco.toml` includes the same locked limits and a
`[frozen]` table for ports, pins, pin order, outline and placement.

## Open items and weaknesses

- The slice is 24% over the statement of work's size of about 48,000 cells
  (59,507 cells at `CONTEXTS` = 32), for the state held in flip-flops by the
  context file and the slot lists. This miss stands in `signoff/pending`
  (`size-target`); the limits' ceiling of 96,000 cells is met.
- The `[frozen]` table of the ECO does not keep logic: each split AOI or OAI
  gate changes the gate structure of its register cones, and the equivalence
  proofs stand in for that comparison.
- Sign-off's mutant draw still lists three survivors (28 of 30 caught). Own
  checks prove each equivalent: `check-next-valid` under the walker's
  guarantees, and `check-reset-sync` and `check-read-valid` under the
  interface's reset rule. The synchronizer's proof needs at least three
  `clk_core` edges in every reset, which the specified clocks give; the
  interface now asks for four cycles of each clock where `clk_core` is
  slowed ([runs/bench.rst](runs/bench.rst)).
- The accept rate up to which every workload of the stated traffic holds 3.5
  bytes a cycle is 2.0%. Between 2.0% and 2.5% the rate depends on the table
  and the seed: seven of the bench's 200 seeds fall below 3.5 at 2.51% to
  2.70%, and trial Aho-Corasick tables drawn for 2.48% fell to 3.313. The
  2.0% figure rests on that trial, whose scripts are not in the repository
  ([runs/accept_rate.rst](runs/accept_rate.rst)).
- Match storms: when every byte accepts, the walk slows to about one
  context's rate (0.08 to 0.09 records a cycle).
- Three aims of release 1.2 are missed and stand in `signoff/pending`: the
  `clk_core` register skew (79.7 ps against 65.3 ps in 1.1) and mean insertion
  (269.3 ps against 266.8 ps) rose, since the clock-gate moves that took about
  1,400 hold buffers away shift registers' clocks by up to 45 ps, and the
  frozen layout's power is 0.005 mW over 1.1's, from the clock network.
- Hold at the fast corner is +8.0 ps (frozen) and +9.5 ps (ECO), thin but no
  worse than 1.1. Of the 1,695 hold buffers, 622 still pad each context's
  `next_word` into `current_word` by about one an end, and about 270 pad the
  stream inputs, whose minimum input delay of 0 from the registers' mean is
  the interface's ([runs/hold_recovery.rst](runs/hold_recovery.rst)).
- The hold-buffer count moves by about a fifth between runs of one flow, so
  the margin to the aim (1,695 against 1,750) is inside that spread; the
  release build reproduced its trial layout exactly.
- Sign-off adds the limits' figure for each memory on top of its Liberty power,
  so the memories count 70 mW instead of 30 mW and the drop is pessimistic.
- The 1 GHz grade's hold at the fast corner is +8.6 ps, as thin as the
  900 MHz databases'. Its own clock-tree check leaves 16.8 ps of the 100 ps
  window, and the 25 ps memory lead is not reached on the shallow `clk_pkt`
  tree or for lane 3's class map, which hangs 5 ps after the mean
  ([runs/speed_grade.rst](runs/speed_grade.rst)).
- At 1,000/800, 6 of 200 accept-rate seeds fall below 3.5 bytes a cycle, and
  3 seeds end in `BENCH FAIL` on the testbench's guard that the input must be
  held back within 16 `clk_pkt` cycles of both ends of the rate window (gaps
  of 17 to 20 cycles). Sign-off's own seed passes, but a bench run with
  another seed can trip the guard. The bench is locked, so the guard stays as
  it is ([runs/accept_rate.rst](runs/accept_rate.rst)).
- The grade's three layouts and its scratch tree were judged by our own
  reports. Sign-off ran on the first layout (timing checks only) and on the
  chosen one.
- The grade takes its pins from the 900 MHz frozen layout, so its build makes
  that layout first, in the slice's build folder.

The tables do not survive a scan session and must be loaded again after it
(review finding R17, [doc/integration.rst](doc/integration.rst)). The slice is
one flat level, so its sign-off timing is already flat timing.

## Releases

### Release 1.3

Release 1.3 adds the 1 GHz speed grade, `make GRADE=1ghz`, and is the commit
that brings this section. Its frozen commit is `3b401f7`, on which the release
run above was made: `make release` on a clean clone, which built the three
databases, ran a record run of each configuration and then `make signoff` with
`--release` on all three, followed by the own checks of each database. After
`3b401f7` only records and documents changed. The 900 MHz databases are those
of release 1.2, rebuilt byte for byte (frozen DEF MD5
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

Aims of the grade, beside release 1.2's 900 MHz figures:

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

### Release 1.2

Release 1.2 is commit `838d285`, with the frozen commit `90a0afd`. It cut
1.1's 3,486 hold buffers to 1,695 by moving clock gates beside the sources of
their short hold paths, clocking the memories other than the banks about
40 ps ahead of the registers and cutting the scan chains nearest the mean
arrival ([runs/hold_recovery.rst](runs/hold_recovery.rst)). Three of its aims
were missed and stand in `signoff/pending` (clock skew, mean insertion and the
frozen layout's power). To rebuild it, check out `838d285` in a clone of its
own and run `make release` there, as its README says. Its figures are the
900 MHz columns above and the eighth whole run of runs/signoff.rst.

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
record path and the buffer controller's pick, then the flow through global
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
3 hours 57 minutes in the release build of 1.3.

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
`check-scan-exit`, `check-release-order`, `check-pick-order`,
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
