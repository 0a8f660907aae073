#!/usr/bin/env python3
"""Routed track use in the bank channels, by layer, from a routed DEF."""

import argparse
import re
import sys

# Layer direction and pitch on ASAP7, in nm
LAYERS = {"M2": ("x", 36), "M3": ("y", 36), "M4": ("x", 48), "M5": ("y", 48), "M6": ("x", 64), "M7": ("y", 64)}
BANK = ("fakeram7_2048x39", 20330, 166600)


def fail(text):
    print(f"FAIL channel usage: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
arguments = parser.parse_args()
text = open(arguments.def_file).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1)) / 1000.0

# Banks from the components
banks = []
for match in re.finditer(r"- (\S+) " + BANK[0] + r" \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
    x, y = int(match.group(2)) / scale, int(match.group(3)) / scale
    banks.append((x, y, x + BANK[1], y + BANK[2]))
banks.sort()
if len(banks) != 8:
    fail(f"{len(banks)} banks in the DEF")
channels = [(left[2], left[1], right[0], left[3]) for left, right in zip(banks[0::2], banks[1::2])]

# Signal routes: each segment between two points on one layer
nets = text[text.index("\nNETS "):text.index("END NETS")]
used = {}
for statement in nets.split(";"):
    for part in re.split(r"\+ ROUTED|NEW", statement)[1:]:
        words = part.split()
        if not words or words[0] not in LAYERS:
            continue
        layer = words[0]
        points = []
        for match in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", part):
            x = points[-1][0] if match.group(1) == "*" else int(match.group(1)) / scale
            y = points[-1][1] if match.group(2) == "*" else int(match.group(2)) / scale
            points.append((x, y))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            for index, (cx0, cy0, cx1, cy1) in enumerate(channels):
                lx, hx = max(cx0, min(x0, x1)), min(cx1, max(x0, x1))
                ly, hy = max(cy0, min(y0, y1)), min(cy1, max(y0, y1))
                if lx <= hx and ly <= hy and (hx > lx or hy > ly):
                    used[(index, layer)] = used.get((index, layer), 0) + (hx - lx) + (hy - ly)

print("channel  x (um)          " + "".join(f"{layer:>8}" for layer in LAYERS))
for index, (cx0, cy0, cx1, cy1) in enumerate(channels):
    row = []
    for layer, (direction, pitch) in LAYERS.items():
        width, height = cx1 - cx0, cy1 - cy0
        capacity = (height / pitch) * width if direction == "x" else (width / pitch) * height
        row.append(f"{100.0 * used.get((index, layer), 0) / capacity:7.1f}%")
    print(f"{index:<8} {cx0 / 1000:6.1f} to {cx1 / 1000:6.1f} " + "".join(row))
