#!/usr/bin/env python3
"""Applies a functional patch of scripts/eco_patch.py to the netlist of a routed layout.

Changed pins are wired to their new cones, new flops are added as scan flops on the clock net of a kept
flop of the same clock and stitched into its chain after a kept flop of the same clock tree, removed flops
are taken out of their chain, and logic that then drives nothing is removed. Writes the patched netlist,
which the layout tool takes on, and the scan chain list with the chain changes.
"""
import argparse
import json
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from eco_patch import lef_pins, read_netlist, SEQUENTIAL  # noqa: E402

SCAN_FLOP = "sg13g2_sdfrbp_1"
DIODE = "sg13g2_antennanp"
PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def verilog_name(name, ports):
    if name in ports or PLAIN.match(name) or name.startswith("1'b"):
        return name
    return "\\" + name + " "


class Design:
    def __init__(self, path, outputs_of):
        self.text = open(path).read()
        self.cells, self.inputs, self.outputs = read_netlist(path)
        self.outputs_of = outputs_of
        self.order = list(self.cells)
        self.count = 0

    def is_output(self, kind, pin):
        return pin in self.outputs_of[kind] or pin.split("[")[0] in self.outputs_of[kind]

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(kind, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, set()).add((name, pin))

    def net_of(self, cell, pin):
        kind, pins = self.cells[cell]
        if pin not in pins:
            pins[pin] = self.fresh(f"{cell}_{pin}")
            self.index()
        return pins[pin]

    def fresh(self, hint):
        self.count += 1
        return f"eco_net_{self.count}"

    def connect(self, cell, pin, net):
        kind, pins = self.cells[cell]
        old = pins.get(pin)
        if old is not None:
            self.loads.get(old, set()).discard((cell, pin))
        pins[pin] = net
        if self.is_output(kind, pin):
            self.driver[net] = (cell, pin)
        else:
            self.loads.setdefault(net, set()).add((cell, pin))
        return old

    def remove(self, cell):
        kind, pins = self.cells.pop(cell)
        for pin, net in pins.items():
            if self.is_output(kind, pin):
                if self.driver.get(net) == (cell, pin):
                    del self.driver[net]
            else:
                self.loads.get(net, set()).discard((cell, pin))
        return list(pins.values())

    def live_loads(self, net):
        return [(cell, pin) for cell, pin in self.loads.get(net, set()) if self.cells[cell][0] != DIODE]

    def sweep(self, nets):
        """removes logic that drives nothing; returns the removed cells"""
        removed = []
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in self.outputs or net not in self.driver or self.live_loads(net):
                continue
            cell, _ = self.driver[net]
            kind, pins = self.cells[cell]
            if SEQUENTIAL.match(kind):
                continue
            if any(self.live_loads(other) or other in self.outputs for pin, other in pins.items()
                   if self.is_output(kind, pin)):
                continue
            for diode, _ in list(self.loads.get(net, set())):
                self.remove(diode)
                removed.append(diode)
            stack.extend(self.remove(cell))
            removed.append(cell)
        return removed

    def scan_successor(self, flop):
        """the chain's next pin after flop: a scan data pin, or the data pin of a lockup latch"""
        found = [(cell, pin) for cell, pin in self.loads.get(self.net_of(flop, "Q"), set())
                 if pin == "SCD" or (cell.startswith("scan_lockup_") and pin == "D")]
        return found[0] if len(found) == 1 else None

    def write(self, path):
        header = self.text[:self.text.index(";", self.text.index("module")) + 1]
        ports = self.inputs | self.outputs
        lines = [header]
        for line in self.text.splitlines():
            if re.match(r"^\s*(input|output|inout)\b", line):
                lines.append(line)
        nets = set()
        for kind, pins in self.cells.values():
            nets.update(pins.values())
        for net in sorted(nets - ports):
            if not net.startswith("1'b"):
                lines.append(f" wire {verilog_name(net, ports)};")
        for name in self.order:
            if name not in self.cells:
                continue
            kind, pins = self.cells[name]
            buses = {}
            for pin, net in pins.items():
                match = re.match(r"^(\w+)\[(\d+)\]$", pin)
                if match:
                    buses.setdefault(match.group(1), {})[int(match.group(2))] = net
                else:
                    buses[pin] = net
            parts = []
            for pin, nets in sorted(buses.items()):
                if isinstance(nets, dict):
                    bits = [verilog_name(nets[bit], ports) for bit in sorted(nets, reverse=True)]
                    parts.append(f".{pin}({{{', '.join(bits)}}})")
                else:
                    parts.append(f".{pin}({verilog_name(nets, ports)})")
            connections = ",\n    ".join(parts)
            lines.append(f" {kind} {verilog_name(name, set())} ({connections});")
        lines.append("endmodule")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")


