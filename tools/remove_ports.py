#!/usr/bin/env python3
# ============================================================================
# remove_ports.py   turn top output ports of a netlist into wires
# ============================================================================
"""Reads a flat Verilog netlist on stdin and writes it with the named output
ports of the top module turned into internal wires, for the equivalence run."""

import re
import sys


def main():
    names = set(sys.argv[1:])
    if not names:
        sys.exit("remove_ports.py: name at least one port")
    text = sys.stdin.read()

    header = re.search(r"\bmodule\s+\\?[\w$.]+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit("remove_ports.py: no module header found")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    missing = names - set(ports)
    if missing:
        sys.exit("remove_ports.py: not a port of the top: " + " ".join(sorted(missing)))

    start, end = header.span(1)
    text = text[:start] + ", ".join(kept) + text[end:]

    count = 0
    for name in names:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, found = pattern.subn(lambda m: m.group(1) + "wire" + m.group(2) + name + ";", text)
        count += found
    if count != len(names):
        sys.exit("remove_ports.py: an output declaration was not found")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
