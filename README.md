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
towards the hub (picture: routed layout of commit `a8a03f4`).

## Targets and results

The slice has **SIGNOFF PASS, not signed off**: `make signoff
SIGNOFF_ARGS=--record` from a clean clone of commit `a8a03f4` ended in SIGNOFF
PASS (the fifth whole run in [runs/signoff.rst](runs/signoff.rst)), but two own
checks fail (clock gating and the banks' pin-edge strip, below), and the block
is signed off only when every own check passes as well. Figures come from that run unless a row
names another. Slacks rest on the memories' typical-only timing views, and the
drop on their Liberty power plus the limits' figure for each memory, so both
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS/TT/FF | >= 0 | +157.0 ps (func, SS) | sign-off `slack` |
| Hold, both modes, SS/TT/FF | >= 0 | +8.0 ps (FF) | sign-off `slack` |
| Clocks | built trees, port skew | skew 50 ps, port skew 25 ps | sign-off `clocks` |
| Slew, capacitance, fanout | kit and SDC limits | met | sign-off `electrical` |
| Sustained throughput, 32 flows | >= 3.5 bytes/cycle | 3.804 | bench `+test=workload` |
| Throughput at 2.5% of bytes accepting | >= 3.5 bytes/cycle | 3.921 | bench `+test=accept_rate` |
| Loop from issue to next issue | <= 7 cycles | 7.00 | bench `+test=workload` |
| Size | about 60,000 cells (planned after the first synthesis, see the specification's Sizes) | 59,543 logic cells, `CONTEXTS` = 32 | sign-off `size` |
| SLVT share | <= 25% of cells | 5.5% after global placement | `make check-placed` |
| Utilization of the L | 53% at start | 53.7% after global placement | `make check-floorplan` |
| Outline | L, box 1.2:1, notch 40% x 45% | 335.34 x 279.45 um, notch from (201.2, 153.6) | `make check-floorplan` |
| Scan | 16 chains, `clk_core` within 10% | 15 x 1,132-1,133 on `clk_core`, 738 on `clk_pkt`; shift simulation passes | `make check-scan-final scan-shift-final` |
| Static IR drop | <= 3% a rail (2.0% for the slice) | VDD 1.52%, VSS 1.44% | sign-off `ir` |
| Power | (for the drop) | 78.6 mW, 70.0 mW of it in memories | sign-off `power` |
| DRC, LVS | clean | 0 violations; LVS passes | sign-off `drc`, `lvs` |
| Function | bench, coverage, mutants, gate level, equivalence | all pass; 100% lines and branches; mutants 27/30 and 19/20 | sign-off |
| Clock gating | throughout | 93.7% of flops; 11 small groups ungated (open) | `make check-gating` |
| Routed metal in the banks' pin-edge strip (R12) | as the kit's abstract allows | 547 M4 shapes in the strip (open) | `make check-bank-strip` |

## Status

The sign-off command passes every check. Two own checks fail, so the slice is
not signed off. They stand in `signoff/pending`: clock gating, and the banks'
pin-edge strip below.

- Clock gating covers 93.7% of the flops. The check, which judges register
  groups, still finds 82 flops in 11 small groups with one shared enable
  ungated and 179 flops whose hold condition it cannot decide.
- The banks reach the router only through a run-time copy of the bank's
  abstract whose pin edge is cleared by 0.1 um (review finding R12,
  [the floorplan record](runs/floorplan_polygon.rst)). The own check
  `check-bank-strip` compares the routed metal with the kit's abstract and
  fails: 547 M4 shapes lie in that strip, all within 59 nm of the pin edge,
  most of them the pins' own nets running along the edge. Against a real
  bank layout they could short or break spacing. Routing obstructions keep
  M1 to M3 out of the strip since `a8a03f4` (772 findings before).

Weaknesses that we know of:

- Four mutants survive sign-off's draw ([runs/bench.rst](runs/bench.rst)).
  One of them, the buffer controller's round-robin pick made plain priority,
  is caught by the own check `check-pick-order`, which sign-off does not run.
  One more is thought equivalent but not proved.
- Match storms: when every byte accepts, the oldest segment advances one
  record per round trip of its reserved buffer slot, about 0.08 records a
  cycle.
- Hold slack at the fast corner is 8.0 ps, with about 9,000 hold buffers.
- The accept-rate throughput depends on the seed (3.47 to 3.92 over 12
  seeds).

The tables do not survive a scan session and must be loaded again after it
(review finding R17, [doc/integration.rst](doc/integration.rst)). The slice is
one flat level, so its sign-off timing is already flat timing.

### RTL freeze

The RTL was frozen at commit `e2ac602`. Two changes followed, each for a
failing test or check: flow starts without bytes (`8b97485`, review finding
R14) and clock gates for the scheduler's and buffer controller's masks
(`81d7f34`, the own clock-gating check). The outline stays as fixed at freeze:
a bounding box of 335.34 x 279.45 um (93,711 um2), an L of 75,511 um2, and
29,015 um2 of macros. The synthesized netlist of `a8a03f4` has 59,543 logic
cells, and the routed layout 12,474 um2 of standard cells.

## Build and test

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the RTL and bench (`lock`, `design`,
`bench`, `coverage`, `mutants`), the RTL simulations of the scan exit, the
record path and the buffer controller's pick, then the flow through global placement with its checks: the
placed-design check, the floorplan and scan checks, `signoff run --early` on
the placed DEF and the equivalence proofs. `make signoff` builds the layout to
GDS and the hand-off views, runs the whole sign-off and then the own checks
(`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). Other targets:
`make synth`, `floorplan`, `place`, `place-detail`, `cts`, `route`, `gds`,
`views`, `layout-image`, `equiv`, `check-size`, `check-gating`, `check-xprop`,
`check-scan-exit`, `check-release-order`, `check-pick-order` and
`scan-shift`. Build output goes
to `build/`.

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
