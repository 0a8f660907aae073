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
of release 1.1, commit `48ca165`).

## Status

The slice comes as two routed databases of one design. The frozen database is
for the kit as installed. The ECO database closes the same design under the
kit update, which bans the smallest inverters and buffers and the four-input
AOI and OAI gates and adds 12% to the wire capacitance of M2 to M7. `make`
builds both from the frozen commit `48ca165`, whose RTL and layout scripts
the ECO keeps as they are.

**Signed off.** `make release` on a clean clone of `48ca165` gave SIGNOFF
PASS in the `--release` runs of both the frozen and the ECO configuration,
with the same locked limits and the kit's own abstracts for every macro, and
all 24 own checks of that build passed, `check-bank-strip` included (0 shapes
in any bank's pin-edge strip). The two reset proofs that came after the frozen
commit pass on their own (`make check-reset-sync check-read-valid`, 31 s and
5 minutes). `signoff/pending` is empty.

## Targets and results

Figures come from the seventh whole run, `make release` on a clean clone of
commit `48ca165` ([runs/signoff.rst](runs/signoff.rst)). Slacks rest on the
memories' typical-only timing views, and the drop on their Liberty power plus
the limits' figure for each memory, so both are estimates.

| Target | Specification | Frozen database | ECO database | Run |
|---|---|---|---|---|
| Setup, both modes, SS/TT/FF | >= 0 | +152.8 ps | +151.7 ps | sign-off `slack` |
| Hold, both modes, SS/TT/FF | >= 0 | +7.4 ps (FF) | +5.5 ps (FF) | sign-off `slack` |
| Clocks | built trees, port skew | skew 65.3 ps, port skew 42.6 ps | skew 71.2 ps, port skew 49.2 ps | sign-off `clocks`, `make check-clock-tree-final` |
| Slew, capacitance, fanout | kit and SDC limits | met | met | sign-off `electrical` |
| Sustained throughput, 32 flows | >= 3.5 bytes/cycle | 3.804 | same RTL | bench `+test=workload` |
| Throughput at 2.5% of bytes accepting | >= 3.5 bytes/cycle | 3.921 at 2.51% (sign-off's seed); 3.376 to 3.943 over 200 seeds, every seed at or below 2.50% above 3.5 | same RTL | bench `+test=accept_rate`, [runs/accept_rate.rst](runs/accept_rate.rst) |
| Loop from issue to next issue | <= 7 cycles | 7.00 | same RTL | bench `+test=workload` |
| Size | about 60,000 cells (planned after the first synthesis) | 59,507 cells, `CONTEXTS` = 32 | same synthesis | sign-off `size` |
| SLVT share | <= 25% of cells | 3.4% of the routed layout's cells | 3.5% | `make check-vt-utilization`, `check-vt-utilization-eco` |
| Utilization of the L | 53% at start | 54.3% routed (cells and macros) | 54.4% | `make check-vt-utilization`, `check-vt-utilization-eco` |
| Outline | L, box 1.2:1, notch 40% x 45%; die at most 93,711 um2 | 335.34 x 279.45 um (93,711 um2), notch from (201.2, 153.6) | same | sign-off `goals`, `make check-floorplan` |
| Macro orientation | N, FN, S or FS only | 8 banks upright (FN and N pairs), every macro N or FN | same placement | `make check-floorplan` |
| Scan | 16 chains, `clk_core` within 10% | 15 x 1,132-1,133 on `clk_core`, 738 on `clk_pkt`; shift simulation passes | same chains, proved equal; shift simulation passes | `make check-scan-final scan-shift-final` and their `-eco` twins, `check-eco-equiv` |
| Hold buffers | (hand-off quality) | 3,486, 142 on scan connections (2,937 and 165 in release 1.0) | 3,586, 150 on scan connections; none is BUFx2 | `make hold-buffers`, `hold-buffers-eco` |
| Static IR drop | <= 3% a rail (2.0% for the slice) | VDD 1.55%, VSS 1.30% | VDD 1.55%, VSS 1.30% | sign-off `ir` |
| Power | (for the drop) | 78.4 mW | 78.6 mW | sign-off `power` |
| DRC, LVS | clean | 0 markers; LVS passes | 0 markers; LVS passes | sign-off `drc`, `lvs` |
| Function | bench, coverage, mutants, gate level, equivalence | all pass; 100% of 834 lines and 300 branches; mutants 28/30 and 19/20, the three survivors proved equivalent by own checks | all pass, same bench; 100% coverage; mutants 28/30 and 19/20; `[frozen]` 6 of 6 | sign-off, `make check-next-valid check-reset-sync check-read-valid` |
| Clock gating | throughout (rule in the specification) | 94.0% of flops; every group of 4 bits or more with one enable gated | same | `make check-gating` |
| Banned cells | none in the ECO netlist | 3,678 in use | 0 | `make check-eco-cells` |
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
| swapped (banned cell replaced, 3,382 buffers one size up and 296 AOI or OAI gates split) | 3,678 |
| resized | 1,300 |
| added (split helpers, hold and slew buffers) | 396 |
| removed | 0 |

| Mode, corner | WNS before / after | TNS before / after | Hold before / after |
|---|---|---|---|
| func, SS | +138.0 / +146.3 ps | 0 / 0 | +17.1 / +25.9 ps |
| func, FF | +370.4 / +373.4 ps | 0 / 0 | +9.9 / +10.0 ps |
| shift, SS | +570.1 / +603.8 ps | 0 / 0 | +17.1 / +25.9 ps |
| shift, FF | +782.1 / +799.0 ps | 0 / 0 | +9.9 / +10.0 ps |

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
- Hold at the fast corner is +7.4 ps. Hold buffers rose from 2,937 in release
  1.0 to 3,486 in 1.1, with the placement that the new floorplan gives
  ([runs/floorplan_upright.rst](runs/floorplan_upright.rst)).
- Sign-off adds the limits' figure for each memory on top of its Liberty power,
  so the memories count 70 mW instead of 30 mW and the drop is pessimistic.

The tables do not survive a scan session and must be loaded again after it
(review finding R17, [doc/integration.rst](doc/integration.rst)). The slice is
one flat level, so its sign-off timing is already flat timing.

## Releases

### Release 1.1

Release 1.1 is the commit that brings this section. Its RTL, constraints,
layout scripts and ECO scripts are those of the frozen commit `48ca165`, on
which the release runs above were made, and the RTL is still that of release
1.0. After `48ca165` only records, documents, the interface's reset rule for
a slowed `clk_core` and the two reset proofs (`check-reset-sync`,
`check-read-valid`, run on their own) changed. What changed since 1.0, and
why:

- Every bank stands upright. Release 1.0 laid four banks on their side under
  the notch, which put their M4 pins on a horizontal edge, where no legal
  access keeps metal out of the kit's obstruction, and turned their gates
  across the cells'. The eight banks now stand in one row west of the notch,
  each channel has its own M5 supply pair, and the grid is checked at the
  floorplan stage ([runs/floorplan_upright.rst](runs/floorplan_upright.rst)).
- The router and both sign-off configurations use the kit's own bank
  abstract, as a scratch pair showed they can
  ([runs/scratch_pair.rst](runs/scratch_pair.rst)). The derived abstract is
  gone, and `check-bank-strip` went from 374 findings to 0 (R12 closed).
- `check-floorplan` holds every macro to N, FN, S or FS and the bank row to
  the plan, and it fails on the 1.0 floorplan.
- The ECO was run again on the new frozen database with the same scripts.
- `make release` runs the record and `--release` runs of both configurations
  in one build, and the layout checks run on both databases from make.
- Both reset mutants that survive sign-off's draw are proved equivalent by
  own checks.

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

`make release` builds the frozen layout to GDS, the kit copy, the ECO layout
and the views of both, then runs the sign-off command on each configuration
(`signoff/sunshine_dfa.toml`, `signoff/sunshine_dfa_eco.toml`) twice, once
with `--record` on the main figures and once with `--release`, and then the
own checks of both databases. It takes about three hours. `make signoff` is
the plain whole run of both configurations with the own checks, and
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

Other targets: `make synth`, `synth-units`, `floorplan`, `place`,
`place-detail`, `cts`, `route`, `gds`, `eco`, `eco-report`, `views`,
`views-check`, `layout-image`, `equiv`, `hold-buffers`, `scratch-pair`, and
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
