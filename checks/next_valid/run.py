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

# Faults on the copies: the sign-off draw's mutant, and two bad inputs, one for each proof
MUTANT = ("assign move_on_end = word_done && next_valid;",
          "assign move_on_end = word_done && (next_valid || c == {context});")
FAULTS = {
    "end": ("sunshine_context_file.sv", MUTANT),
    "idle": ("sunshine_context_file.sv", ("assign move_on_idle = !current_valid && next_valid;",
                                          "assign move_on_idle = !current_valid && (next_valid || c == {context});")),
    "lane-reset": ("sunshine_lane.sv", ("      stage3_valid <= 1'b0;\n", "")),
}

# Clock gates of registers in the proofs become enables, alike in every copy, so that one clock steps them
GATED = {
    "sunshine_context_file.sv": {
        "always_ff @(posedge next_clk) begin": "always_ff @(posedge clk) if (load || scan_en) begin",
        "always_ff @(posedge current_clk) begin":
            "always_ff @(posedge clk) if (move_on_idle || move_on_end || scan_en) begin",
    },
    "sunshine_scheduler.sv": {
        "always_ff @(posedge mask_clk) begin": "always_ff @(posedge clk) if (rst || bank_grant[b] || scan_en) begin",
    },
}

WALKER = ["sunshine_pkg.sv", "sunshine_clock_gate.sv", "sunshine_bank.sv", "sunshine_class_map.sv",
          "sunshine_find_first.sv", "sunshine_secded_decoder.sv", "sunshine_scheduler.sv", "sunshine_context_file.sv",
          "sunshine_lane.sv", "sunshine_address_crossbar.sv", "sunshine_bank_port.sv", "sunshine_return_crossbar.sv",
          "sunshine_walker.sv"]


def fail(text):
    print(f"FAIL next_valid proof: {text}")
    sys.exit(1)


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        fail(f"expected exactly one '{old.strip()}' in {where}, found {text.count(old)}")
    return text.replace(old, new)


def run_job(name, sources, top, tasks, depth, parameters=""):
    job = f"""[tasks]
prove
cover

[options]
prove: mode prove
prove: depth {depth}
cover: mode cover
cover: depth 12
timeout {args.timeout}

[engines]
prove: {args.engine}
cover: smtbmc yices

[script]
read_slang {" ".join(path.name for path in sources)} --top {top}{parameters}
prep -top {top}
setundef -undriven -anyseq

[files]
""" + "\n".join(str(path) for path in sources) + "\n"
    (out / f"{name}.sby").write_text(job)
    for task in tasks:
        log_path = out / f"{name}_{task}.log"
        try:
            with open(log_path, "w") as log:
                result = subprocess.run(["sby", "-f", f"{name}.sby", task], cwd=out, stdout=log,
                                        stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"prover did not start: {error}")
        log_text = log_path.read_text()
        status = re.findall(r"DONE \((\w+), rc=(\d+)\)", log_text)
        if not status:
            fail(f"no verdict in {log_path}")
        for line in log_text.splitlines():
            if "failed assertion" in line or "summary: engine" in line or "reached cover" in line:
                print(f"{name} {task}: {line.split('summary: ', 1)[-1]}")
        if status[-1][0] != "PASS" or result.returncode != 0:
            fail(f"{name} {task} said {status[-1][0]} (exit code {result.returncode}, see {log_path})")


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder that holds the walker's RTL")
parser.add_argument("--fault", choices=sorted(FAULTS), default="end")
parser.add_argument("--context", type=int, default=21)
parser.add_argument("--engine", default="abc pdr", help="engine of the equivalence proof, such as 'smtbmc yices'")
parser.add_argument("--depth", type=int, default=1, help="induction depth of smtbmc engines")
parser.add_argument("--timeout", type=int, default=1800, help="seconds before a proof counts as failed")
args = parser.parse_args()

out = pathlib.Path(args.out).resolve()
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

# Copies of the RTL
rtl = pathlib.Path(args.rtl).resolve()
missing = [name for name in WALKER if not (rtl / name).is_file()]
if missing:
    fail(f"missing sources in {rtl}: {' '.join(missing)}")
copies = {}
for name in WALKER:
    text = (rtl / name).read_text()
    for old, new in GATED.get(name, {}).items():
        text = replace_once(text, old, new, rtl / name)
    copies[name] = text

fault_file, (old, new) = FAULTS[args.fault]
if fault_file != "sunshine_context_file.sv":
    copies[fault_file] = replace_once(copies[fault_file], old, new, rtl / fault_file)
    old, new = MUTANT
mutant = replace_once(copies["sunshine_context_file.sv"], old, new.format(context=args.context),
                      rtl / "sunshine_context_file.sv")
mutant = replace_once(mutant, "module sunshine_context_file #(", "module sunshine_context_file_mutant #(",
                      rtl / "sunshine_context_file.sv")

(out / "rtl").mkdir()
for name, text in copies.items():
    (out / "rtl" / name).write_text(text)
(out / "sunshine_context_file_mutant.sv").write_text(mutant)

# Equivalence of the context file, with a cover trace that shows the assumptions leave the mutated term reachable
cell = ROOT / "tb/cells/ICGx2_ASAP7_75t_L.sv"
package = [out / "rtl/sunshine_pkg.sv", out / "rtl/sunshine_clock_gate.sv", cell]
run_job("context_file",
        package + [out / "rtl/sunshine_context_file.sv", out / "sunshine_context_file_mutant.sv",
                   HERE / "sunshine_next_valid_miter.sv"],
        "sunshine_next_valid_miter", ["prove", "cover"], args.depth, f" -G MUTATED={args.context}")

# The walker's guarantees that the equivalence assumes
walker = [out / "rtl" / name for name in WALKER]
args.engine = "smtbmc yices"
run_job("walker", [cell] + walker + [HERE / "sunshine_walker_guarantees.sv"], "sunshine_walker_guarantees",
        ["prove"], args.depth)

print(f"PASS next_valid proof: fault '{args.fault}' on context {args.context} proved equivalent, with the "
      "walker's guarantees")
