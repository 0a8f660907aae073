#!/usr/bin/env python3
"""Simulation of the record path alone, judged by the line the testbench prints."""

import argparse
import os
import pathlib
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
RECORD_PATH = ["sunshine_pkg.sv", "sunshine_find_first.sv", "sunshine_clock_gate.sv", "sunshine_segment_table.sv",
               "sunshine_record_queue.sv", "sunshine_reorder.sv"]


def fail(text):
    print(f"FAIL release order: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--simulator", required=True, help="command that takes '-f FILE' and runs sunshine_release_order_tb")
parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder that holds the record path's RTL")
parser.add_argument("--cpus", type=int, default=4, help="how many CPUs the simulator may use")
parser.add_argument("plusargs", nargs="*", help="testbench plusargs, such as +seed=2")
args = parser.parse_args()

out = pathlib.Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)

# File list
rtl = pathlib.Path(args.rtl).resolve()
sources = [rtl / name for name in RECORD_PATH]
sources += [ROOT / "tb/cells/ICGx2_ASAP7_75t_L.sv", ROOT / "checks/release_order/sunshine_release_order_tb.sv"]
missing = [str(path) for path in sources if not path.is_file()]
if missing:
    fail(f"missing sources: {' '.join(missing)}")
file_list = out / "files.f"
file_list.write_text("\n".join([str(path) for path in sources] + args.plusargs) + "\n")

# Run on the first few CPUs we may use, since the simulator starts a thread for each CPU it sees
cpus = sorted(os.sched_getaffinity(0))[: args.cpus]
command = shlex.split(args.simulator) + ["-f", str(file_list)]
log_path = out / "sim.log"
try:
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=out, stdout=log, stderr=subprocess.STDOUT,
                                preexec_fn=lambda: os.sched_setaffinity(0, cpus))
except OSError as error:
    fail(f"simulator did not start: {error}")
log_lines = log_path.read_text().splitlines()

# Verdict
for line in log_lines:
    if line.startswith("INFO "):
        print(line)
verdicts = [line for line in log_lines if line.startswith(("PASS release order", "FAIL release order"))]
if not verdicts:
    fail(f"no verdict in {log_path}")
print(verdicts[0])
if result.returncode != 0:
    fail(f"simulator exit code {result.returncode} (see {log_path})")
sys.exit(0 if verdicts[0].startswith("PASS") and len(verdicts) == 1 else 1)
