#!/usr/bin/env python3
"""No banned cell in a netlist."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banned", required=True, type=Path)
    parser.add_argument("netlist", type=Path)
    args = parser.parse_args()

    banned = set(args.banned.read_text().split())
    if not banned:
        sys.exit(f"FAIL: the list {args.banned} is empty")

    cells = 0
    found = {}
    for line in args.netlist.read_text().splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cells += 1
        if match.group(1) in banned:
            found.setdefault(match.group(1), []).append(match.group(2).lstrip("\\"))
    if cells == 0:
        sys.exit(f"FAIL: no instances read from {args.netlist}")

    for cell, names in sorted(found.items()):
        print(f"{cell}: {len(names)} (first {names[0]})")
    if found:
        sys.exit(f"FAIL: {sum(len(names) for names in found.values())} of {cells} instances are banned cells")
    print(f"PASS: none of {cells} instances is one of the {len(banned)} banned cells")


if __name__ == "__main__":
    main()