def db_name(name, ports):
    """the database's name of a netlist name: escaped identifiers keep their brackets escaped"""
    if name in ports or PLAIN.match(name):
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def write_edits(path, original, design):
    """odb edits that turn the routed database's netlist into the patched one"""
    ports = design.inputs | design.outputs
    before_nets = set()
    for kind, pins in original.values():
        before_nets.update(pins.values())
    after_nets = set()
    for kind, pins in design.cells.values():
        after_nets.update(pins.values())
    lines = []
    for net in sorted(after_nets - before_nets):
        lines.append(f"eco_net {{{db_name(net, ports)}}}")
    for name in sorted(set(original) - set(design.cells)):
        lines.append(f"eco_remove {{{db_name(name, ports)}}}")
    for name in design.order:
        if name in design.cells and name not in original:
            lines.append(f"eco_cell {{{db_name(name, ports)}}} {design.cells[name][0]}")
    for name in design.order:
        if name not in design.cells:
            continue
        pins = design.cells[name][1]
        old = original.get(name, (None, {}))[1]
        for pin, net in sorted(pins.items()):
            if old.get(pin) != net:
                lines.append(f"eco_connect {{{db_name(name, ports)}}} {pin} {{{db_name(net, ports)}}}")
    for net in sorted(before_nets - after_nets):
        lines.append(f"eco_drop_net {{{db_name(net, ports)}}}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if words[0] == "chain":
            chains.append({"header": words, "lines": []})
        else:
            chains[-1]["lines"].append(words)
    return chains


def write_chains(path, chains):
    with open(path, "w") as out:
        for chain in chains:
            flops = [words for words in chain["lines"] if words[0] == "flop"]
            header = chain["header"][:4] + [str(len(flops))] + chain["header"][5:]
            out.write(" ".join(header) + "\n")
            for words in chain["lines"]:
                out.write(" ".join(words) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--netlist", required=True, help="netlist written from the routed database")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patched netlist")
    parser.add_argument("--edits", required=True, help="the same change as database edits")
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    patch = json.load(open(args.patch))
    design = Design(args.netlist, lef_pins(args.lef))
    design.index()
    original = {name: (kind, dict(pins)) for name, (kind, pins) in design.cells.items()}
    chains = read_chains(args.chains)
    place = {}
    for chain in chains:
        for position, words in enumerate(chain["lines"]):
            if words[0] == "flop":
                place[words[1].replace("\\", "")] = (chain, words)
    touched = set()
    report = []

    # new flops first, so that cones can read them
    new_nets = {}
    for flop in patch["added"]:
        name, sibling = flop["name"], flop["sibling"]
        if sibling not in design.cells or sibling not in place:
            sys.exit(f"eco_apply: FAIL {sibling} is not a stitched flop of the layout")
        chain, words = place[sibling]
        tree = words[2]
        origin = (float(words[3]), float(words[4]))
        sizes = {id(each): len([line for line in each["lines"] if line[0] == "flop"]) for each in chains}
        least = min(sizes.values())

        # the nearest flop of the same clock tree in a chain that is not longer than the shortest by more than 2,
        # and no synchroniser's first stage, so that the chains stay balanced and no first stage gains a load
        def distance(other):
            other_words = place[other][1]
            return abs(float(other_words[3]) - origin[0]) + abs(float(other_words[4]) - origin[1])
        candidates = [other for other, (other_chain, other_words) in place.items()
                      if other_words[2] == tree and other in design.cells and sizes[id(other_chain)] <= least + 2
                      and "sync_stage1" not in other]
        predecessor = None
        for other in sorted(candidates, key=lambda other: (distance(other), other)):
            if design.scan_successor(other):
                predecessor = other
                break
        chain = place[predecessor][0] if predecessor else chain
        if predecessor is None:
            sys.exit(f"eco_apply: FAIL no place in a chain for {name}")
        successor = design.scan_successor(predecessor)
        design.cells[name] = (SCAN_FLOP, {})
        design.order.append(name)
        output = design.fresh(name)
        design.connect(name, "Q", output)
        design.connect(name, "CLK", design.net_of(sibling, "CLK"))
        design.connect(name, "SCE", design.net_of(predecessor, "SCE"))
        design.connect(name, "SCD", design.net_of(predecessor, "Q"))
        design.connect(successor[0], successor[1], output)
        touched.update([design.net_of(predecessor, "Q"), output])
        predecessor_words = place[predecessor][1]
        lines = place[predecessor][0]["lines"]
        entry = ["flop", name.replace("[", "\\[").replace("]", "\\]"), tree, predecessor_words[3], predecessor_words[4]]
        lines.insert(lines.index(predecessor_words) + 1, entry)
        place[name] = (place[predecessor][0], entry)
        report.append(f"added {name} after {predecessor} in chain {chain['header'][1]}")

    for cell in patch["cells"]:
        design.cells[cell["name"]] = (cell["type"], {})
        design.order.append(cell["name"])
        for pin, net in cell["outputs"].items():
            new_nets[net] = design.fresh(net)
            design.connect(cell["name"], pin, new_nets[net])

    def resolve(reference):
        if reference[0] == "new":
            return new_nets[reference[1]]
        if reference[0] == "pin":
            if reference[1] not in design.cells:
                sys.exit(f"eco_apply: FAIL {reference[1]} is not in the layout")
            return design.net_of(reference[1], reference[2])
        if reference[1] not in design.inputs:
            sys.exit(f"eco_apply: FAIL a cone reads the port {reference[1]}, which the layout lacks")
        return reference[1]

    for cell in patch["cells"]:
        for pin, reference in cell["inputs"].items():
            design.connect(cell["name"], pin, resolve(reference))
    for target in patch["targets"]:
        cell, pin = target["cell"], target["pin"]
        if cell not in design.cells:
            sys.exit(f"eco_apply: FAIL {cell} is not in the layout")
        kind = design.cells[cell][0]
        if kind.startswith("sg13g2_IOPad"):
            driver = design.driver.get(design.cells[cell][1].get(pin))
            if driver and driver[0].startswith("scan_out_mux_"):
                cell, pin = driver[0], "A0"
        old = design.connect(cell, pin, resolve(target["ref"]))
        if old is not None:
            touched.add(old)

    for name in patch["removed"]:
        if name not in place:
            sys.exit(f"eco_apply: FAIL removed flop {name} is in no chain")
        successor = design.scan_successor(name)
        if successor is None:
            sys.exit(f"eco_apply: FAIL removed flop {name} ends its chain")
        design.connect(successor[0], successor[1], design.net_of(name, "SCD"))
        chain, words = place.pop(name)
        chain["lines"].remove(words)
        touched.update(design.remove(name))
        report.append(f"removed {name} from chain {chain['header'][1]}")

    swept = design.sweep(touched)
    design.write(args.out)
    write_edits(args.edits, original, design)
    write_chains(args.chains_out, chains)
    sizes = [len([words for words in chain["lines"] if words[0] == "flop"]) for chain in chains]
    with open(args.report, "w") as out:
        out.write(f"eco_apply: {len(patch['cells']) + len(patch['added'])} cells added, "
                  f"{len(swept) + len(patch['removed'])} removed, chains of {min(sizes)} to {max(sizes)} flops\n")
        for line in report:
            out.write(line + "\n")
        for cell in sorted(swept):
            out.write(f"swept {cell}\n")
    print(open(args.report).readline().rstrip())


if __name__ == "__main__":
    main()
