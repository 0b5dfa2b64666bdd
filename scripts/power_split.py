#!/usr/bin/env python3
#==============================================================================
# power_split.py  Logic power split by register group
#==============================================================================

import argparse
import collections
import csv
import re
import sys
import textwrap

FUNCTIONAL_CLOCKS = ("core_clk", "pix_clk", "mem_clk")
SCAN_CLOCK = "scan_clk"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
BUFFER_CELLS = re.compile(r"sky130_fd_sc_hd__(clk)?buf_\d+$")
FLOP_CELLS = re.compile(r"sky130_fd_sc_hd__s?e?df")
MACRO_CELLS = re.compile(r"sky130_sram_")
SELDOM = 0.05
SELDOM_LISTED_W = 0.1e-3

# Enable of each register group, as the RTL writes it
ENABLES = {
    "g_lane[*].u_lane.u_enc.residual_store": "in_valid & fill_count == k",
    "g_lane[*].u_lane.u_enc.coded_bits": "hand_over",
    "g_lane[*].u_lane.u_enc.assembly": "code_start | shift_valid",
    "g_lane[*].u_lane.u_enc.base_value": "in_valid & fill_count == 0",
    "g_lane[*].u_lane.u_enc.dither_state": "residual_fire",
    "g_lane[*].u_lane.u_enc.read_delta": "none",
    "g_lane[*].u_lane.u_enc.shift_sum": "none",
    "g_lane[*].u_lane.u_enc.value_max": "range_first | range_next & above",
    "g_lane[*].u_lane.u_enc.delta_max": "range_first | range_next & above",
    "g_lane[*].u_lane.u_enc.value_min": "range_first | range_next & below",
    "g_lane[*].u_lane.u_enc.delta_min": "range_first | range_next & below",
    "g_lane[*].u_lane.u_enc.residual_index": "none",
    "g_lane[*].u_lane.u_enc.fill_count": "in_valid",
    "g_lane[*].u_lane.u_dec.slot_0": "slot_write & ~write_slot",
    "g_lane[*].u_lane.u_dec.slot_1": "slot_write & write_slot",
    "g_lane[*].u_lane.u_dec.window_low": "read_first",
    "g_lane[*].u_lane.u_dec.window_offset": "read_first",
    "g_lane[*].u_lane.u_dec.window_high": "read_second",
    "g_lane[*].u_lane.u_dec.value_hold": "|stage",
    "g_lane[*].u_lane.u_dec.map_value": "value_load",
    "g_lane[*].u_lane.u_dec.header_base": "stage[0]",
    "g_lane[*].u_lane.u_dec.stage": "none",
    "g_lane[*].u_lane.u_dec.load_index": "value_load",
    "g_lane[*].u_lane.stage_codes": "~stage_valid",
    "g_lane[*].u_lane.stage_blank": "~stage_valid",
    "g_lane[*].u_lane.stage_color": "~stage_valid",
    "g_lane[*].u_lane.slot_codes": "slot_load",
    "g_lane[*].u_lane.slot_blank": "slot_load",
    "g_lane[*].u_lane.slot_color": "slot_load",
    "g_lane[*].u_lane.issue_value": "none",
    "g_lane[*].u_lane.issue_code": "none",
    "g_lane[*].u_lane.pass_index": "map_take",
    "g_lane[*].u_lane.u_wgt.out_value": "none",
    "g_lane[*].u_lane.u_wgt.sum_value": "none",
    "g_lane[*].u_lane.u_wgt.sum_increment": "none",
    "g_lane[*].u_lane.u_wgt.lookup_value": "none",
    "g_lane[*].u_lane.u_wgt.lookup_offset": "none",
    "g_lane[*].u_lane.u_wgt.lookup_steps": "none",
    "g_lane[*].u_lane.u_wgt.stress_state": "sum_valid",
    "u_rd_fifo.store": "push & wr_bin == row",
    "u_pix_fifo.store": "push & wr_bin == row",
    "u_wr_fifo.store": "push & wr_bin == row",
    "u_front.staged_table": "commit | check_good (gate), written (DE)",
    "u_front.active_table": "commit (gate)",
    "u_front.pending_table": "data_write (gate)",
    "u_front.dispatch_pixels": "span_move",
    "u_front.assembly_pairs": "move_held | emit & pair",
    "u_front.out_codes": "bypass | out_load",
    "u_front.packet_sum": "header_in | word_in & DATA",
    "u_front.pair_count": "commit | emit",
    "u_front.frame_pairs": "commit",
    "u_packer.staging": "slot_first | slot_fill",
    "u_packer.bank_data": "none",
    "u_packer.bank_row": "none",
    "u_comp.buffer": "buffer_push & write_index == row",
    "u_comp.comp_data": "head_from_buffer | head_from_input",
    "u_memport.out_data": "load_close | load_beat",
    "u_pixin.port_data": "pix_valid",
    "u_outbank.queue_head": "queue_pop | queue_push & empty",
    "u_outbank.queue_tail": "queue_push & count 1 or 2",
    "u_inbank.header_bits": "first_busy",
}

