#!/usr/bin/env python3
"""Proof that the context file with next_valid stuck at 1 in move_on_end of one context is equivalent."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

# Faults on the copy: the sign-off draw's mutant, and one that the ports show, for the check's bad input
FAULTS = {
    "end": ("assign move_on_end = word_done && next_valid;",
            "assign move_on_end = word_done && (next_valid || c == {context});"),
    "idle": ("assign move_on_idle = !current_valid && next_valid;",
             "assign move_on_idle = !current_valid && (next_valid || c == {context});"),
}

# The word registers' clock gates become enables, in both copies alike, so that one clock steps the proof
GATED = {
    "always_ff @(posedge next_clk) begin": "always_ff @(posedge clk) if (load || scan_en) begin",
    "always_ff @(posedge current_clk) begin":
        "always_ff @(posedge clk) if (move_on_idle || move_on_end || scan_en) begin",
}


def fail(text):
    print(f"FAIL next_valid proof: {text}")
    sys.exit(1)


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        fail(f"expected exactly one '{old}' in {where}, found {text.count(old)}")
    return text.replace(old, new)


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder that holds the context file's RTL")
parser.add_argument("--fault", choices=sorted(FAULTS), default="end")
parser.add_argument("--context", type=int, default=21)
parser.add_argument("--engine", default="abc pdr", help="prover engine line of the job, such as 'smtbmc yices'")
parser.add_argument("--depth", type=int, default=1, help="induction depth of the smtbmc engine")
parser.add_argument("--timeout", type=int, default=1800, help="seconds before the proof counts as failed")
args = parser.parse_args()

out = pathlib.Path(args.out).resolve()
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

# Copies of the context file
rtl = pathlib.Path(args.rtl).resolve()
source_path = rtl / "sunshine_context_file.sv"
if not source_path.is_file():
    fail(f"missing {source_path}")
source = source_path.read_text()
for old, new in GATED.items():
    source = replace_once(source, old, new, source_path)
(out / "original.sv").write_text(source)

old, new = FAULTS[args.fault]
mutant = replace_once(source, old, new.format(context=args.context), source_path)
mutant = replace_once(mutant, "module sunshine_context_file #(", "module sunshine_context_file_mutant #(", source_path)
(out / "mutant.sv").write_text(mutant)

# Proof job
sources = [rtl / "sunshine_pkg.sv", rtl / "sunshine_clock_gate.sv", ROOT / "tb/cells/ICGx2_ASAP7_75t_L.sv",
           out / "original.sv", out / "mutant.sv", HERE / "sunshine_next_valid_miter.sv"]
missing = [str(path) for path in sources if not path.is_file()]
if missing:
    fail(f"missing sources: {' '.join(missing)}")
names = " ".join(path.name for path in sources)
job = f"""[tasks]
prove
cover

[options]
prove: mode prove
prove: depth {args.depth}
cover: mode cover
cover: depth 12
timeout {args.timeout}

[engines]
prove: {args.engine}
cover: smtbmc yices

[script]
read_slang {names} --top sunshine_next_valid_miter -G MUTATED={args.context}
prep -top sunshine_next_valid_miter

[files]
""" + "\n".join(str(path) for path in sources) + "\n"
(out / "proof.sby").write_text(job)

# Verdict: a finished proof, and a cover trace that shows the assumptions leave the mutated term reachable
for task in ("prove", "cover"):
    log_path = out / f"{task}.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["sby", "-f", "proof.sby", task], cwd=out, stdout=log, stderr=subprocess.STDOUT)
    except OSError as error:
        fail(f"prover did not start: {error}")
    log_text = log_path.read_text()
    status = re.findall(r"DONE \((\w+), rc=(\d+)\)", log_text)
    if not status:
        fail(f"no verdict in {log_path}")
    for line in log_text.splitlines():
        if "failed assertion" in line or "summary: engine" in line or "reached cover" in line:
            print(line.split("] ", 1)[-1])
    if status[-1][0] != "PASS" or result.returncode != 0:
        fail(f"{task} task said {status[-1][0]} (exit code {result.returncode}, see {log_path})")
print(f"PASS next_valid proof: fault '{args.fault}' on context {args.context} proved equivalent ({args.engine})")
