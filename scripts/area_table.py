#!/usr/bin/env python3
"""Cells of a synthesized netlist by unit, by kind and by the registers they serve.

    area_table.py units BUILD            unit table from build/syn_unit (the runs of make area-units)
    area_table.py chip NETLIST           split of the flat chip netlist by unit
    area_table.py serve UNIT BUILD       cells of one unit by the register group they feed
"""

import argparse
import collections
import glob
import os
import re
import sys

KINDS = ["adders", "multipliers", "multiplexers", "shifters", "comparators", "other"]
KIND_TITLES = {
    "adders": "Adders, subtractors",
    "multipliers": "Multipliers",
    "multiplexers": "Multiplexers",
    "shifters": "Shifters",
    "comparators": "Comparators",
    "other": "Other logic",
}

# units of release 1.2 at LANES = 6, in the order of the table
UNITS = [
    ("chroma_conv", "chroma_conv", 1),
    ("vlc_enc", "vlc_enc", 1),
    ("vld", "vld", 1),
    ("trial_lane", "trial_lane", 6),
    ("qdecide", "qdecide", 1),
    ("rl_expand", "rl_expand", 1),
]
REST = "rest"

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "B_DOUT"}


def cell_class(cell):
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if cell.startswith("sg13g2_IOPad"):
        return "pad"
    if re.match(r"sg13g2_(s?df|dl[lh])", cell):
        return "flop"
    if "gcp" in cell:
        return "clock_gate"
    if cell.startswith("sg13g2_tie"):
        return "tie"
    if not cell.startswith("sg13g2_"):
        return "box"
    return "logic"


def supply_pad(cell):
    return cell in ("sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss", "sg13g2_IOPadVdd", "sg13g2_IOPadVss")


TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?)|(\d+'[bhd][0-9a-fA-FxXzZ_]+)")


def nets_of(text):
    nets = []
    for escaped, plain, constant in TOKEN.findall(text + " "):
        if escaped:
            nets.append(escaped)
        elif plain:
            nets.append(re.sub(r"\s+", "", plain))
        else:
            nets.append(None)
    return nets


def parse_netlist(path):
    """Instances of the first module: (cell, name, {pin: [nets]}), and the output ports."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text.split(";", 1)[1]
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in match.group(4).split(","):
            name = name.strip()
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    outputs.add(f"{name}[{bit}]")
            else:
                outputs.add(name)
    instances = []
    aliases = []
    for match in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        aliases.append((nets_of(match.group(1)), nets_of(match.group(2))))
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(body):
        cell, name, pins = match.group(1), match.group(2), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        if name.startswith("\\"):
            name = name[1:]
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", pins.strip(), re.S):
            connections[pin.group(1)] = nets_of(pin.group(2))
        instances.append((cell, name, connections))
    return instances, outputs, aliases


def attribute_groups(instances, outputs, aliases, group_of):
    """The groups of each instance with their shares, in the order of the instances.

    A flop, clock gate, macro or pad is its own endpoint, of the group group_of(cell, name); an output
    port is an endpoint of the group group_of(None, port). A logic cell is split evenly between the groups
    of the endpoints that its outputs reach through logic alone.
    """
    sinks = collections.defaultdict(list)
    for index, (cell, name, connections) in enumerate(instances):
        for pin, nets in connections.items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                if net is not None:
                    sinks[net].append(index)
    alias_of = {}
    for left, right in aliases:
        for target, source in zip(left, right):
            if target is not None and source is not None:
                alias_of[target] = source
    for target, source in alias_of.items():
        while source in alias_of:
            source = alias_of[source]
        sinks[source].extend(sinks.get(target, []))
        if target in outputs:
            outputs.add(source)

    logic = [cell_class(cell) in ("logic", "tie") for cell, _, _ in instances]
    reach = [None] * len(instances)

    def reached(start):
        stack = [(start, False)]
        while stack:
            index, done = stack.pop()
            if reach[index] is not None and not done:
                continue
            cell, name, connections = instances[index]
            out_nets = [net for pin, nets in connections.items() if pin in OUTPUT_PINS for net in nets if net]
            if not done:
                reach[index] = frozenset()
                stack.append((index, True))
                for net in out_nets:
                    for sink in sinks.get(net, []):
                        if logic[sink] and reach[sink] is None:
                            stack.append((sink, False))
                continue
            groups = set()
            for net in out_nets:
                if net in outputs:
                    groups.add(group_of(None, net))
                for sink in sinks.get(net, []):
                    if logic[sink]:
                        groups |= reach[sink] or set()
                    else:
                        sink_cell, sink_name, _ = instances[sink]
                        groups.add(group_of(sink_cell, sink_name))
            reach[index] = frozenset(groups)

    for index in range(len(instances)):
        if logic[index] and reach[index] is None:
            reached(index)

    owners = []
    for index, (cell, name, connections) in enumerate(instances):
        if logic[index]:
            groups = reach[index] or frozenset(["(unread)"])
            owners.append({group: 1.0 / len(groups) for group in groups})
        else:
            owners.append({group_of(cell, name): 1.0})
    return owners


def attribute(instances, outputs, aliases, group_of):
    """Cells of each (group, class) and the part of each group's logic that it shares with others."""
    owners = attribute_groups(instances, outputs, aliases, group_of)
    share = collections.defaultdict(float)
    shared = collections.defaultdict(float)
    for (cell, name, connections), groups in zip(instances, owners):
        kind = cell_class(cell)
        if kind in ("macro", "box") or supply_pad(cell):
            continue
        kind = "logic" if kind == "tie" else kind
        for group, part in groups.items():
            share[(group, kind)] += part
            if len(groups) > 1:
                shared[group] += part
    return share, shared


def rounded(values):
    """Whole numbers with the same total, by largest remainder."""
    total = round(sum(values.values()))
    floors = {key: int(value) for key, value in values.items()}
    left = total - sum(floors.values())
    order = sorted(values, key=lambda key: values[key] - floors[key], reverse=True)
    for key in order[:left]:
        floors[key] += 1
    return floors


def read_cells(path):
    """Cells of each module from a cell usage report: {module: {cell: count}}."""
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^=== (\S+) ===", line)
            if header:
                current = modules.setdefault(header.group(1), {})
                continue
            row = re.match(r"^\s+(\d+)\s+[\d.]+\s+(\S+)\s*$", line)
            if row and current is not None and row.group(2) != "cells":
                current[row.group(2)] = int(row.group(1))
    return modules


def std_cells(cells, boxes=()):
    return sum(count for cell, count in cells.items()
               if not cell.startswith("RM_IHPSG13") and not supply_pad(cell) and cell not in boxes)


def flop_cells(cells):
    return sum(count for cell, count in cells.items() if cell_class(cell) == "flop")


def register_groups(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3 or fields[2] == "-":
                continue
            groups[fields[2]] = re.sub(r"(\[\d+\])+$", "", fields[0])
    return groups


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).rjust(widths[i]) if i else str(row[i]).ljust(widths[i])
                               for i in range(len(header))))
    lines.append(rule)
    return "\n".join(lines)


