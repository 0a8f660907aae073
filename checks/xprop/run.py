#!/usr/bin/env python3
"""Four-state simulation of a netlist with the kit's cell models, judged by the lines the testbench prints."""

import argparse
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
ITEMS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tdata"]


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--simulator", required=True, help="command that takes '-f FILE' and runs sunshine_xprop_tb")
args = parser.parse_args()

out = pathlib.Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)

# Netlist copy, since the flow may write a new one meanwhile
netlist = pathlib.Path(args.netlist)
if not netlist.is_file():
    fail(f"netlist {netlist} is missing")
shutil.copy(netlist, out / "netlist.v")

# Cell models
# The kit ships models for the RVT cells only. The netlist uses LVT and SLVT, which have the same logic,
# so each model file is copied twice with the cell names changed.
model_dir = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
kit_models = sorted(model_dir.glob("asap7sc7p5t_*_RVT_TT_*.v"))
if len(kit_models) < 5:
    fail(f"kit cell models not found in {model_dir}")
cell_dir = out / "cells"
cell_dir.mkdir(exist_ok=True)
cell_files = []
for model in kit_models:
    text = model.read_text()
    for flavor in ("L", "SL"):
        target = cell_dir / model.name.replace("_RVT_", f"_{flavor}VT_")
        target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
        cell_files.append(target)

# File list
macro_models = sorted((ROOT / "tb/macros").glob("*.sv"))
file_list = out / "files.f"
lines = [f"+incdir+{ROOT / 'tb'}"]
lines += [str(path) for path in cell_files + macro_models]
lines += [str(out / "netlist.v"), str(ROOT / "checks/xprop/sunshine_xprop_tb.sv")]
file_list.write_text("\n".join(lines) + "\n")

# Run
command = shlex.split(args.simulator) + ["-f", str(file_list)]
with open(out / "sim.log", "w") as log:
    result = subprocess.run(command, cwd=out, stdout=log, stderr=subprocess.STDOUT)
log_text = (out / "sim.log").read_text()

# Verdict
failures = 0
for line in log_text.splitlines():
    if line.startswith("INFO"):
        print(line)
for item in ITEMS:
    found = [line for line in log_text.splitlines() if re.match(rf"(PASS|FAIL) {item}\b", line)]
    if not found:
        print(f"FAIL {item}: no verdict in {out / 'sim.log'}")
        failures += 1
        continue
    print(found[-1])
    failures += found[-1].startswith("FAIL")
for line in log_text.splitlines():
    if line.startswith("FAIL run"):
        print(line)
        failures += 1
if result.returncode != 0:
    print(f"FAIL simulator exit code {result.returncode} (see {out / 'sim.log'})")
    failures += 1
sys.exit(1 if failures else 0)
