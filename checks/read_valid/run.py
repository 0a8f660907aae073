#!/usr/bin/env python3
"""Proof that the buffer controller with read_valid not reset changes no output of it or of the context file."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
RULES = ROOT / "checks/reset_sync/sunshine_reset_rules.sv"
CONTEXTS = 32

# Faults on the mutant's copies: the sign-off draw's mutant, and a bad input that also drops the reset of
# the context file's next_valid
MUTANT = ("sunshine_buffer_ctrl.sv", "      read_valid <= 1'b0;\n", "      read_valid <= pick_valid;\n")
FAULTS = {
    "read-valid": [MUTANT],
    "next-valid": [MUTANT, ("sunshine_context_file.sv", "        next_valid <= 1'b0;\n      end else begin\n",
                            "      end else begin\n")],
}

# Clock gates become enables, alike in both copies, so that one clock steps every register
GATED = {
    "sunshine_buffer_ctrl.sv": {
        "always_ff @(posedge priority_clk) begin": "always_ff @(posedge clk) if (rst || plain_found || scan_en) begin",
        "always_ff @(posedge staged_clk) begin": "always_ff @(posedge clk) if (rst || refill || scan_en) begin",
    },
    "sunshine_context_file.sv": {
        "always_ff @(posedge next_clk) begin": "always_ff @(posedge clk) if (load || scan_en) begin",
        "always_ff @(posedge current_clk) begin":
            "always_ff @(posedge clk) if (move_on_idle || move_on_end || scan_en) begin",
    },
}

COPIED = ["sunshine_pkg.sv", "sunshine_clock_gate.sv", "sunshine_find_first.sv", "sunshine_buffer_ctrl.sv",
          "sunshine_context_file.sv", "sunshine_sync.sv", "sunshine_reset_ctrl.sv"]


def fail(text):
    print(f"FAIL read_valid proof: {text}")
    sys.exit(1)


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        fail(f"expected exactly one '{old.strip()}' in {where}, found {text.count(old)}")
    return text.replace(old, new)


def run_job(name, sources, top, tasks, parameters, engine, multiclock=False, quiet=False):
    if multiclock:
        options = "multiclock on\n"
        script = "opt_clean\nformalff -clk2ff w:global_clock %co1:+$dff[CLK] t:$dff %i\n" + f"prep -top {top}\n"
    else:
        # Memories become registers here, or every element that the miter compares adds a read port
        options = ""
        script = f"prep -top {top}\nmemory_map\nopt -keepdc -fast\n"
    job = f"""[tasks]
prove
cover

[options]
prove: mode prove
prove: depth {args.depth}
cover: mode cover
cover: depth {args.cover_depth}
{options}timeout {args.timeout}

[engines]
prove: {engine}
cover: smtbmc yices

[script]
read_slang {" ".join(path.name for path in sources)} --top {top}{parameters}
{script}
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
            keep = "failed assertion" in line or "reached cover" in line or "unreached cover" in line
            if not quiet:
                keep = keep or "summary: engine" in line or "Elapsed clock" in line
            if keep:
                print(f"{name} {task}: {line.split('summary: ', 1)[-1]}")
        if status[-1][0] != "PASS" or result.returncode != 0:
            fail(f"{name} {task} said {status[-1][0]} (exit code {result.returncode}, see {log_path})")


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder that holds the RTL")
parser.add_argument("--fault", choices=sorted(FAULTS), default="read-valid")
parser.add_argument("--reset-cycles", type=int, default=2,
                    help="shortest core reset that the buffer controller's proof assumes and the reset controller's "
                         "proof shows")
parser.add_argument("--edges", type=int, default=4,
                    help="rising edges of each clock that a port reset must span (the interface says four)")
parser.add_argument("--depth", type=int, default=2, help="induction depth of the smtbmc proofs")
parser.add_argument("--cover-depth", type=int, default=40)
parser.add_argument("--timeout", type=int, default=1800, help="seconds before a proof counts as failed")
args = parser.parse_args()

out = pathlib.Path(args.out).resolve()
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

rtl = pathlib.Path(args.rtl).resolve()
missing = [name for name in COPIED if not (rtl / name).is_file()]
if missing:
    fail(f"missing sources in {rtl}: {' '.join(missing)}")

# Copies of the RTL, and of the two modules again under names of their own for the mutant's side
(out / "rtl").mkdir()
for name in COPIED:
    text = (rtl / name).read_text()
    for old, new in GATED.get(name, {}).items():
        text = replace_once(text, old, new, rtl / name)
    (out / "rtl" / name).write_text(text)

    if name in GATED:
        for fault_file, old, new in FAULTS[args.fault]:
            if fault_file == name:
                text = replace_once(text, old, new, rtl / name)
        module = name.removesuffix(".sv")
        text = replace_once(text, f"module {module} #(", f"module {module}_mutant #(", rtl / name)
        (out / f"{module}_mutant.sv").write_text(text)

cell = ROOT / "tb/cells/ICGx2_ASAP7_75t_L.sv"
package = [out / "rtl/sunshine_pkg.sv", out / "rtl/sunshine_clock_gate.sv", cell]

# Buffer controller: every output the same, and the word load outside the core reset
buffer_ctrl = package + [out / "rtl/sunshine_find_first.sv", out / "rtl/sunshine_buffer_ctrl.sv",
                         out / "sunshine_buffer_ctrl_mutant.sv", HERE / "sunshine_buffer_ctrl_miter.sv"]
run_job("buffer_ctrl", buffer_ctrl, "sunshine_buffer_ctrl_miter", ["prove", "cover"],
        f" -G RESET_CYCLES={args.reset_cycles}", "smtbmc yices")

# Context file under those loads, one context at a time
context_file = package + [out / "rtl/sunshine_context_file.sv", out / "sunshine_context_file_mutant.sv",
                          HERE / "sunshine_context_file_miter.sv"]
for context in range(CONTEXTS):
    tasks = ["prove", "cover"] if context == 0 else ["prove"]
    run_job(f"context_file_{context}", context_file, "sunshine_context_file_miter", tasks,
            f" -G FOLLOWED={context}", "smtbmc yices", quiet=True)
print(f"context_file: contexts 0 to {CONTEXTS - 1} passed")

# The shortest core reset that the buffer controller's proof assumes, from the interface's rule
control = [out / "rtl/sunshine_sync.sv", out / "rtl/sunshine_reset_ctrl.sv", RULES,
           HERE / "sunshine_core_reset_length.sv"]
run_job("reset_length", control, "sunshine_core_reset_length", ["prove", "cover"],
        f" -G EDGES={args.edges} -G RESET_CYCLES={args.reset_cycles}", "abc pdr", multiclock=True)

print(f"PASS read_valid proof: fault '{args.fault}' changes no output under core resets of {args.reset_cycles} "
      f"cycles or more, which port resets of {args.edges} edges of each clock give")
