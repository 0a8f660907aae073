# Sunshine-DFA

Sunshine-DFA is one walker slice of a deep-packet-inspection coprocessor. It
takes flow-tagged segments on a 64-bit AXI4-Stream, walks each flow's DFA one
byte per transition with four lanes over eight SEC-DED transition banks, and
returns match records on a second stream in segment arrival order. It is one
flat block in ASAP7 with 14 SRAM macros, `clk_core` at 900 MHz and `clk_pkt`
at 800 MHz.

![Routed layout](runs/layout.png)

The L-shaped outline leaves the northeast corner to the chip's rule-load DMA.
Four banks stand north of the hub and four lie east of it, read-data ends
towards the hub (picture: the frozen layout of commit `909bccf`).

## Status

The slice comes as two routed databases of one design. The frozen database is
for the kit as installed. The ECO database closes the same design under the
kit update, which bans the smallest inverters and buffers and the four-input
AOI and OAI gates and adds 12% to the wire capacitance of M2 to M7. `make`
builds both from commit `909bccf`, the frozen commit, whose RTL and layout
scripts the ECO keeps as they are.

**SIGNOFF PASS on both databases, not signed off.** The release runs of the
sign-off command on commit `909bccf` gave SIGNOFF PASS for both the frozen
and the ECO configuration, with the same locked limits. Every own check passes
but one: `check-bank-strip` finds 374 routed M4 shapes inside the lying banks' pin-edge strip, where the kit's abstract has
obstruction (review finding R12). Three attempts could not clear them, because
the kit's own rules force that metal at every lying pin. The item stays in
`signoff/pending`, and the block is not signed off until it passes.

## Targets and results

Figures come from the sixth whole run, on commit `909bccf`
([runs/signoff.rst](runs/signoff.rst)): `make signoff` from a clean clone
built both layouts, the views and the own checks, then the sign-off command
ran once with `--record` and once with `--release` on each configuration.
Slacks rest on the memories' typical-only timing views, and the drop on their
Liberty power plus the limits' figure for each memory, so both are estimates.

