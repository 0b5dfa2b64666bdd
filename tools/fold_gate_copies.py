#!/usr/bin/env python3
# ============================================================================
# fold_gate_copies.py   fold clock gate copies back into their gate
# ============================================================================
"""Reads a flat Verilog netlist on stdin and writes it with every copy of a
clock gate (an instance named GATE_N beside an instance GATE of the same
cell) removed and its loads moved to the gate's output, for the equivalence
run. A copy whose clock net differs from its gate's, or whose enable or test
enable comes from another net than its gate's through buffers, stops it."""

import re
import sys

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(\S+)\s+(" + NAME + r")\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + NAME + r"(?:\s*\[\d+\])?)\s*\)")
BUFFER = re.compile(r"__(buf|clkbuf)_\d+$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    cell_pattern = re.compile(sys.argv[1] if len(sys.argv) > 1 else r"sdlclkp")
    text = sys.stdin.read()

    gates = {}
    buffered = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell_pattern.search(cell):
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            gates[plain(name)] = (cell, pins, match.span())
        elif BUFFER.search(cell):
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            if "A" in pins and "X" in pins:
                buffered[pins["X"]] = pins["A"]

    def source(net):
        seen = set()
        while net in buffered and net not in seen:
            seen.add(net)
            net = buffered[net]
        return net

    folded = {}
    removed = []
    for name, (cell, pins, span) in gates.items():
        base, _, index = name.rpartition("_")
        if not index.isdigit() or base not in gates:
            continue
        gate_cell, gate_pins, _ = gates[base]
        if cell != gate_cell:
            sys.exit(f"fold_gate_copies.py: {name} is a {cell}, its gate a {gate_cell}")
        if pins.get("CLK") != gate_pins.get("CLK"):
            sys.exit(f"fold_gate_copies.py: {name}/CLK is on {pins.get('CLK')}, its gate's on {gate_pins.get('CLK')}")
        for pin in ("GATE", "SCE"):
            if source(pins.get(pin)) != source(gate_pins.get(pin)):
                sys.exit(f"fold_gate_copies.py: {name}/{pin} comes from {source(pins.get(pin))}, "
                         f"its gate's from {source(gate_pins.get(pin))}")
        folded[plain(pins["GCLK"])] = gate_pins["GCLK"]
        removed.append(span)

    for start, end in sorted(removed, reverse=True):
        text = text[:start] + text[end:].lstrip("\n")

    def rename(match):
        net = plain(match.group(2).strip())
        if net in folded:
            return f".{match.group(1)}({folded[net]})"
        return match.group(0)

    text = PIN.sub(rename, text)
    for net in folded:
        declared = r"^\s*wire\s+" + re.escape(("\\" + net + " ") if not re.fullmatch(r"[A-Za-z_][\w$]*", net) else net) + r"\s*;\s*\n"
        text = re.sub(declared, "", text, flags=re.M)
    sys.stderr.write(f"fold_gate_copies.py: {len(removed)} copies folded into their gates\n")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