LANE_ONCE_A_TILE = (
    "g_lane[*].u_lane.u_dec.window_low",
    "g_lane[*].u_lane.u_dec.window_offset",
    "g_lane[*].u_lane.u_dec.window_high",
    "g_lane[*].u_lane.u_dec.slot_0",
    "g_lane[*].u_lane.u_dec.slot_1",
    "g_lane[*].u_lane.u_enc.coded_bits",
    "g_lane[*].u_lane.slot_codes",
    "g_lane[*].u_lane.slot_blank",
    "g_lane[*].u_lane.slot_color",
)

STORES_AND_TABLES = (
    "u_rd_fifo.store",
    "u_pix_fifo.store",
    "u_wr_fifo.store",
    "u_front.staged_table",
    "u_front.active_table",
)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Split logic power by register group")
    parser.add_argument("signoff_dir", help="sign-off output folder (power/, activity/)")
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("--power-mw", type=float, help="sign-off's power_mw")
    parser.add_argument("--sram-mw", type=float, help="sign-off's SRAM estimate")
    parser.add_argument("--build", default="", help="build and run named in the heading")
    parser.add_argument("--file", default="power_split.rst", help="file name in the banner")
    parser.add_argument("--top", type=int, default=40)
    return parser.parse_args()


#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------

def read_power(path):
    power = {}
    cells = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"])
            cells[row["instance"]] = row["cell"]
    return power, cells