| Target | Specification | Frozen database | ECO database | Run |
|---|---|---|---|---|
| Setup, both modes, SS/TT/FF | >= 0 | +169.8 ps | +160.6 ps | sign-off `slack` |
| Hold, both modes, SS/TT/FF | >= 0 | +8.1 ps (FF) | +8.5 ps (FF) | sign-off `slack` |
| Clocks | built trees, port skew | skew 62.5 ps, port skew 22.3 ps | skew 66.7 ps, port skew 25.3 ps | sign-off `clocks`, `make check-clock-tree-final` |
| Slew, capacitance, fanout | kit and SDC limits | met | met | sign-off `electrical` |
| Sustained throughput, 32 flows | >= 3.5 bytes/cycle | 3.804 | same RTL | bench `+test=workload` |
| Throughput at 2.5% of bytes accepting | >= 3.5 bytes/cycle | 3.921 at 2.51% (sign-off's seed); 3.376 to 3.943 over 200 seeds, every seed at or below 2.50% above 3.5 | same RTL | bench `+test=accept_rate`, [runs/accept_rate.rst](runs/accept_rate.rst) |
| Loop from issue to next issue | <= 7 cycles | 7.00 | same RTL | bench `+test=workload` |
| Size | about 60,000 cells (planned after the first synthesis) | 59,507 cells, `CONTEXTS` = 32 | same synthesis | sign-off `size` |
| SLVT share | <= 25% of cells | 4.7% of the routed layout's cells | 4.0% | `make check-vt-utilization` |
| Utilization of the L | 53% at start | 54.3% routed (cells and macros) | 54.4% (1,887 cells moved) | `make check-vt-utilization` |
| Outline | L, box 1.2:1, notch 40% x 45%; die at most 93,711 um2 | 335.34 x 279.45 um (93,711 um2), notch from (201.2, 153.6) | same | sign-off `goals`, `make check-floorplan` |
| Scan | 16 chains, `clk_core` within 10% | 15 x 1,132-1,133 on `clk_core`, 738 on `clk_pkt`; shift simulation passes | same chains, proved equal | `make check-scan-final scan-shift-final`, `check-eco-equiv` |
| Hold buffers | (hand-off quality) | 2,937, 165 on scan connections (9,468 and 6,928 before) | 3,061, 185 on scan connections; none is BUFx2 | `make hold-buffers` |
| Static IR drop | <= 3% a rail (2.0% for the slice) | VDD 1.51%, VSS 1.45% | VDD 1.51%, VSS 1.45% | sign-off `ir` |
| Power | (for the drop) | 78.5 mW | 78.7 mW | sign-off `power` |
| DRC, LVS | clean | 0 markers; LVS passes | 0 markers; LVS passes | sign-off `drc`, `lvs` |
| Function | bench, coverage, mutants, gate level, equivalence | all pass; 100% of 834 lines and 300 branches; mutants 27/30 and 19/20 | all pass, same bench; 100% coverage; mutants 27/30 and 19/20; `[frozen]` 6 of 6 | sign-off |
| Clock gating | throughout (rule in the specification) | 94.0% of flops; every group of 4 bits or more with one enable gated | same | `make check-gating` |
| Banned cells | none in the ECO netlist | 3,618 in use | 0 | `make check-eco-cells` |
| ECO netlist equal to the frozen one, scan included | proved | | EQUIVALENT | `make check-eco-equiv` |
| Routed metal in the banks' pin-edge strip (R12) | as the kit's abstract allows | 374 M4 shapes (open) | 374 (same access) | `make check-bank-strip` |

The ECO column's SLVT share, utilization, hold buffers and strip findings come
from the same scripts run by hand on the ECO database of that build, since the
make targets read the frozen one.

## The kit-update ECO

The ECO is a scripted stage on the frozen routed database (`eco/eco.tcl`,
`make eco`). Macros, pins, outline, supply grid and clock roots stay. The kit
update is applied to a copy of the kit at build time (`eco/kit_update.py`):
51 banned cells, 17 in each of R, L and SL, found in the Liberty by function
and family, and 12% more capacitance on M2 to M7 in the layer RC and the
extraction rules. The list and the rule that made it are in the
specification. Figures from the ECO report ([runs/eco_report.rst](runs/eco_report.rst),
generated by `make eco-report`, and [runs/eco.rst](runs/eco.rst)):

| Instances | Count |
|---|---|
| swapped (banned cell replaced, 3,322 buffers one size up and 296 AOI or OAI gates split) | 3,618 |
| resized | 2,076 |
| added (split helpers, hold and slew buffers) | 421 |
| removed | 0 |

| Mode, corner | WNS before / after | TNS before / after | Hold before / after |
|---|---|---|---|
| func, SS | +149.2 / +156.9 ps | 0 / 0 | +29.5 / +29.0 ps |
| func, FF | +377.4 / +372.4 ps | 0 / 0 | +9.8 / +9.9 ps |
| shift, SS | +635.5 / +636.6 ps | 0 / 0 | +29.5 / +29.0 ps |
| shift, FF | +802.4 / +803.4 ps | 0 / 0 | +9.8 / +9.9 ps |

"Before" is the frozen layout timed with the updated kit, "after" the ECO
layout, both on our own extraction with the new rules. Sign-off's own figures
for the ECO layout are in the targets table. The ECO netlist holds none of the
banned cells and is proved equal to the frozen netlist with the scan chains
(`make check-eco-cells check-eco-equiv`). The sign-off configuration
`signoff/sunshine_dfa_eco.toml` includes the same locked limits and a
`[frozen]` table for ports, pins, pin order, outline and placement.

## Open items

- The banks' pin-edge strip (R12, `signoff/pending`): 374 M4 shapes of the
  lying pins' own access lie inside the kit's obstruction, at most 60 nm past
  each pin. A 24 nm pin on a horizontal edge needs 84 nm of M4 on its track for
  the minimum area, and M4 may not bend, so no legal access stays on the pin.
  Sign-off is therefore given a derived bank abstract whose strip is cleared,
  and a real bank layout must keep that strip free of metal
  ([runs/bank_strip.rst](runs/bank_strip.rst)).
- Two mutants of sign-off's draw survive: the core reset synchronizer's first
  stage and the buffer controller's `read_valid` reset. The interface's
  minimum reset lengths hide both. A third, the context file's `next_valid`
  stuck at 1, is proved equivalent by the own check `check-next-valid`, which
  sign-off does not count. The fair-share case that catches the drawn
  round-robin mutant came after the frozen commit, so the release run counted
  27 of 30; a draw with it catches 28 of 30 ([runs/bench.rst](runs/bench.rst)).
- The `[frozen]` table of the ECO does not keep logic: each split AOI or OAI
  gate changes the gate structure of its register cones, and the equivalence
  proofs stand in for that comparison.
- The accept-rate throughput depends on the seed. Seven of 200 seeds fall
  below 3.5 bytes a cycle, all with 2.51% to 2.70% of bytes accepting.
- Match storms: when every byte accepts, the walk slows to about one
  context's rate (0.08 to 0.09 records a cycle).
- Hold at the fast corner is +8.1 ps, with 2,937 hold buffers, of which 2,046
  are BUFx2, a banned cell that the ECO replaces.
- Sign-off adds the limits' figure for each memory on top of its Liberty power,
  so the memories count 70 mW instead of 30 mW and the drop is pessimistic.

The tables do not survive a scan session and must be loaded again after it
(review finding R17, [doc/integration.rst](doc/integration.rst)). The slice is
one flat level, so its sign-off timing is already flat timing.

## Release

Release 1.0 is tagged `release-1.0`. Its RTL, constraints, layout scripts and
ECO scripts are those of the frozen commit `909bccf`. After that commit only
records, documents, one bench case (the fair-share case at the pointer wrap),
the own check `check-next-valid` and the size check's planned figure changed.
It goes out with
both databases at SIGNOFF PASS in `--release` runs and with the open items
above, so the design is not signed off.

## Build and test

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the RTL and bench (`lock`, `design`,
`bench`, `coverage`, `mutants`), the RTL simulations of the scan exit, the
record path and the buffer controller's pick, then the flow through global
placement with its checks: the placed-design check, the floorplan and scan
checks, `signoff run --early` on the placed DEF and the equivalence proofs.

`make signoff` builds the frozen layout to GDS, the kit copy and the ECO
layout, the views of both, runs the sign-off command on both configurations
(`signoff/sunshine_dfa.toml` and `signoff/sunshine_dfa_eco.toml`) and then
the own checks. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. A release
run is `signoff run CONFIG --release` in the same build, after the record has
been renewed, since the command takes the two flags only in separate runs.

Other targets: `make synth`, `synth-units`, `floorplan`, `place`,
`place-detail`, `cts`, `route`, `gds`, `eco`, `eco-report`, `views`,
`views-check`, `layout-image`, `equiv`, `hold-buffers`, and the own checks
`check-size`, `check-gating`, `check-xprop`, `check-scan-exit`,
`check-release-order`, `check-pick-order`, `check-next-valid`,
`check-vt-utilization`, `check-bank-strip`, `check-eco-cells`,
`check-eco-equiv` and `scan-shift`. Build output goes to `build/`.

The project needs OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Verilator, Python 3, z3, SymbiYosys with Yices, and
the machine's `signoff` command, which is the project's sign-off. The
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
| `runs/` | run table and records |
| `tools/` | tool settings and scripts |