def kind_split(build, unit):
    """Cells of each kind module in the build of the unit's word netlist (area_kinds.py)."""
    path = os.path.join(build, f"{unit}_kinds", "cells.txt")
    if not os.path.exists(path):
        return None
    modules = read_cells(path)
    split = {kind: 0 for kind in KINDS}
    for module, cells in modules.items():
        if "_kind_" in module:
            split[re.sub(r"^.*_kind_", "", module)] += std_cells(cells, boxes=set(modules))
    total = sum(std_cells(cells, boxes=set(modules)) for module, cells in modules.items()
                if module != "design hierarchy")
    return split, total


def gate_cells(cells):
    return sum(count for cell, count in cells.items() if cell_class(cell) == "clock_gate")


def unit_row(name, count, cells, split):
    total = std_cells(cells)
    flops = flop_cells(cells)
    gates = gate_cells(cells)
    logic = total - flops - gates
    row = [name, count, total, flops, gates, logic]
    if split:
        kinds, kind_total = split
        shares = {kind: logic * kinds[kind] / max(1, sum(kinds.values())) for kind in KINDS}
        whole = rounded(shares)
        row += [whole[kind] for kind in KINDS] + [kind_total]
    else:
        row += ["-"] * (len(KINDS) + 1)
    return row, total * count


def unit_list(arguments):
    """(name, module, instances) of each unit, from words NAME or NAME:COUNT."""
    if not arguments.units:
        return UNITS
    units = []
    for word in arguments.units:
        name, _, count = word.partition(":")
        units.append((name, name, int(count or 1)))
    return units


