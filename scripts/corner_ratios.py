#!/usr/bin/env python3
#==============================================================================
# corner_ratios.py  Flop timing ratios between the kit's corners
#==============================================================================

import argparse
import bisect
import os
import re
import sys

CORNERS = {"typical": "tt_025C_1v80", "slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}
CELLS = ["dfxtp_1", "sdfxtp_1", "sedfxtp_1", "sdfrtp_1", "sdfstp_1"]

# Arcs as (pin, related pin, timing type, tables)
ARCS = [
    ("Q", "CLK", "rising_edge", ("cell_rise", "cell_fall")),
    ("D", "CLK", "setup_rising", ("rise_constraint", "fall_constraint")),
    ("D", "CLK", "hold_rising", ("rise_constraint", "fall_constraint")),
]


class LibertyError(Exception):
    pass


# Text of the group that opens at the first brace after start
def group(text, start):
    opening = text.find("{", start)
    depth = 0
    for brace in re.finditer(r"[{}]", text[opening:]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[opening:opening + brace.end()]
    raise LibertyError("unbalanced braces")


def groups(text, pattern):
    return [group(text, found.end()) for found in re.finditer(pattern, text)]


def numbers(text, key):
    found = re.search(key + r'\s*\(\s*((?:"[^"]*"[\s,\\]*)+)\)', text)
    if not found:
        raise LibertyError(f"no {key}")
    rows = re.findall(r'"([^"]*)"', found.group(1))
    return [[float(value) for value in row.split(",")] for row in rows]


def table(text, name):
    body = groups(text, r'\b%s\s*\(\s*"[^"]*"\s*\)\s*' % name)
    if len(body) != 1:
        raise LibertyError(f"{len(body)} tables {name}")
    first, second = numbers(body[0], "index_1")[0], numbers(body[0], "index_2")[0]
    values = numbers(body[0], "values")
    if len(values) != len(first) or any(len(row) != len(second) for row in values):
        raise LibertyError(f"{name} is not {len(first)} x {len(second)}")
    return first, second, values


# Bilinear interpolation inside the table, linear extrapolation past its edges
def lookup(index, x, y):
    first, second, values = index

    def bracket(axis, point):
        upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
        return upper - 1, (point - axis[upper - 1]) / (axis[upper] - axis[upper - 1])

    row, along_row = bracket(first, x)
    column, along_column = bracket(second, y)
    low = values[row][column] + along_column * (values[row][column + 1] - values[row][column])
    high = values[row + 1][column] + along_column * (values[row + 1][column + 1] - values[row + 1][column])
    return low + along_row * (high - low)


def arc_tables(text, cell, pin, related, kind, names):
    cells = groups(text, r'\bcell\s*\(\s*"sky130_fd_sc_hd__%s"\s*\)\s*' % cell)
    if len(cells) != 1:
        raise LibertyError(f"{cell}: {len(cells)} cells")

    # A scan cell repeats its pins, without tables, in its test_cell group
    body = cells[0]
    for test in groups(body, r"\btest_cell\s*\(\s*\)\s*"):
        body = body.replace(test, "")
    pins = groups(body, r'\bpin\s*\(\s*"%s"\s*\)\s*' % pin)
    if len(pins) != 1:
        raise LibertyError(f"{cell}/{pin}: {len(pins)} pins")
    found = []
    for timing in groups(pins[0], r"\btiming\s*\(\s*\)\s*"):
        if re.search(r'related_pin\s*:\s*"%s"' % related, timing) and \
                re.search(r'timing_type\s*:\s*"%s"' % kind, timing):
            found.append({name: table(timing, name) for name in names})
    if not found:
        raise LibertyError(f"{cell}/{pin}: no {kind} arc from {related}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Flop timing ratios between the kit's corners")
    parser.add_argument("--lib-dir", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib"))
    parser.add_argument("--cells", nargs="+", default=CELLS)
    options = parser.parse_args()

    texts = {}
    for role, corner in CORNERS.items():
        path = os.path.join(options.lib_dir, f"sky130_fd_sc_hd__{corner}.lib")
        if not os.path.isfile(path):
            sys.exit(f"corner_ratios: {path} is missing")
        with open(path) as handle:
            texts[role] = handle.read()

    # Each ratio is read at the typical table's first and middle points
    ratios = {}
    print(f"{'cell':<11} {'arc':<16} {'table':<16} {'point':<6} {'slew':>6} {'load/slew':>9}"
          f" {'tt':>8} {'ss':>8} {'ff':>8} {'ss/tt':>6} {'ff/tt':>6}")
    for cell in options.cells:
        for pin, related, kind, names in ARCS:
            try:
                arcs = {role: arc_tables(texts[role], cell, pin, related, kind, names) for role in CORNERS}
            except LibertyError as error:
                sys.exit(f"corner_ratios: {error}")
            if len({len(found) for found in arcs.values()}) != 1:
                sys.exit(f"corner_ratios: {cell}/{pin}: {kind} arcs differ in number between corners")
            for number, typical in enumerate(arcs["typical"]):
                for name in names:
                    first, second, _ = typical[name]
                    for point, row, column in (("first", 0, 0), ("middle", len(first) // 2, len(second) // 2)):
                        x, y = first[row], second[column]
                        value = {role: lookup(arcs[role][number][name], x, y) for role in CORNERS}
                        if value["typical"] == 0 or value["slow"] * value["typical"] <= 0 \
                                or value["fast"] * value["typical"] <= 0:
                            sys.exit(f"corner_ratios: {cell}/{pin} {kind} {name} changes sign at {x}, {y}")
                        slow = value["slow"] / value["typical"]
                        fast = value["fast"] / value["typical"]
                        ratios.setdefault(kind, []).append((slow, fast))
                        label = kind if len(arcs["typical"]) == 1 else f"{kind}.{number}"
                        print(f"{cell:<11} {label:<16} {name:<16} {point:<6} {x:>6.3f} {y:>9.4f}"
                              f" {value['typical']:>8.4f} {value['slow']:>8.4f} {value['fast']:>8.4f}"
                              f" {slow:>6.3f} {fast:>6.3f}")

    clock_to_q = ratios["rising_edge"]
    setup = ratios["setup_rising"]
    hold = ratios["hold_rising"]
    print()
    print(f"clock to Q   slow {min(r[0] for r in clock_to_q):.3f} to {max(r[0] for r in clock_to_q):.3f}"
          f"   fast {min(r[1] for r in clock_to_q):.3f} to {max(r[1] for r in clock_to_q):.3f}")
    print(f"setup        slow {min(r[0] for r in setup):.3f} to {max(r[0] for r in setup):.3f}"
          f"   fast {min(r[1] for r in setup):.3f} to {max(r[1] for r in setup):.3f}")
    print(f"hold         slow {min(r[0] for r in hold):.3f} to {max(r[0] for r in hold):.3f}"
          f"   fast {min(r[1] for r in hold):.3f} to {max(r[1] for r in hold):.3f}")
    print(f"late delay at slow  {max(r[0] for r in clock_to_q):.3f}")
    print(f"early delay at fast {min(r[1] for r in clock_to_q):.3f}")
    print(f"late check at slow  {max(r[0] for r in setup):.3f}")
    print(f"early check at fast {min(r[1] for r in hold):.3f}")


if __name__ == "__main__":
    main()
