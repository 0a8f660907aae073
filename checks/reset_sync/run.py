#!/usr/bin/env python3
"""Proof that the reset controller with the first stage of u_core_rst_sync stuck at 0 gives the same s_axis_tready."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

# Faults on the mutant's copy of the synchronizer: the sign-off draw's mutant, and a bad input that does
# change s_axis_tready
FAULTS = {
    "zero": "q <= '0;",
    "one": "q <= '1;",
}
STAGE = "q <= stage1;"
INSTANCE = "  sunshine_sync u_core_rst_sync ("


def fail(text):
    print(f"FAIL reset_sync proof: {text}")
    sys.exit(1)


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        fail(f"expected exactly one '{old.strip()}' in {where}, found {text.count(old)}")
    return text.replace(old, new)


def run_job(name, sources, top, tasks, parameters):
    job = f"""[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth {args.cover_depth}
multiclock on
timeout {args.timeout}

[engines]
prove: {args.engine}
cover: smtbmc yices

[script]
read_slang {" ".join(path.name for path in sources)} --top {top}{parameters}
opt_clean
formalff -clk2ff w:global_clock %co1:+$dff[CLK] t:$dff %i
prep -top {top}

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
            if "failed assertion" in line or "summary: engine" in line or "reached cover" in line \
                    or "unreached cover" in line or "Elapsed clock" in line:
                print(f"{name} {task}: {line.split('summary: ', 1)[-1]}")
        if status[-1][0] != "PASS" or result.returncode != 0:
            fail(f"{name} {task} said {status[-1][0]} (exit code {result.returncode}, see {log_path})")


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder that holds the RTL")
parser.add_argument("--fault", choices=sorted(FAULTS), default="zero")
parser.add_argument("--edges", type=int, default=4,
                    help="rising edges of each clock that a port reset must span (the interface says four clk_pkt cycles)")
parser.add_argument("--core-edges", type=int, help="rising edges of clk_core in that span, if fewer than --edges")
parser.add_argument("--engine", default="abc pdr")
parser.add_argument("--cover-depth", type=int, default=60)
parser.add_argument("--timeout", type=int, default=1800, help="seconds before a proof counts as failed")
args = parser.parse_args()
if args.core_edges is None:
    args.core_edges = args.edges

out = pathlib.Path(args.out).resolve()
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

# Copies of the RTL, and the mutant: its own synchronizer module for u_core_rst_sync alone
rtl = pathlib.Path(args.rtl).resolve()
names = ["sunshine_sync.sv", "sunshine_clock_gate.sv", "sunshine_async_fifo.sv", "sunshine_reset_ctrl.sv"]
missing = [name for name in names if not (rtl / name).is_file()]
if missing:
    fail(f"missing sources in {rtl}: {' '.join(missing)}")
(out / "rtl").mkdir()
for name in names:
    shutil.copy(rtl / name, out / "rtl" / name)

sync = (rtl / "sunshine_sync.sv").read_text()
sync = replace_once(sync, STAGE, FAULTS[args.fault], rtl / "sunshine_sync.sv")
sync = replace_once(sync, "module sunshine_sync #(", "module sunshine_sync_mutant #(", rtl / "sunshine_sync.sv")
(out / "sunshine_sync_mutant.sv").write_text(sync)

control = (rtl / "sunshine_reset_ctrl.sv").read_text()
control = replace_once(control, INSTANCE, "  sunshine_sync_mutant u_core_rst_sync (", rtl / "sunshine_reset_ctrl.sv")
control = replace_once(control, "module sunshine_reset_ctrl (", "module sunshine_reset_ctrl_mutant (",
                       rtl / "sunshine_reset_ctrl.sv")
(out / "sunshine_reset_ctrl_mutant.sv").write_text(control)

cell = ROOT / "tb/cells/ICGx2_ASAP7_75t_L.sv"
sources = [out / "rtl" / name for name in names] + [cell, out / "sunshine_sync_mutant.sv",
                                                     out / "sunshine_reset_ctrl_mutant.sv",
                                                     HERE / "sunshine_reset_rules.sv",
                                                     HERE / "sunshine_core_ready_miter.sv"]
run_job("core_ready", sources, "sunshine_core_ready_miter", ["prove", "cover"],
        f" -G EDGES={args.edges} -G CORE_EDGES={args.core_edges}")

print(f"PASS reset_sync proof: fault '{args.fault}' gives the same s_axis_tready under resets of {args.edges} "
      f"clk_pkt and {args.core_edges} clk_core edges")