def units_command(arguments):
    build = arguments.build
    units = unit_list(arguments)
    header = ["Unit", "Instances", "Cells each", "Flops", "Clock gates", "Logic"] + \
        [KIND_TITLES[kind] for kind in KINDS] + ["Kind build"]
    rows = []
    grand = 0
    for unit, module, count in units:
        cells = read_cells(os.path.join(build, unit, "cells.txt"))[module]
        row, cost = unit_row(unit, count, cells, kind_split(build, unit))
        rows.append(row)
        grand += cost
    rest_modules = read_cells(os.path.join(build, REST, "cells.txt"))
    boxes = {module for _, module, _ in units}
    rest_cells = {cell: count for cell, count in rest_modules["dvt_chip"].items() if cell not in boxes}
    row, cost = unit_row("rest of dvt_chip", 1, rest_cells, kind_split(build, REST))
    rows.append(row)
    grand += cost
    print(table(rows, header))
    print(f"\nunits alone, summed over instances: {grand}")


def chip_unit(name):
    if name is None:
        return "pads"
    parts = name.split(".")
    if parts[0] != "u_core":
        return "pads" if parts[0].startswith("u_pad") else parts[0]
    label = parts[1]
    if label.startswith("g_lane"):
        return "trial_lane"
    if label == "u_lanes":
        return "trial_lanes"
    return re.sub(r"^u_", "", label)


def chip_command(arguments):
    instances, outputs, aliases = parse_netlist(arguments.netlist)
    share, shared = attribute(instances, outputs, aliases, lambda cell, name: chip_unit(name))
    totals = collections.defaultdict(float)
    flops = collections.defaultdict(float)
    for (group, kind), value in share.items():
        totals[group] += value
        if kind == "flop":
            flops[group] += value
    whole = rounded(totals)
    spread = rounded(shared)
    order = [unit for unit, _, _ in unit_list(arguments) if unit in whole]
    rest = sorted((group for group in whole if group not in order), key=lambda group: -whole[group])
    rows = []
    for group in order + rest:
        rows.append([group, whole.get(group, 0), round(flops.get(group, 0)), whole.get(group, 0) - round(flops.get(group, 0)),
                     spread.get(group, 0)])
    rows.append(["all", sum(whole.values()), round(sum(flops.values())),
                 sum(whole.values()) - round(sum(flops.values())), sum(spread.values())])
    print(table(rows, ["Unit", "Cells", "Flops", "Other cells", "Shared with other units"]))


def serve_command(arguments):
    folder = os.path.join(arguments.build, arguments.unit)
    netlist = os.path.join(folder, f"{arguments.unit}.v")
    groups = register_groups(os.path.join(folder, "registers.tsv"))
    instances, outputs, aliases = parse_netlist(netlist)

    def group_of(cell, name):
        if cell is None:
            return "output " + re.sub(r"\[\d+\]$", "", name)
        if name in groups:
            return groups[name]
        return re.sub(r"(\[\d+\])*(\$.*)?$", "", name)

    share, shared = attribute(instances, outputs, aliases, group_of)
    totals = collections.defaultdict(float)
    flops = collections.defaultdict(float)
    for (group, kind), value in share.items():
        totals[group] += value
        if kind == "flop":
            flops[group] += value
    whole = rounded(totals)
    rows = []
    order = sorted(whole, key=lambda group: -whole[group])
    shown = order[:arguments.top]
    for group in shown:
        rows.append([group, whole[group], round(flops.get(group, 0)), whole[group] - round(flops.get(group, 0))])
    others = order[arguments.top:]
    if others:
        rest = sum(whole[group] for group in others)
        rest_flops = sum(round(flops.get(group, 0)) for group in others)
        rows.append([f"{len(others)} further groups", rest, rest_flops, rest - rest_flops])
    rows.append(["all", sum(whole.values()), round(sum(flops.values())),
                 sum(whole.values()) - round(sum(flops.values()))])
    print(table(rows, ["Register or output", "Cells", "Flops", "Other cells"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    units = commands.add_parser("units")
    units.add_argument("build")
    units.add_argument("units", nargs="*", help="NAME or NAME:INSTANCES, the large units in table order")
    chip = commands.add_parser("chip")
    chip.add_argument("netlist")
    chip.add_argument("units", nargs="*", help="the large units in table order")
    serve = commands.add_parser("serve")
    serve.add_argument("unit")
    serve.add_argument("build")
    serve.add_argument("--top", type=int, default=15)
    arguments = parser.parse_args()
    {"units": units_command, "chip": chip_command, "serve": serve_command}[arguments.command](arguments)


if __name__ == "__main__":
    main()
