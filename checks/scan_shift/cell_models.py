#!/usr/bin/env python3
"""Run-time copy of the PDK's standard-cell models under the LVT and SLVT names."""

import pathlib
import re
import sys

# The PDK ships RVT models only. Cell functions do not change with the
# threshold, so each model is renamed once for each flavour the netlist uses.
FLAVOURS = ["L", "SL"]

model_dir = pathlib.Path(sys.argv[1])
output = pathlib.Path(sys.argv[2])

block = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b[^\n]*\n", re.M | re.S)
primitives = {}
modules = {}
for path in sorted(model_dir.glob("*.v")):
    for match in block.finditer(path.read_text()):
        kind, name = match.group(1), match.group(2)
        (primitives if kind == "primitive" else modules).setdefault(name, match.group(0))

lines = ["`timescale 1ns/10ps\n"]
lines += primitives.values()
for name, text in modules.items():
    if not name.endswith("_ASAP7_75t_R"):
        continue
    for flavour in FLAVOURS:
        lines.append(text.replace(name, name[:-1] + flavour, 1))

output.write_text("\n".join(lines))
print(f"{len(modules)} cell models, {len(primitives)} primitives, flavours {' '.join(FLAVOURS)}")
