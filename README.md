# Sunshine-DFA

Sunshine-DFA is one walker slice of a deep-packet-inspection coprocessor. It
takes flow-tagged segments on a 64-bit AXI4-Stream, walks each flow's DFA one
byte per transition with four lanes over eight SEC-DED transition banks, and
returns match records on a second stream in segment arrival order. It is one
flat block in ASAP7 with 14 SRAM macros, `clk_core` at 900 MHz and `clk_pkt`
at 800 MHz.

![Placed layout](runs/layout_placed.png)

The L-shaped outline leaves the northeast corner to the chip's rule-load DMA.
Four banks stand north of the hub and four lie east of it, read-data ends
towards the hub (picture: detailed placement, commit `5b497c6`).

## Targets and results

Figures come from the runs named, on the commits given. Slacks rest on the
memories' typical-only timing views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk_core` setup, slow corner | >= 0 | +46 ps after detailed placement, ideal clocks | [placement](runs/placement.rst), `5b497c6` |
| `clk_pkt` setup, slow corner | >= 0 | +196 ps after detailed placement, ideal clocks | [placement](runs/placement.rst), `5b497c6` |
| Hold, fast corner | >= 0 | not run (no clock tree yet) | |
| Sustained throughput, 32 flows | >= 3.5 bytes/cycle | 3.804 | bench `+test=workload`, `11942f7` |
| Throughput at 2.5% of bytes accepting | >= 3.5 bytes/cycle | 3.921 | bench `+test=accept_rate`, `11942f7` |
| Loop from issue to next issue | <= 7 cycles | 7.00 | bench `+test=workload` |
| Size | about 48,000 cells | 59,573 without buffers and ties, `CONTEXTS` = 32 | `make check-size`, `0e24ed7` |
| SLVT share | <= 25% of cells | 3.7% synthesized, 5.5% placed | [placement](runs/placement.rst) |
| Utilization of the L | 53% at start | 53.6% after global placement | `make check-floorplan`, `0e24ed7` |
| Outline | L, box 1.2:1, notch 40% x 45% | 335.3 x 279.5 um, notch from (201.2, 153.6) | `make check-floorplan` |
| Scan | 16 chains | 15 x 1,132-1,133 on `clk_core`, 738 on `clk_pkt`; shift simulation passes | `make check-scan scan-shift` |
| Static IR drop | <= 3% a rail | not run | |
| DRC, LVS | clean | not run on the main flow | |

## Status

Closed: the specification, interface and review table (`doc/`), the
reference model and rule compiler (`model/`), the full RTL (`rtl/`), the
self-checking testbench with eleven runs (`tb/`), constraints for both modes
(`constraints/`), and the flow through detailed placement with scan stitching
(`flow/`). The bench passes all runs on the RTL, the synthesized netlist is
proved equal to the RTL and the placed netlist to the synthesized one.

Open, with figures in `signoff/pending` and the run records:

- The design is not signed off. Clock trees, routing, GDS and the whole
  sign-off run are not yet done on the main flow.
- Clock gating covers 92.1% of the flops. The rest are per-bit flags and the
  scheduler's round-robin masks.
- The lying banks reach the router only through a run-time copy of the bank's
  abstract whose pin edge is cleared (see
  [the floorplan record](runs/floorplan_polygon.rst)).
- Match storms: when every byte accepts, the oldest segment advances one record
  per round trip of its reserved buffer slot, about 0.08 records a cycle.

## Build and test

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the RTL and bench (`lock`, `design`,
`bench`), then the flow through global placement with its checks: the
placed-design check, the floorplan and scan checks, `signoff run --early` on
the placed DEF and the equivalence proofs. Other targets: `make synth`,
`floorplan`, `place`, `place-detail`, `eqcheck`, `check-size`, `check-gating`,
`check-xprop` and `scan-shift`. Build output goes to `build/`.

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
