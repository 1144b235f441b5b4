#!/usr/bin/env python3
"""Write the pin list of dvt_chip from the routed layout: one row for each of the 90 pads.

For each pad cell of the ring (a sg13g2_IOPad* cell) it finds the bond pad placed in front of it, the net of
that bond pad, and the port of that net. The row gives the edge, the position along the edge in the board's
order (1 to n), the bond pad's centre in um, the pad cell's master and instance, the signal (the port, or
the supply net), its direction and its role.

The script fails, and writes nothing, when:
  - a pad cell has no bond pad in front of it, or a bond pad no pad cell behind it;
  - a signal bond pad's net does not join the pad cell's pad pin and a port of the same name, or a supply
    bond pad is not on the supply net of its pad cell;
  - a port has no pin at its bond pad's centre;
  - the pad cell's direction (from the kit's LEF: a pad-to-core pin makes an input cell, a core-to-pad pin
    an output cell) differs from the port's direction;
  - a signal has no role;
  - the pads of an edge, in the board's order, differ from the Pads table of the floorplan description
    (section "Pads"), which lists every edge in the board's order.

The CSV has one header row and no comment line: comma-separated values have no comment syntax (RFC 4180),
and a reader such as Python's csv.DictReader would take a comment line for the header.

Usage: pin_list.py --def ROUTED.def --lef IO.lef BONDPAD.lef --out PINS.csv [--floorplan DESCRIPTION]
"""

import argparse
import csv
import io
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOORPLAN = ROOT / "doc" / "floorplan.rst"
PAD_CELL = re.compile(r"sg13g2_IOPad")
BOND_PAD = re.compile(r"bondpad_")

# supply pad cells and the net of their bond pads
SUPPLY_CELLS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD",
                "sg13g2_IOPadIOVss": "IOVSS"}

# role of each signal, first match
ROLES = [
    (r"p[a-d]_data\[\d+\]|p[bc]_par|pd_sob", "data"),
    (r"p[a-d]_(valid|ready)", "handshake"),
    (r"(core|io)_clk", "clock"),
    (r"(core|io)_rst_n", "reset"),
    (r"test_mode|scan_en", "test"),
    (r"jtag_(tck|tms|tdi|tdo|trst_n)", "JTAG"),
    (r"VDD|VSS", "core supply"),
    (r"IOVDD|IOVSS", "I/O supply"),
]

EDGES = ["north", "south", "east", "west"]
# the axis along each edge and the sense of each phrase of the description
SENSES = {"west to east": ("x", 1), "east to west": ("x", -1), "south to north": ("y", 1), "north to south": ("y", -1)}
COLUMNS = ["edge", "position", "bond_pad_x_um", "bond_pad_y_um", "pad_cell", "pad_instance", "signal", "direction",
           "role"]


class Failures:
    def __init__(self):
        self.count = 0

    def __call__(self, text):
        print(f"FAIL {text}")
        self.count += 1


def read_lef(paths):
    """Size (w, h) in um of each macro, and its pin names with directions."""
    sizes, pins = {}, {}
    for path in paths:
        macro, pin = None, None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                pins[macro] = {}
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and words[0] == "SIZE" and macro not in sizes:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
    return sizes, pins


def def_statements(path, wanted):
    """Statements (text up to ';') of the wanted sections, with their section."""
    section = None
    current = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words and words[0] == "DIEAREA":
                    yield "DIEAREA", stripped
                elif words and words[0] in wanted and not stripped.startswith("END"):
                    section = words[0]
                continue
            if stripped == f"END {section}":
                section = None
                current = []
                continue
            current.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(current)
                current = []


