#!/usr/bin/env python3
"""Copy a flat netlist with one output port of the top turned into an inner wire."""
import re
import sys


def main():
    source, port, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in names if name and name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"drop_port: no output declaration of {port} in {source}")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
