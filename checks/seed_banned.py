#!/usr/bin/env python3
"""Copy of a netlist with one input-port buffer put back to a banned cell, to show that the banned-cell check fails."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, type=Path)
parser.add_argument("--cell", required=True, help="the banned cell to put back")
parser.add_argument("--was", required=True, help="the cell that the grade's input-port buffers take in its place")
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()

# First input-port buffer of the tree stage
pattern = re.compile(r"^(\s*)(" + re.escape(args.was) + r")(\s+port_buffer\w*\s*\()")
lines = args.netlist.read_text().splitlines(keepends=True)
for index, line in enumerate(lines):
    match = pattern.match(line)
    if match:
        lines[index] = match.group(1) + args.cell + match.group(3) + line[match.end():]
        name = match.group(3).strip(" (")
        print(f"seeded: {name} from {match.group(2)} to {args.cell}")
        break
else:
    sys.exit(f"FAIL: no port buffer found in {args.netlist}")

args.out.write_text("".join(lines))
