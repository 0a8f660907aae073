# Sunshine-DFA

Sunshine-DFA is one walker slice of a deep-packet-inspection coprocessor. It
takes flow-tagged segments on a 64-bit AXI4-Stream, walks each flow's DFA one
byte per transition with four lanes over eight SEC-DED transition banks, and
returns match records on a second stream in segment arrival order. It is one
flat block in ASAP7 with 14 SRAM macros, `clk_core` at 900 MHz and `clk_pkt`
at 800 MHz.

![Routed layout](runs/layout.png)

The L-shaped outline leaves the northeast corner to the chip's rule-load DMA.
The eight banks stand upright in one row across the north of the west part,
in four face-to-face pairs with their read-data ends down, and the hub fills
the strip below them and the part under the notch (picture: the frozen layout
of release 1.2, commit `90a0afd`).

## Status

The slice comes as two routed databases of one design. The frozen database is
for the kit as installed. The ECO database closes the same design under the
kit update, which bans the smallest inverters and buffers and the four-input
AOI and OAI gates and adds 12% to the wire capacitance of M2 to M7. `make`
builds both from the frozen commit `90a0afd`, whose RTL and layout scripts
the ECO keeps as they are.

**Signed off.** `make release` on a clean clone of `90a0afd` ran `make
signoff` with `--release`: SIGNOFF PASS in both the frozen and the ECO
configuration, with the same locked limits and the kit's own abstracts for
every macro, and all 26 own checks of that build passed, the two reset proofs
among them. `make release` on a clean clone of `c4f9cb8`, the commit that
brought these records, repeated the run with byte-identical databases:
SIGNOFF PASS in both configurations and all 26 own checks passing. The bench is locked
(`signoff run --only lock` in CI compares it). Three aims of release 1.2 are missed and stand in `signoff/pending`
(clock skew, mean insertion, the frozen layout's power); they are the
project's own rows and no sign-off check is open.

## Targets and results

Figures come from the eighth whole run, `make release` on a clean clone of
commit `90a0afd`, which ran `make signoff` with `--release`
([runs/signoff.rst](runs/signoff.rst)). Slacks rest on the memories'
typical-only timing views, and the drop on their Liberty power plus the
limits' figure for each memory, so both are estimates.

| Target | Specification | Frozen database | ECO database | Run |
|---|---|---|---|---|
| Setup, both modes, SS/TT/FF | >= 0 | +151.0 ps | +154.5 ps | sign-off `slack` |
| Hold, both modes, SS/TT/FF | >= 0 | +8.0 ps (FF) | +9.5 ps (FF) | sign-off `slack` |
| Clocks | built trees, port skew | skew 79.7 ps, port skew 16.0 ps, `clk_core` mean arrival 269.3 ps (SS) | skew 77.8 ps, port skew 18.5 ps, mean arrival 276.4 ps | sign-off `clocks`, `make check-clock-tree-final` |
| Slew, capacitance, fanout | kit and SDC limits | met | met | sign-off `electrical` |
| Sustained throughput, 32 flows | >= 3.5 bytes/cycle | 3.804 | same RTL | bench `+test=workload` |
| Throughput at 2.5% of bytes accepting | >= 3.5 bytes/cycle | 3.921 at 2.51% (sign-off's seed); 3.376 to 3.943 over 200 seeds, every seed at or below 2.50% above 3.5 | same RTL | bench `+test=accept_rate`, [runs/accept_rate.rst](runs/accept_rate.rst) |
| Loop from issue to next issue | <= 7 cycles | 7.00 | same RTL | bench `+test=workload` |
| Size | about 60,000 cells (planned after the first synthesis) | 59,507 cells, `CONTEXTS` = 32 | same synthesis | sign-off `size` |
| SLVT share | <= 25% of cells | 2.2% of the routed layout's cells | 2.3% | `make check-vt-utilization`, `check-vt-utilization-eco` |
| Utilization of the L | 53% at start | 54.1% routed (cells and macros) | 54.1% | `make check-vt-utilization`, `check-vt-utilization-eco` |
| Outline | L, box 1.2:1, notch 40% x 45%; die at most 93,711 um2 | 335.34 x 279.45 um (93,711 um2), notch from (201.2, 153.6) | same | sign-off `goals`, `make check-floorplan` |
| Macro orientation | N, FN, S or FS only | 8 banks upright (FN and N pairs), every macro N or FN | same placement | `make check-floorplan` |
| Scan | 16 chains, `clk_core` within 10% | 15 x 1,094-1,161 on `clk_core`, 738 on `clk_pkt`; shift simulation passes | same chains, proved equal; shift simulation passes | `make check-scan-final scan-shift-final` and their `-eco` twins, `check-eco-equiv` |
| Hold buffers | (hand-off quality; release aim at most 1,750 / 1,850) | 1,695, 138 on scan connections (3,486 and 142 in release 1.1) | 1,774, 154 on scan connections; none is BUFx2 | `make hold-buffers`, `hold-buffers-eco` |
| Static IR drop | <= 3% a rail (2.0% for the slice) | VDD 1.55%, VSS 1.38% | VDD 1.55%, VSS 1.40% | sign-off `ir` |
| Power | (for the drop) | 78.4 mW (78.424) | 78.6 mW (78.605) | sign-off `power` |
| DRC, LVS | clean | 0 markers; LVS passes | 0 markers; LVS passes | sign-off `drc`, `lvs` |
| Function | bench, coverage, mutants, gate level, equivalence | all pass; 100% of 834 lines and 300 branches; mutants 28/30 and 19/20, the three survivors proved equivalent by own checks | all pass, same bench; 100% coverage; mutants 28/30 and 19/20; `[frozen]` 6 of 6 | sign-off, `make check-next-valid check-reset-sync check-read-valid` |
| Clock gating | throughout (rule in the specification) | 94.0% of flops; every group of 4 bits or more with one enable gated | same | `make check-gating` |
| Banned cells | none in the ECO netlist | 2,561 in use | 0 | `make check-eco-cells` |
| ECO netlist equal to the frozen one, scan included | proved | | EQUIVALENT | `make check-eco-equiv` |
| Routed metal in the banks' pin-edge strip (R12) | none beyond the kit's abstract | 0 | 0 | `make check-bank-strip`, `check-bank-strip-eco` |

Every figure of the ECO column comes from make on the ECO database: the
sign-off command on `signoff/sunshine_dfa_eco.toml` and the `-eco` twins of
the layout checks.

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
- The accept-rate throughput depends on the seed. Seven of 200 seeds fall
  below 3.5 bytes a cycle, all with 2.51% to 2.70% of bytes accepting.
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

The tables do not survive a scan session and must be loaded again after it
(review finding R17, [doc/integration.rst](doc/integration.rst)). The slice is
one flat level, so its sign-off timing is already flat timing.

## Releases

### Release 1.2

Release 1.2 is the commit that brings this section. Its frozen commit is
`90a0afd`, on which the release run above was made: `make release` on a
clean clone, which ran the record runs and then `make signoff` with
`--release`. The RTL, constraints, floorplan and ECO scripts are those of
release 1.1, and the bench is locked. After `90a0afd` only records, documents
and `signoff/pending` changed. What changed since 1.1, and why
([runs/hold_recovery.rst](runs/hold_recovery.rst)):

- A diagnosis of 1.1's 3,486 hold buffers (`make hold-causes`, new) found that
  half of them padded one path, each context's `next_word` into its
  `current_word`, whose two clock gates split from each other at the trunk,
  so that derate and the gates' own trees left the path a few ps under the
  margin; that the memories' 50 ps hold time took 717 more; and that the
  `clk_core` port skew came from a chain cut on the latest leaf.
- In the tree stage, each clock gate whose registers capture short hold
  paths is hung beside the gate that sources them, or a level above it,
  where the timer finds less hold shortfall, no new setup miss and no
  register clock more than 45 ps from its clock's mean
  (`flow/clock_gates.tcl`).
- The byte buffer, the match buffer and the class maps are clocked about
  40 ps ahead of the registers' mean; the banks stay at the mean.
- The scan chains are cut on a ring at the boundaries nearest the mean.
- `make release` now ends in one `make signoff` with the release bars, so the
  sign-off that the requirements define and the release run are one run, and
  the two reset proofs run in it.

Aims of the release, each measured on the release build of `90a0afd` against
the release build of `48ca165`:

| Figure | Release 1.1 (frozen / ECO) | Aim for 1.2 | Release 1.2 (frozen / ECO) | Run | Met |
|---|---|---|---|---|---|
| Hold buffers | 3,486 / 3,586 | at most 1,750 / 1,850 | 1,695 / 1,774 | `make hold-buffers`, `hold-buffers-eco` | yes |
| Hold at FF | +7.4 / +5.5 ps | no worse | +8.0 / +9.5 ps | sign-off `slack` | yes |
| Setup at SS | +152.8 / +151.7 ps | at least +120 ps | +151.0 / +154.5 ps | sign-off `slack` | yes |
| `clk_core` register skew, SS | 65.3 / 71.2 ps (own check: 82.2 ps) | lower | 79.7 / 77.8 ps (own check: 96.2 ps) | sign-off `clocks`, `make check-clock-tree-final` | no, `signoff/pending` |
| `clk_core` mean insertion, SS | 266.8 / 273.7 ps (own check: 274.7 ps) | lower | 269.3 / 276.4 ps (own check: 278.0 ps) | sign-off `clocks`, `make check-clock-tree-final` | no, `signoff/pending` |
| `clk_core` port skew | 42.6 / 49.2 ps | cause written; below 30 ps | 16.0 / 18.5 ps; cause in runs/hold_recovery.rst | sign-off `clocks` | yes |
| Standard-cell area | 11,962 / 12,038 um2 | lower | 11,829 / 11,870 um2 | sign-off figure `cell_area_um2` | yes |
| Power | 78.419 / 78.610 mW | lower | 78.424 / 78.605 mW | sign-off `power` | no on the frozen layout (+0.005 mW), `signoff/pending` |
| IR drop, VDD / VSS | 1.55% / 1.30% in both | within 2.0% | 1.55% / 1.38% and 1.55% / 1.40% | sign-off `ir` | yes |

Sign-off's skew and mean arrival differ in method from our own clock-tree
check, so both are given; each compares like with like.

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
copy, the ECO layout and the views of both, runs the sign-off command on each
configuration (`signoff/sunshine_dfa.toml`, `signoff/sunshine_dfa_eco.toml`)
and then the own checks of both databases. `make release` runs a `--record`
run of the main figures for each configuration, which renews
`runs/signoff.csv`, and then `make signoff SIGNOFF_ARGS=--release`, so that
the release run is the sign-off run. It took 2 hours 27 minutes in the release build
of 1.2.

Other targets: `make synth`, `synth-units`, `floorplan`, `place`,
`place-detail`, `cts`, `route`, `gds`, `eco`, `eco-report`, `views`,
`views-check`, `layout-image`, `equiv`, `hold-buffers`, `scratch-pair`, the
reports `hold-causes` (hold buffers by cause; `HOLD_CORNER=slow` for the port
registers) and `layout-slack` (worst slack at SS and FF in both modes), and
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
