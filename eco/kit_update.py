#!/usr/bin/env python3
"""Kit update for the ECO: banned cells, and 12% more wire capacitance on M2 to M7."""

import argparse
import gzip
import itertools
import re
import shutil
from pathlib import Path

FLAVORS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
LIBRARIES = ["AO", "OA", "SIMPLE", "INVBUF"]
SCALED_LAYERS = range(2, 8)
CAP_SCALE = 1.12


def read_cells(path):
    """Name, area, inputs and output function of each single-output cell in a Liberty file."""
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        end = text.find("\n  cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        area = float(re.search(r"^\s*area\s*:\s*([\d.]+)", body, re.M).group(1))
        inputs = []
        functions = []
        for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)^\s*(?=pin\s*\(|\}\s*$)", body, re.M | re.S):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            function = re.search(r"^\s*function\s*:\s*\"([^\"]+)\"", pin.group(2), re.M)
            if direction and direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction and direction.group(1) == "output" and function:
                functions.append(function.group(1))
        if len(functions) == 1:
            cells[name] = {"area": area, "inputs": sorted(inputs), "function": functions[0]}
    return cells


def truth_table(function, inputs):
    """Output of a Liberty function for every input vector, as a tuple."""
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = re.sub(r"\b(\w+)\b", lambda word: word.group(1) if word.group(1) in ("not", "and", "or") else f"v[{word.group(1)!r}]", expression)
    table = []
    for values in itertools.product((False, True), repeat=len(inputs)):
        table.append(bool(eval(expression, {}, {"v": dict(zip(inputs, values))})))
    return tuple(table)


def partitions(items):
    if not items:
        yield []
        return
    first, rest = items[0], items[1:]
    for partition in partitions(rest):
        for index in range(len(partition)):
            yield partition[:index] + [[first] + partition[index]] + partition[index + 1:]
        yield [[first]] + partition


def complex_gate_kind(table, inputs):
    """AOI or OAI when the function inverts a two-level AND-OR or OR-AND of its inputs, each read once."""
    vectors = list(itertools.product((False, True), repeat=len(inputs)))
    for groups in partitions(list(inputs)):
        if len(groups) < 2 or max(len(group) for group in groups) < 2:
            continue
        for kind, inner, outer in (("AOI", all, any), ("OAI", any, all)):
            candidate = []
            for values in vectors:
                value = dict(zip(inputs, values))
                candidate.append(not outer(inner(value[pin] for pin in group) for group in groups))
            if tuple(candidate) == table:
                return kind
    return None


def drive(name):
    """Drive strength from the kit's size tag (x1, xp33, x5p33, x12f)."""
    size = re.match(r"^[A-Z0-9]+?x(\d*p?\d+)f?_", name).group(1)
    return float(size.replace("p", ".")) if not size.startswith("p") else float("0" + size.replace("p", "."))


def family(name):
    """Family of an inverter or buffer: the letters ahead of the size tag (HB1xp67 is HB)."""
    return re.match(r"^([A-Z]+)", name).group(1)


def banned_cells(lib_dir):
    banned = []
    for flavor in FLAVORS:
        cells = {}
        for library in LIBRARIES:
            for path in sorted(lib_dir.glob(f"asap7sc7p5t_{library}_{flavor}_SS_nldm_*.lib*")):
                cells.update(read_cells(path))
        if not cells:
            raise SystemExit(f"kit_update.py: no Liberty for {flavor} in {lib_dir}")

        # Smallest drive of each inverter and buffer family, area breaking a tie
        families = {}
        for name, cell in cells.items():
            if len(cell["inputs"]) != 1:
                continue
            table = truth_table(cell["function"], cell["inputs"])
            if table in ((True, False), (False, True)):
                families.setdefault(family(name), []).append(name)
        for members in families.values():
            banned.append(min(members, key=lambda name: (drive(name), cells[name]["area"])))

        # Four-input AOI and OAI gates of every size
        for name, cell in cells.items():
            if len(cell["inputs"]) == 4:
                table = truth_table(cell["function"], cell["inputs"])
                if complex_gate_kind(table, cell["inputs"]):
                    banned.append(name)
    return sorted(banned)


def scale_set_rc(source, target):
    """Layer RC with the capacitance of M2 to M7 and of the averaged wire estimates scaled."""
    lines = []
    for line in source.read_text().splitlines():
        layer = re.search(r"-layer M(\d+)\b", line)
        scaled = (layer and int(layer.group(1)) in SCALED_LAYERS) or line.startswith("set_wire_rc")
        if scaled and "-capacitance" in line:
            line = re.sub(r"(-capacitance\s+)(\S+)", lambda m: f"{m.group(1)}{float(m.group(2)) * CAP_SCALE:.6E}", line)
        lines.append(line)
    target.write_text("\n".join(lines) + "\n")


def scale_rcx_rules(source, target):
    """Extraction rules with coupling and fringe capacitance of M2 to M7 scaled; resistance tables unchanged."""
    lines = []
    scaled = False
    changed = 0
    for line in source.read_text().splitlines():
        header = re.match(r"^Metal (\d+) (\w+)", line)
        if header:
            scaled = int(header.group(1)) in SCALED_LAYERS and header.group(2) != "RESOVER"
        fields = line.split()
        if scaled and len(fields) == 4 and re.match(r"^[\d.]", fields[0]):
            distance, coupling, fringe, resistance = fields
            line = f"{distance} {float(coupling) * CAP_SCALE:g} {float(fringe) * CAP_SCALE:g} {resistance}"
            changed += 1
        lines.append(line)
    if changed == 0:
        raise SystemExit(f"kit_update.py: no capacitance rows of M2 to M7 found in {source}")
    target.write_text("\n".join(lines) + "\n")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    platform = args.platform.resolve()

    # Platform copy
    # Every entry links to the installed platform but the two RC files, which are
    # written anew, so the flow can take the copy as its PLATFORM_DIR.
    copy = args.out / platform.name
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    changed = {"setRC.tcl", "rcx_patterns.rules"}
    for entry in sorted(platform.iterdir()):
        if entry.name not in changed:
            (copy / entry.name).symlink_to(entry)

    banned = banned_cells(platform / "lib" / "NLDM")
    (args.out / "banned_cells.txt").write_text("\n".join(banned) + "\n")
    print(f"Banned cells: {len(banned)}")

    scale_set_rc(platform / "setRC.tcl", copy / "setRC.tcl")
    rows = scale_rcx_rules(platform / "rcx_patterns.rules", copy / "rcx_patterns.rules")
    print(f"Extraction rules: {rows} capacitance rows of M2 to M7 scaled by {CAP_SCALE}")


if __name__ == "__main__":
    main()
