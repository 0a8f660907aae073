#!/usr/bin/env python3
"""Size figure of the synthesized netlist against the planned size in the limits."""

import argparse
import collections
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--limits", required=True)
args = parser.parse_args()


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


try:
    with open(args.limits, "rb") as handle:
        planned = int(tomllib.load(handle)["cells"])
    with open(args.netlist) as handle:
        text = handle.read()
except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
    fail(f"cannot read the inputs: {error}")

# Instances and their pin connections
# Names may be escaped (a backslash, then anything up to a space), and a connection is a net, a bit or a constant.
instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
body = text[text.find(";", text.find("module ")) :]
cells = []
for match in instance.finditer(body):
    master, name, pins = match.groups()
    if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
        continue
    cells.append((master, name, dict(connection.findall(pins))))
if "endmodule" not in text or not cells:
    fail(f"no cell instances found in {args.netlist}")

# Loads of each net, for the inverter pairs
loads = collections.defaultdict(list)
outputs = set()
for declaration in re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", text, re.M):
    outputs.add(declaration)
for index, (master, name, pins) in enumerate(cells):
    for pin, net in pins.items():
        if pin not in ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"):
            loads[net].append(index)


def is_inverter(master):
    return re.match(r"^(INV|CKINV)", master) is not None


def is_output_port(net):
    return net.split("[")[0].strip() in outputs


# An inverter only buffers when it drives inverters alone, and then so do the inverters it drives
buffering = set()
for index, (master, name, pins) in enumerate(cells):
    if not is_inverter(master):
        continue
    net = pins.get("Y", "")
    driven = loads.get(net, [])
    if driven and not is_output_port(net) and all(is_inverter(cells[load][0]) for load in driven):
        buffering.add(index)
        buffering.update(driven)

# Tally
counts = collections.Counter()
unknown = collections.Counter()
for index, (master, name, pins) in enumerate(cells):
    if master.startswith("fake"):
        counts["macros"] += 1
    elif not re.search(r"_ASAP7_75t_(L|SL|R|SRAM)$", master):
        unknown[master] += 1
    elif re.match(r"^(BUF|HB)", master):
        counts["buffers"] += 1
    elif master.startswith("TIE"):
        counts["ties"] += 1
    elif index in buffering:
        counts["inverter pairs"] += 1
    else:
        counts["logic"] += 1

print(f"INFO {len(cells)} instances: {counts['logic']} logic cells, {counts['macros']} macros, "
      f"{counts['buffers']} buffers, {counts['inverter pairs']} inverters that only buffer, {counts['ties']} ties")
failures = 0
if unknown:
    print(f"FAIL {sum(unknown.values())} instances of cells outside the kit and the macros: "
          + ", ".join(f"{master} ({count})" for master, count in unknown.most_common(5)))
    failures += 1
figure = counts["logic"]
ratio = figure / planned
verdict = "PASS" if figure <= planned else "FAIL"
print(f"{verdict} size: {figure} cells, {ratio:.2f} times the planned {planned}")
failures += verdict == "FAIL"
sys.exit(1 if failures else 0)