def read_activity(path):
    activity = {}
    line_pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as annotation:
        for line in annotation:
            match = line_pattern.match(line)
            if match:
                pin = match.group(1).replace("\\", "")
                activity[pin] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    body = text[text.index(");") + 2:]
    instance_pattern = re.compile(r"^\s*(sky130\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    instances = {}
    for match in instance_pattern.finditer(body):
        cell, name, connections = match.groups()
        pins = {}
        for pin in pin_pattern.finditer(connections):
            if pin.group(2) is not None:
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def connectivity(instances):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


#------------------------------------------------------------------------------
# Clock network
#------------------------------------------------------------------------------

def is_sink(cell):
    return bool(FLOP_CELLS.match(cell) or MACRO_CELLS.match(cell))


def trace_clocks(instances, loads):
    tree = {}
    sink_domain = {}
    for clock in FUNCTIONAL_CLOCKS + (SCAN_CLOCK,):
        pending = [clock]
        while pending:
            net = pending.pop()
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if is_sink(cell):
                    if clock != SCAN_CLOCK and pin.upper().startswith("CLK"):
                        sink_domain.setdefault((name, pin), clock)
                    continue
                if name in tree:
                    continue
                tree[name] = clock
                pending.extend(out for port, out in pins.items() if port in OUTPUT_PINS)
    return tree, sink_domain


def tree_kind(name, cell):
    match = re.match(r"clock_([a-z]+)", name)
    if match:
        return {"leaf": "leaf buffers", "tap": "taps", "branch": "branches",
                "trunk": "trunks", "pad": "pads", "trim": "trims",
                "balance": "balance buffers", "root": "root"}.get(match.group(1), "other")
    if "dlclkp" in cell:
        return "local gates" if (".u_lane." in name or name.startswith("u_front.u_gate_")) else "regional gates"
    if "mux2" in cell:
        return "clock muxes"
    if name.startswith("antload"):
        return "antenna loads"
    return "scan clock feed"


#------------------------------------------------------------------------------
# Folded enables
#------------------------------------------------------------------------------

def source_net(net, drivers, instances):
    seen = 0
    while net in drivers and seen < 8:
        name, pin = drivers[net]
        cell, pins = instances[name]
        if not BUFFER_CELLS.match(cell):
            break
        net = pins["A"]
        seen += 1
    return net


def net_duty(net, drivers, activity):
    if net in drivers:
        name, pin = drivers[net]
        value = activity.get(name + "." + pin)
    else:
        value = activity.get(net)
    return None if value is None else value[1]


def folded_enable(flop, instances, drivers, activity):
    # Synthesis folds the enable of a flop without a DE pin into the gate in
    # front of D, beside the flop's own Q. In an AND-OR gate that select is
    # the hold term, so the enable is its complement, and in an OR-AND gate it
    # is the enable itself. Other gate shapes are not read.
    pins = instances[flop][1]
    own = pins.get("Q")
    data = source_net(pins.get("D"), drivers, instances)
    if own is None or data not in drivers:
        return None
    gate, _ = drivers[data]
    gate_cell, gate_pins = instances[gate]
    inputs = {pin: source_net(net, drivers, instances) for pin, net in gate_pins.items()
              if pin not in OUTPUT_PINS}
    kind = gate_cell.split("__")[-1].rsplit("_", 1)[0]

    if kind == "mux2":
        duty = net_duty(gate_pins["S"], drivers, activity)
        if duty is None:
            return None
        if inputs.get("A0") == own:
            return duty
        if inputs.get("A1") == own:
            return 1.0 - duty
        return None

    pairs = {"a22o": (("A1", "A2"), ("B1", "B2")), "a221o": (("A1", "A2"), ("B1", "B2")),
             "a21o": (("A1", "A2"),), "o22a": (("A1", "A2"), ("B1", "B2")), "o21a": (("A1", "A2"),)}
    for pair in pairs.get(kind, ()):
        for mine, other in (pair, pair[::-1]):
            if inputs.get(mine) == own:
                duty = net_duty(gate_pins[other], drivers, activity)
                if duty is None:
                    return None
                return 1.0 - duty if kind.startswith("a") else duty
    return None


#------------------------------------------------------------------------------
# Groups
#------------------------------------------------------------------------------

def group_name(flop):
    name = re.sub(r"\$.*$", "", flop)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"g_lane\[\d+\]", "g_lane[*]", name)


class Group:
    def __init__(self, name):
        self.name = name
        self.flops = 0
        self.lanes = set()
        self.cells = set()
        self.register_w = 0.0
        self.leaf_w = 0.0
        self.enable_sum = 0.0
        self.enable_count = 0
        self.de_count = 0
        self.folded_count = 0
        self.plain_count = 0
        self.clock_share = 0.0
        self.domains = collections.Counter()

    def total_w(self):
        return self.register_w + self.leaf_w


