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
towards the hub (picture: routed layout of commit `0665734`).

## Targets and results

Figures come from the runs named. The whole sign-off run is the second one in
[runs/signoff.rst](runs/signoff.rst), on the layout of commit `0665734`. Slacks
rest on the memories' typical-only timing views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS/TT/FF | >= 0 | +110.8 ps (func, SS) | sign-off `slack` |
| Hold, both modes, SS/TT/FF | >= 0 | +6.0 ps (FF) | sign-off `slack` |
| Clocks | built trees, port skew | skew 62 ps, port skew 35 ps | sign-off `clocks` |
| Slew, capacitance, fanout | kit and SDC limits | met | sign-off `electrical` |
| Sustained throughput, 32 flows | >= 3.5 bytes/cycle | 3.804 | bench `+test=workload` |
| Throughput at 2.5% of bytes accepting | >= 3.5 bytes/cycle | 3.921 | bench `+test=accept_rate` |
| Loop from issue to next issue | <= 7 cycles | 7.00 | bench `+test=workload` |
| Size | about 48,000 cells | 59,611 logic cells, `CONTEXTS` = 32 | sign-off `size`, `make check-size` |
| SLVT share | <= 25% of cells | 2.6% | flow's final report |
| Utilization of the L | 53% at start | 53.6% after global placement | `make check-floorplan` |
| Outline | L, box 1.2:1, notch 40% x 45% | 335.34 x 279.45 um, notch from (201.2, 153.6) | `make check-floorplan` |
| Scan | 16 chains, `clk_core` within 10% | 15 x 1,132-1,133 on `clk_core`, 738 on `clk_pkt`; shift simulation passes | `make check-scan scan-shift` |
| Static IR drop | <= 3% a rail | 3.14% VDD (open) | sign-off `ir` |
| DRC, LVS | clean | 0 violations; LVS passes | sign-off `drc`, `lvs` |
| Function | bench, coverage, mutants, gate level, equivalence | all pass; 100% lines and branches; mutants 28/30 and 20/20 | sign-off |

## Status

The design is **not signed off**. The last whole sign-off run reads SIGNOFF
FAIL with two items: static IR drop on VDD (3.14% against 3%) and the
missing record of figures, which a later `--record` run of the placement,
slack, clocks, power and drop checks has written to `runs/signoff.csv`. Every
other check passed or had nothing to judge.
The open items, with their figures, stand in `signoff/pending`:

- IR drop at the two stream buffers on the west edge, 23 um from the nearest
  VDD strap on M9. The grid fix there is the next work.
- Clock gating covers 92.1% of the flops. The rest are per-bit flags and the
  scheduler's round-robin masks.
- The lying banks reach the router only through a run-time copy of the bank's
  abstract whose pin edge is cleared (review finding R12,
  [the floorplan record](runs/floorplan_polygon.rst)).
- Match storms: when every byte accepts, the oldest segment advances one record
  per round trip of its reserved buffer slot, about 0.08 records a cycle.
- Hold slack at the fast corner is 6 ps, with about 9,000 hold buffers.
- The scan chain report is written after global placement, so its inversion
  counts are stale after repair (the shift simulation of the routed netlist
  passes).

The slice is one flat level, so its sign-off timing is already flat timing.

### RTL freeze

The RTL is frozen at commit `e2ac602`, the last change to `rtl/`. Later RTL
changes need a reason from a report, a review or a failing test. At freeze the
synthesized netlist has 59,611 logic cells and 11,464 um2 of standard cells
after global placement (12,648 um2 in the routed layout), with 29,015 um2 of
macros. 53% utilization of the L then gives a bounding box of 335.34 x
279.45 um (93,711 um2) and an L of 75,511 um2.

## Build and test

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the RTL and bench (`lock`, `design`,
`bench`, `coverage`, `mutants`), then the flow through global placement with
its checks: the
placed-design check, the floorplan and scan checks, `signoff run --early` on
the placed DEF and the equivalence proofs. `make signoff` builds the layout to GDS and the
hand-off views, runs the whole sign-off and then the own checks. Other targets:
`make synth`, `floorplan`, `place`, `place-detail`, `cts`, `route`, `gds`,
`views`, `equiv`, `check-size`, `check-gating`, `check-xprop` and
`scan-shift`. Build output goes to `build/`.

The project needs OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Verilator, Python 3, and the machine's `signoff`
command, which is the project's sign-off. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each runs are
listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file, top `sunshine_dfa` |
| `tb/` | testbench and the macros' simulation models |
| `model/` | rule compiler, reference model, queueing model |
| `tests/cases/` | pattern sets and generated tables and workloads |
| `constraints/` | SDC for functional and scan shift modes |
| `flow/` | flow settings and layout scripts |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
| `tools/` | tool settings and scripts |
