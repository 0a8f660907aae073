#!/usr/bin/env python3
"""The testbench's accept-rate run over several seeds, with the probe, as one table."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--simulator", required=True, help="simulator command ending in --top, as SIM_BENCH gives it")
parser.add_argument("--seeds", default="1-12", help="first-last")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--period-ns", type=float, default=1.111, help="clk_core period handed to the testbench as +period_ns")
parser.add_argument("--details", type=int, default=3, help="how many of the slowest seeds get their long heads listed")
args = parser.parse_args()

out = pathlib.Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)

# File list: the design and testbench as design.json gives them, the clock gate's cell model and the probe
design = json.loads((ROOT / "design.json").read_text())
sources = ["tb/cells/ICGx2_ASAP7_75t_L.sv"] + design["files"] + design["bench"]["files"]
sources += ["runs/accept_rate/probe.sv"]
lines = [f"-I{ROOT / folder}" for folder in design["bench"]["inc"]]
lines += [str(ROOT / name) for name in sources] + ["+test=accept_rate"]
file_list = out / "files.f"
file_list.write_text("\n".join(lines) + "\n")

first, last = (int(value) for value in args.seeds.split("-"))


def run(seed):
    log = out / f"seed{seed}.log"
    command = shlex.split(args.simulator) + ["accept_rate_probe", "--seed", str(seed), "-f", str(file_list),
                                             f"+period_ns={args.period_ns}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    return seed, result.returncode, log.read_text()


def figure(text, pattern):
    found = re.search(pattern, text)
    return float(found.group(1)) if found else None


rows = []
failed = []
with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
    for seed, code, text in pool.map(run, range(first, last + 1)):
        row = {
            "seed": seed,
            "accept": figure(text, r"FIGURE accept_rate_percent (\S+)"),
            "rate": figure(text, r"FIGURE accept_bytes_per_cycle (\S+)"),
            "walked": figure(text, r"PROBE window \d+ core cycles, walked (\S+)"),
            "few_ready": figure(text, r"few_ready (\S+) conflict"),
            "conflict": figure(text, r"few_ready \S+ conflict (\S+)"),
            "replay": figure(text, r"replay_match_buffer (\S+)"),
            "starved": figure(text, r"starved (\S+) \(word"),
            "match_low": figure(text, r"match_free_below_4 (\S+)%"),
            "long_heads": figure(text, r"PROBE long_heads (\d+)"),
            "long_share": figure(text, r"PROBE long_heads \d+ \(at least \d+ cycles each\), (\S+)%"),
        }
        row["heads"] = re.findall(r"PROBE head cycle (\d+): table entry \d+ of flow (\d+) held the head (\d+) cycles "
                                  r"and walked (\d+) bytes .*down to (\d+) free", text)
        passed = "BENCH PASS" in text and code == 0
        if not passed or None in row.values():
            failed.append(seed)
        rows.append(row)

print(f"clk_core period {args.period_ns} ns, seeds {args.seeds}")
print(f"{'seed':>4} {'accept %':>8} {'rate':>6} {'walked':>6} {'few ready':>9} {'conflict':>8} {'replay':>6} "
      f"{'starved':>7} {'match full %':>12} {'long heads':>10} {'of window %':>11}")
for row in rows:
    cells = [row["seed"]] + [row[key] if row[key] is not None else float("nan") for key in
                             ("accept", "rate", "walked", "few_ready", "conflict", "replay", "starved", "match_low",
                              "long_heads", "long_share")]
    print("{:>4} {:>8.2f} {:>6.3f} {:>6.3f} {:>9.3f} {:>8.3f} {:>6.3f} {:>7.2f} {:>12.1f} {:>10.0f} {:>11.1f}".format(*cells))

# Segments that held the head for long, in the slowest seeds
for row in sorted(rows, key=lambda row: row["rate"] or 0.0)[: args.details]:
    print(f"seed {row['seed']}, {row['rate']:.3f} bytes/cycle: " + ", ".join(
        f"flow {flow} {cycles} cycles {walked} bytes (match buffer {free} free) at cycle {cycle}"
        for cycle, flow, cycles, walked, free in row["heads"]))

if failed:
    print(f"runs without BENCH PASS or a figure: {failed}")
    sys.exit(1)