def build_groups(instances, cells, power, activity, drivers, leaf_share, sink_domain):
    clock_rates = {clock: activity[clock][0] for clock in FUNCTIONAL_CLOCKS if clock in activity}
    groups = {}
    for flop, cell in cells.items():
        if not FLOP_CELLS.match(cell):
            continue
        name = group_name(flop)
        group = groups.setdefault(name, Group(name))
        group.flops += 1
        lane = re.search(r"g_lane\[(\d+)\]", flop)
        if lane:
            group.lanes.add(lane.group(1))
        group.cells.add(cell.split("__")[-1])
        group.register_w += power[flop]
        group.leaf_w += leaf_share.get((flop, "CLK"), 0.0)

        domain = sink_domain.get((flop, "CLK"))
        clock = activity.get(flop + ".CLK")
        if domain and clock:
            group.domains[domain] += 1
            group.clock_share += clock[0] / clock_rates[domain]

        enable_pin = activity.get(flop + ".DE")
        if enable_pin is not None:
            group.de_count += 1
            group.enable_sum += enable_pin[1]
            group.enable_count += 1
        elif ENABLES.get(name, "").startswith("none"):
            group.plain_count += 1
        else:
            duty = folded_enable(flop, instances, drivers, activity)
            if duty is not None:
                group.folded_count += 1
                group.enable_sum += duty
                group.enable_count += 1
    return groups


def enable_share(group):
    # Shares read on fewer than half of a group's enabled flops are not given.
    enabled = group.flops - group.plain_count
    if enabled == 0:
        return None
    if group.enable_count * 2 < enabled:
        return None
    return group.enable_sum / group.enable_count


def enable_text(group):
    share = enable_share(group)
    if group.plain_count == group.flops:
        return "every cycle"
    if share is None:
        return "not measured"
    if group.de_count and group.folded_count:
        source = "DE, logic"
    elif group.de_count:
        source = "DE"
    else:
        source = "logic"
    return "%s (%s)" % (percent(share), source)


def clock_text(group):
    if not group.domains:
        return "not measured"
    domain = group.domains.most_common(1)[0][0]
    return "%s %s" % (percent(group.clock_share / sum(group.domains.values())), domain.replace("_clk", ""))


def cell_text(group):
    families = collections.defaultdict(list)
    for cell in group.cells:
        family, drive = cell.rsplit("_", 1)
        families[family].append(drive)
    return " ".join("%s_%s" % (family, ",".join(sorted(drives, key=int)))
                    for family, drives in sorted(families.items()))


#------------------------------------------------------------------------------
# Output
#------------------------------------------------------------------------------

def milliwatts(watts):
    return "%.2f" % (watts * 1e3)


def percent(share):
    if share < 0.01:
        return "%.2f%%" % (share * 100.0)
    return "%.1f%%" % (share * 100.0)