def read_def(path):
    units = 1000.0
    die = None
    components, ports, nets = {}, {}, {}
    with open(path) as source:
        for line in source:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
                break
    for section, text in def_statements(path, {"COMPONENTS", "PINS", "NETS", "SPECIALNETS"}):
        if section == "DIEAREA":
            numbers = [float(n) / units for n in re.findall(r"-?\d+", text)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif section == "COMPONENTS":
            found = re.match(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if found:
                name, master, x, y, orient = found.groups()
                components[name] = (master, float(x) / units, float(y) / units, orient)
        elif section == "PINS":
            found = re.match(r"- (\S+) \+ NET (\S+)", text)
            if not found:
                continue
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            use = re.search(r"\+ USE (\S+)", text)
            places = [(float(x) / units, float(y) / units)
                      for x, y in re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", text)]
            ports[found.group(1)] = {"net": found.group(2), "direction": direction.group(1) if direction else None,
                                     "use": use.group(1) if use else None, "places": places}
        else:
            found = re.match(r"- (\S+)((?: \( [^()]* \))*)", text)
            if found:
                connections = re.findall(r"\( (\S+) (\S+) \)", found.group(2))
                use = re.search(r"\+ USE (\S+)", text)
                nets.setdefault(found.group(1), {"connections": [], "use": None, "special": section == "SPECIALNETS"})
                nets[found.group(1)]["connections"] += connections
                if use:
                    nets[found.group(1)]["use"] = use.group(1)
    return die, components, ports, nets


def box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def edge_of(rect, die):
    """The die edge nearest to a box."""
    x0, y0, x1, y1 = rect
    distance = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(distance, key=distance.get)


def board_order(path, fail):
    """Each edge's signals in the board's order, and the sense of that order, from the Pads table."""
    text = Path(path).read_text()
    section = re.search(r"^Pads\n-+\n(.*?)(?=^\S[^\n]*\n[-~=]+\n|\Z)", text, re.M | re.S)
    if not section:
        fail(f"floorplan description {path}: no section Pads")
        return {}
    rows, current = [], None
    for line in section.group(1).splitlines():
        if line.startswith("   * - "):
            current = [line[7:].strip()]
            rows.append(current)
        elif line.startswith("     - ") and current is not None:
            current.append(line[7:].strip())
        elif line.startswith("       ") and current is not None and line.strip():
            current[-1] += " " + line.strip()
        elif line.strip() and not line.startswith("   ") and rows:
            break
    orders = {}
    for row in rows[1:]:
        if len(row) < 2 or row[0].lower() not in EDGES:
            continue
        found = re.match(r"([A-Za-z]+ to [a-z]+): (.*?)\.(?:\s|$)", row[1])
        if not found or found.group(1).lower() not in SENSES:
            fail(f"floorplan description {path}: the {row[0]} row '{row[1][:40]}...' is not understood")
            continue
        names = []
        for item in found.group(2).split(","):
            item = item.replace("``", "").strip()
            # "spread evenly" closes the east and west rows: spacing, not a pad
            if not item or item == "spread evenly":
                continue
            span = re.fullmatch(r"(\w+)\[(\d+)\] to (\w+)\[(\d+)\]", item)
            if span and span.group(1) == span.group(3):
                first, last = int(span.group(2)), int(span.group(4))
                step = 1 if last >= first else -1
                names += [f"{span.group(1)}[{i}]" for i in range(first, last + step, step)]
            elif re.fullmatch(r"\w+(\[\d+\])?", item):
                names.append(item)
            else:
                fail(f"floorplan description {path}: '{item}' in the {row[0]} row is not understood")
        orders[row[0].lower()] = (SENSES[found.group(1).lower()], names)
    for edge in EDGES:
        if edge not in orders:
            fail(f"floorplan description {path}: no order for the {edge} edge")
    return orders


def pads(die, components, ports, nets, sizes, lef_pins, fail):
    """One entry for each pad cell with its bond pad, net, port and checks."""
    cells = {name: c for name, c in components.items() if PAD_CELL.match(c[0])}
    bonds = {name: c for name, c in components.items() if BOND_PAD.match(c[0])}
    for name, component in list(cells.items()) + list(bonds.items()):
        if component[0] not in sizes:
            fail(f"component {name}: master {component[0]} is in no LEF given")
            cells.pop(name, None)
            bonds.pop(name, None)
    # net of each bond pad's pin
    bond_net = {}
    for net, entry in nets.items():
        for instance, _ in entry["connections"]:
            if instance in bonds:
                bond_net[instance] = net

    # a bond pad stands in front of a pad cell: outside it towards the die's edge, its centre within the
    # cell's span along the edge
    paired = {}
    for bond, component in sorted(bonds.items()):
        x0, y0, x1, y1 = box(component, sizes)
        cx, cy = (x0 + x1) / 2.0, (y0 + y1) / 2.0
        edge = edge_of((x0, y0, x1, y1), die)
        match = []
        for cell, cell_component in cells.items():
            c0, d0, c1, d1 = box(cell_component, sizes)
            if edge_of((c0, d0, c1, d1), die) != edge:
                continue
            if edge in ("north", "south"):
                inside = c0 <= cx <= c1
                outward = y0 >= d1 - 1e-6 if edge == "north" else y1 <= d0 + 1e-6
            else:
                inside = d0 <= cy <= d1
                outward = x0 >= c1 - 1e-6 if edge == "east" else x1 <= c0 + 1e-6
            if inside and outward:
                match.append(cell)
        if len(match) != 1:
            fail(f"bond pad {bond} at ({cx:.3f}, {cy:.3f}) stands in front of {len(match)} pad cells, not one")
            continue
        if match[0] in paired:
            fail(f"pad cell {match[0]} has two bond pads, {paired[match[0]][0]} and {bond}")
            continue
        paired[match[0]] = (bond, edge, cx, cy)

    entries = []
    for cell, (master, *_rest) in sorted(cells.items()):
        if cell not in paired:
            fail(f"pad cell {cell} ({master}) has no bond pad in front of it")
            continue
        bond, edge, cx, cy = paired[cell]
        net = bond_net.get(bond)
        if net is None:
            fail(f"bond pad {bond} of {cell} is on no net")
            continue
        connections = nets[net]["connections"]
        cell_pins = lef_pins.get(master, {})
        if master in SUPPLY_CELLS:
            direction = "supply"
            if net != SUPPLY_CELLS[master]:
                fail(f"pad cell {cell} ({master}): its bond pad is on {net}, not {SUPPLY_CELLS[master]}")
        else:
            if (cell, "pad") not in connections:
                fail(f"pad cell {cell}: the net {net} of its bond pad does not reach its pad pin")
            if ("PIN", net) not in connections or net not in ports:
                fail(f"pad cell {cell}: the net {net} of its bond pad has no port of its name")
            to_core = "p2c" in cell_pins
            to_pad = "c2p" in cell_pins
            direction = {(True, False): "input", (False, True): "output", (True, True): "inout"}.get((to_core, to_pad))
            if direction is None:
                fail(f"pad cell {cell} ({master}): no pad-to-core or core-to-pad pin in the LEF")
                continue
            port_direction = (ports.get(net) or {}).get("direction") or "none"
            if port_direction.lower() != direction:
                fail(f"pad cell {cell}: {master} is an {direction} cell, the port {net} is {port_direction}")
        port = ports.get(net)
        if port is None or not any(abs(px - cx) < 0.0005 and abs(py - cy) < 0.0005 for px, py in port["places"]):
            fail(f"port {net} has no pin at the centre ({cx:.3f}, {cy:.3f}) of its bond pad {bond}")
        role = next((name for pattern, name in ROLES if re.fullmatch(pattern, net)), None)
        if role is None:
            fail(f"signal {net} of pad cell {cell} has no role")
            role = "unknown"
        entries.append({"edge": edge, "x": cx, "y": cy, "pad_cell": master, "pad_instance": cell, "signal": net,
                        "direction": direction, "role": role})
    return entries


def order_edges(entries, orders, fail):
    """Positions along each edge in the board's order, checked against the description's order."""
    rows = []
    for edge in EDGES:
        on_edge = [entry for entry in entries if entry["edge"] == edge]
        if edge not in orders:
            continue
        (axis, sense), expected = orders[edge]
        on_edge.sort(key=lambda entry: sense * entry[axis])
        found = [entry["signal"] for entry in on_edge]
        if found != expected:
            differ = [i for i in range(max(len(found), len(expected)))
                      if i >= len(found) or i >= len(expected) or found[i] != expected[i]]
            first = differ[0]
            print(f"pin_list: {edge} edge in the layout: {', '.join(found)}")
            print(f"pin_list: {edge} edge in the board's order: {', '.join(expected)}")
            fail(f"{edge} edge: {len(found)} pads, {len(expected)} in the board's order; first difference at position "
                 f"{first + 1}: {found[first] if first < len(found) else 'none'} in the layout, "
                 f"{expected[first] if first < len(expected) else 'none'} in the board's order")
        else:
            print(f"pin_list: {edge} edge: {len(found)} pads in the board's order")
        for position, entry in enumerate(on_edge, 1):
            rows.append({"edge": edge, "position": position, "bond_pad_x_um": f"{entry['x']:.3f}",
                         "bond_pad_y_um": f"{entry['y']:.3f}", "pad_cell": entry["pad_cell"],
                         "pad_instance": entry["pad_instance"], "signal": entry["signal"],
                         "direction": entry["direction"], "role": entry["role"]})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the pad cells and the bond pads")
    parser.add_argument("--floorplan", default=str(FLOORPLAN), help="the floorplan description, for the board's order")
    parser.add_argument("--pads", type=int, default=90, help="number of pads")
    parser.add_argument("--out", required=True, help="the CSV to write")
    args = parser.parse_args()

    fail = Failures()
    for path in [args.def_path, args.floorplan] + args.lef:
        if not Path(path).is_file():
            fail(f"input {path} is missing")
    if fail.count:
        print(f"pin_list: {fail.count} failed; nothing written")
        return 1
    orders = board_order(args.floorplan, fail)
    sizes, lef_pins = read_lef(args.lef)
    die, components, ports, nets = read_def(args.def_path)
    if die is None:
        fail(f"layout {args.def_path}: no DIEAREA")
        print(f"pin_list: {fail.count} failed; nothing written")
        return 1
    entries = pads(die, components, ports, nets, sizes, lef_pins, fail)
    rows = order_edges(entries, orders, fail)
    if len(rows) != args.pads:
        fail(f"{len(rows)} pads listed, not {args.pads}")
    if fail.count:
        print(f"pin_list: {fail.count} failed; nothing written")
        return 1
    text = io.StringIO()
    writer = csv.DictWriter(text, fieldnames=COLUMNS, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text.getvalue())
    counts = ", ".join(f"{edge} {sum(1 for row in rows if row['edge'] == edge)}" for edge in EDGES)
    print(f"pin_list: {len(rows)} pads ({counts}) from {args.def_path} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