def table(header, rows, align=None):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    align = align or ["<"] + [">"] * (len(header) - 1)
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(("{:%s%d}" % (side, width)).format(str(cell))
                        for cell, side, width in zip(row, align, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def paragraph(text):
    print(textwrap.fill(text, 78))
    print()


def heading(title):
    print(title)
    print("=" * len(title))
    print()


def summed(label, groups, blanks):
    return ([label, "%d" % sum(group.flops for group in groups)] + [""] * blanks
            + [milliwatts(sum(group.register_w for group in groups)),
               milliwatts(sum(group.leaf_w for group in groups)),
               milliwatts(sum(group.total_w() for group in groups))])


def main():
    arguments = parse_arguments()
    folder = arguments.signoff_dir.rstrip("/")
    power, cells = read_power(folder + "/power/instances.tsv")
    activity = read_activity(folder + "/activity/activity.tcl")
    instances = read_netlist(arguments.netlist)
    drivers, loads = connectivity(instances)
    tree, sink_domain = trace_clocks(instances, loads)

    # Leaf power shared over the sink pins
    leaf_share = {}
    for name in tree:
        if tree_kind(name, instances[name][0]) != "leaf buffers":
            continue
        out = [net for pin, net in instances[name][1].items() if pin in OUTPUT_PINS]
        sinks = [load for net in out for load in loads.get(net, []) if is_sink(instances[load[0]][0])]
        for sink in sinks:
            leaf_share[sink] = leaf_share.get(sink, 0.0) + power.get(name, 0.0) / len(sinks)

    # Totals
    macro_w = sum(power[name] for name, cell in cells.items() if MACRO_CELLS.match(cell))
    logic_w = sum(power.values()) - macro_w
    register_w = sum(power[name] for name, cell in cells.items() if FLOP_CELLS.match(cell))
    tree_w = collections.Counter()
    tree_count = collections.Counter()
    for name in tree:
        kind = tree_kind(name, instances[name][0])
        tree_w[kind] += power.get(name, 0.0)
        tree_count[kind] += 1
    clock_w = sum(tree_w.values())
    combinational_w = logic_w - register_w - clock_w
    macro_pin_w = sum(share for (name, pin), share in leaf_share.items() if MACRO_CELLS.match(cells[name]))

    groups = build_groups(instances, cells, power, activity, drivers, leaf_share, sink_domain)
    ranked = sorted(groups.values(), key=lambda group: -group.total_w())

    build = arguments.build or folder
    print(".. " + "=" * 76)
    print(".. %s  Logic power split by register group" % arguments.file)
    print(".. " + "=" * 76)
    print()
    print("=" * 35)
    print("Logic power split by register group")
    print("=" * 35)
    print()
    paragraph("This split reads %s: the command's instance table on the workload at "
              "tt_025C_1v80, the workload's activity of every pin and the final netlist. "
              "The file is generated by ``scripts/power_split.py``. Register power is the "
              "flip-flops' own. The clock tree is every cell that the clock ports reach "
              "before a clock pin, and each leaf buffer's power is shared equally over the "
              "clock pins that it drives, which gives each group its leaf share." % build)

    # Totals
    heading("1 Totals")
    paragraph("The logic power splits as the following table gives. Logic is the instance "
              "table's sum less its SRAM rows.")
    rows = [["registers", "%d" % sum(group.flops for group in ranked), milliwatts(register_w)]]
    for kind in ("leaf buffers", "taps", "branches", "trunks", "pads", "trims", "balance buffers",
                 "root", "regional gates", "local gates", "clock muxes", "antenna loads", "scan clock feed", "other"):
        if tree_count[kind]:
            rows.append(["clock tree, " + kind, "%d" % tree_count[kind], milliwatts(tree_w[kind])])
    rows.append(["clock tree, total", "%d" % sum(tree_count.values()), milliwatts(clock_w)])
    rows.append(["combinational and other", "-", milliwatts(combinational_w)])
    rows.append(["logic", "-", milliwatts(logic_w)])
    if arguments.sram_mw is not None:
        rows.append(["SRAM estimate", "-", "%.2f" % arguments.sram_mw])
    print(table(["Part", "Cells", "mW"], rows))
    print()
    text = "The parts add up to %s mW of logic." % milliwatts(logic_w)
    if arguments.power_mw is not None and arguments.sram_mw is not None:
        text += (" Sign-off's power_mw less its SRAM estimate is %.2f - %.2f = %.2f mW."
                 % (arguments.power_mw, arguments.sram_mw, arguments.power_mw - arguments.sram_mw))
    text += (" The instance table's own SRAM rows take %s mW, and %s mW of the leaf buffers' "
             "power falls on the SRAM clock pins, so it is in no register group."
             % (milliwatts(macro_w), milliwatts(macro_pin_w)))
    paragraph(text)

    # Register groups
    heading("2 Register groups")
    paragraph("A group is one RTL register with its bits merged, and the lanes' registers "
              "are merged over the lanes (``g_lane[*]``). The groups are given in the "
              "following table by register power plus leaf share, with the rest in the last "
              "line. Enable high is the share of workload cycles in which the enable is high. "
              "For flops with a DE pin it is the pin's duty (DE). For the others synthesis "
              "folded the enable into the gate in front of D, and the share is read from the "
              "duty of the select net beside the flop's own output at that gate (logic). "
              "A register kept in rows or entries has one enable for each, so its share is "
              "that of one row. Clock runs is the clock pin's transitions over those of its "
              "domain's port clock.")
    rows = []
    for group in ranked[:arguments.top]:
        rows.append(["``%s``" % group.name, "%d" % len(group.lanes) if group.lanes else "-", "%d" % group.flops,
                     cell_text(group), milliwatts(group.register_w), milliwatts(group.leaf_w),
                     "``%s``" % ENABLES.get(group.name, "not read"), enable_text(group), clock_text(group)])
    rest = ranked[arguments.top:]
    rows.append(["rest (%d groups)" % len(rest), "-", "%d" % sum(group.flops for group in rest), "",
                 milliwatts(sum(group.register_w for group in rest)),
                 milliwatts(sum(group.leaf_w for group in rest)), "", "", ""])
    print(table(["Group", "Lanes", "Flops", "Cells", "Reg mW", "Leaf mW", "Enable", "Enable high",
                 "Clock runs"], rows, ["<", ">", ">", "<", ">", ">", "<", ">", ">"]))
    print()
    unread = [group.name for group in ranked[:arguments.top] if enable_text(group) == "not measured"]
    if unread:
        names = ["``%s``" % name for name in unread]
        listed = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
        paragraph("The enables of %s were folded into inverting or wider gates, from which "
                  "no select net is read, so their share is not measured." % listed)

    # Seldom enabled groups
    heading("3 Seldom enabled groups")
    seldom = [group for group in ranked
              if enable_share(group) is not None and enable_share(group) < SELDOM
              and group.plain_count < group.flops]
    paragraph("The groups whose enable is high in less than 5% of the workload's cycles are "
              "given in the following table, with the smaller ones summed in one line.")
    large = [group for group in seldom if group.total_w() >= SELDOM_LISTED_W]
    small = [group for group in seldom if group.total_w() < SELDOM_LISTED_W]
    rows = []
    for group in large:
        rows.append(["``%s``" % group.name, "%d" % group.flops, enable_text(group),
                     milliwatts(group.register_w), milliwatts(group.leaf_w), milliwatts(group.total_w())])
    rows.append(summed("%d smaller groups" % len(small), small, 1))
    rows.append(summed("total, %d groups" % len(seldom), seldom, 1))
    print(table(["Group", "Flops", "Enable high", "Reg mW", "Leaf mW", "Sum mW"], rows))
    print()

    chosen = [groups[name] for name in LANE_ONCE_A_TILE if name in groups]
    paragraph("The lane registers that load once a tile are given in the following table, "
              "summed over the four lanes. Together they hold %d flops and take %s mW of "
              "register power and %s mW of leaf share, %s mW in all."
              % (sum(group.flops for group in chosen),
                 milliwatts(sum(group.register_w for group in chosen)),
                 milliwatts(sum(group.leaf_w for group in chosen)),
                 milliwatts(sum(group.total_w() for group in chosen))))
    rows = []
    for group in chosen:
        rows.append(["``%s``" % group.name.replace("g_lane[*].u_lane.", ""), "%d" % group.flops,
                     "``%s``" % ENABLES.get(group.name, "not read"), enable_text(group),
                     milliwatts(group.register_w), milliwatts(group.leaf_w), milliwatts(group.total_w())])
    rows.append(summed("total", chosen, 2))
    print(table(["Register in g_lane[*].u_lane", "Flops", "Enable", "Enable high", "Reg mW", "Leaf mW",
                 "Sum mW"], rows, ["<", ">", "<", ">", ">", ">", ">"]))
    print()

    paragraph("The FIFO stores and the configuration tables are given in the following table.")
    rows = []
    for name in STORES_AND_TABLES:
        if name not in groups:
            continue
        group = groups[name]
        rows.append(["``%s``" % name, "%d" % group.flops, "``%s``" % ENABLES.get(name, "not read"),
                     enable_text(group), clock_text(group), milliwatts(group.register_w),
                     milliwatts(group.leaf_w), milliwatts(group.total_w())])
    print(table(["Register", "Flops", "Enable", "Enable high", "Clock runs", "Reg mW", "Leaf mW", "Sum mW"],
                rows, ["<", ">", "<", ">", ">", ">", ">", ">"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
