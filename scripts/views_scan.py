#!/usr/bin/env python3
"""Trace the scan chains of the routed netlist and write the chain list of the hand-off views.

Each chain is followed from its scan-in pad, from each element's output through buffers and inverters to
the one scan input it reaches (a scan flop's SCD, a lockup latch's D, or the test_mode multiplexer in
front of the scan-out pad), until the scan-out pad. Each element's clock is the one the timer gives its
clock pin in the shift mode (the session that writes that mode's SDC lists them); the clock ports that
reach the pin through the netlist must include it. The traced chains are then compared with the chain
list of the scan stitch, element by element, and the list gets the test-mode setup of the specification
(Test, Scan, table "Pins in the scan modes"). Any disagreement or anything not understood fails.
"""

import argparse
import collections
import pathlib
import re
import sys

BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([().,;\[\]:{}])")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


class Netlist:
    def __init__(self, path, directions):
        self.instances = {}  # name -> (master, {pin: net})
        self.loads = collections.defaultdict(list)  # net -> [(instance, pin)]
        self.driver = {}  # net -> (instance, pin)
        self.ports = {}
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
        tokens = [next(group for group in found.groups() if group is not None) for found in TOKEN.finditer(text + " ")]
        statements, current = [], []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        top = None
        for words in statements:
            if not words:
                continue
            if words[0] == "module":
                if top:
                    raise SystemExit(f"views_scan: {path} holds more than one module")
                top = words[1]
                continue
            if words[0] == "endmodule":
                words = words[1:]
                if not words:
                    continue
            if words[0] in ("input", "output", "inout"):
                self.ports.update({name: words[0] for name in self.declared(words[1:])})
                continue
            if words[0] in ("wire", "supply0", "supply1"):
                continue
            if words[0] == "assign":
                raise SystemExit(f"views_scan: {path}: assign statements are not followed: {' '.join(words[:8])}")
            master, name, rest = words[0], words[1], words[2:]
            if rest[:1] != ["("] or rest[-1:] != [")"]:
                raise SystemExit(f"views_scan: {path}: statement not understood: {' '.join(words[:12])}")
            pins = self.connections(rest[1:-1], name)
            for pin, net in list(pins.items()):
                if net.startswith("{"):
                    # a bus pin joined to a concatenation, most significant bit first
                    items = self.items(net[1:-1])
                    bits = sorted((int(found[1]) for other in directions.get(master, {})
                                   if (found := re.fullmatch(re.escape(pin) + r"\[(\d+)\]", other))), reverse=True)
                    del pins[pin]
                    if len(bits) == len(items):
                        pins.update({f"{pin}[{bit}]": item for bit, item in zip(bits, items)})
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if re.fullmatch(r"\d+'[bBhHdDoO]\w+|\d+", net):
                    continue  # a constant
                way = directions.get(master, {}).get(pin)
                if way is None:
                    raise SystemExit(f"views_scan: no direction for {master}/{pin} in the cells' LEF")
                if way in ("OUTPUT", "INOUT") and master.startswith("sg13g2_IOPad") and pin == "pad":
                    self.loads[net].append((name, pin))  # a pad's bond side faces the port
                elif way == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"views_scan: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if top is None:
            raise SystemExit(f"views_scan: {path} holds no module")
        self.top = top

    @staticmethod
    def items(text):
        parts, depth, current = [], 0, ""
        for char in text:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += (char == "{") - (char == "}")
            current += char
        return parts + ([current] if current else [])

    @staticmethod
    def declared(words):
        names = [word for word in words if re.match(r"^[A-Za-z_\\]", word)]
        return names

    @staticmethod
    def connections(words, instance):
        pins, at = {}, 0
        while at < len(words):
            if words[at] == ",":
                at += 1
                continue
            if words[at] != "." or words[at + 2] != "(":
                raise SystemExit(f"views_scan: connection of {instance} not understood near {' '.join(words[at:at + 6])}")
            pin, at = words[at + 1], at + 3
            depth, expression = 1, []
            while depth:
                token = words[at]
                depth += (token == "(") - (token == ")")
                if depth:
                    expression.append(token)
                at += 1
            if expression:
                pins[pin] = "".join(expression)
        return pins

    def pin(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def master(self, instance):
        return self.instances[instance][0]

    def forward(self, net):
        """(instance, pin, inverted) of every load reached from the net through buffers and inverters."""
        found, seen, queue = [], set(), [(net, False)]
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                master = self.master(instance)
                if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    out = self.pin(instance, "X" if BUFFER.match(master) else "Y")
                    if out:
                        queue.append((out, inverted ^ bool(INVERTER.match(master))))
                else:
                    found.append((instance, pin, inverted))
        return found

    def clock_ports(self, net, depth=0):
        """The input ports whose pads reach the net through the clock tree's cells, gates and muxes."""
        reached, seen, queue = set(), set(), [net]
        while queue:
            net = queue.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            if re.sub(r"\[\d+\]$", "", net) in self.ports:
                reached.add(net)
                continue
            if net not in self.driver:
                continue
            instance, pin = self.driver[net]
            master, pins = self.instances[instance]
            if master.startswith("sg13g2_IOPad"):
                queue.append(pins.get("pad"))
            elif CLOCK_GATE.match(master):
                queue.append(pins.get("CLK"))
            elif master.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dl", "sg13g2_tie", "RM_")):
                continue  # a register, a latch or a tie starts no clock here
            else:
                queue.extend(net for name, net in pins.items() if name != pin and self.direction(master, name) == "INPUT")
        return reached

    directions = {}

    def direction(self, master, pin):
        return Netlist.directions.get(master, {}).get(pin)


def read_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin:
                directions[macro][pin] = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_listed(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 6:
            chains.append({"index": int(words[1]), "in": words[2], "out": words[3], "length": int(words[4]),
                           "lockups": int(words[5]), "elements": []})
        elif words[0] == "flop" and len(words) >= 3 and chains:
            chains[-1]["elements"].append(("flop", words[1].replace("\\", ""), words[2]))
        elif words[0] == "lockup" and len(words) >= 3 and chains:
            chains[-1]["elements"].append(("lockup", words[1].replace("\\", ""), words[2]))
        else:
            raise SystemExit(f"views_scan: {path}:{number}: line not understood: {line}")
    return chains


def read_clocks(path):
    clocks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) not in (1, 2):
            raise SystemExit(f"views_scan: {path}:{number}: line not understood: {line}")
        clocks[words[0].replace("\\", "")] = words[1].split(",") if len(words) == 2 else []
    return clocks


def read_setup(path, title="Pins in the scan modes"):
    """The rows of the specification's list-table of that title."""
    lines = path.read_text().splitlines()
    start = next((at for at, line in enumerate(lines) if line.strip() == f".. list-table:: {title}"), None)
    if start is None:
        raise SystemExit(f"views_scan: {path} has no table '{title}'")
    rows, at = [], start + 1
    while at < len(lines) and (not lines[at].strip() or lines[at].startswith(" ")):
        text = lines[at].strip()
        if text.startswith("* - "):
            rows.append([text[4:]])
        elif text == "* -":
            rows.append([""])
        elif text.startswith("- ") and rows:
            rows[-1].append(text[2:])
        elif text == "-" and rows:
            rows[-1].append("")
        elif text and rows and not text.startswith(":"):
            rows[-1][-1] += " " + text
        at += 1
    if len(rows) < 2 or any(len(row) != len(rows[0]) for row in rows):
        raise SystemExit(f"views_scan: the table '{title}' of {path} is not understood")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--lef", type=pathlib.Path, nargs="+", required=True, help="the cells' and pads' LEF")
    parser.add_argument("--clocks", type=pathlib.Path, required=True, help="register clock pins and their clocks in shift mode")
    parser.add_argument("--listed", type=pathlib.Path, required=True, help="the scan stitch's chain list")
    parser.add_argument("--spec", type=pathlib.Path, required=True, help="the specification's test section")
    parser.add_argument("--sdc", type=pathlib.Path, required=True, help="the shift mode's constraints as written")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    Netlist.directions = read_directions(args.lef)
    netlist = Netlist(args.netlist, Netlist.directions)
    clocks = read_clocks(args.clocks)
    listed = read_listed(args.listed)
    setup = read_setup(args.spec)

    # pads by port
    pad_of = {}
    for name, (master, pins) in netlist.instances.items():
        if master.startswith("sg13g2_IOPad") and re.sub(r"\[\d+\]$", "", pins.get("pad", "")) in netlist.ports:
            pad_of[pins["pad"]] = name
    test_mode = netlist.pin(pad_of["test_mode"], "p2c") if "test_mode" in pad_of else None
    if test_mode is None:
        raise SystemExit("views_scan: no test_mode pad")
    test_mode_loads = {(instance, pin) for instance, pin, _ in netlist.forward(test_mode)}

    def reaches_pad(instance, pad):
        return any(load == pad and pin == "c2p" for load, pin, _ in netlist.forward(netlist.pin(instance, "X")))

    def element_clock(instance, pin):
        key = f"{instance}/{pin}"
        timer = clocks.get(key)
        if timer is None:
            fail(f"{key} is not among the register clock pins of the shift mode")
            return "?"
        if len(timer) != 1:
            fail(f"{key} has {len(timer)} clocks in the shift mode ({','.join(timer) or 'none'})")
            return ",".join(timer) or "none"
        structural = netlist.clock_ports(netlist.pin(instance, pin))
        if timer[0] not in structural:
            fail(f"{key}: the shift mode's clock {timer[0]} does not reach it through the netlist ({','.join(sorted(structural))})")
        return timer[0]

    traced = []
    for index in range(len(listed)):
        scan_in, scan_out = f"pc_data[{index}]", f"pb_data[{index}]"
        if scan_in not in pad_of or scan_out not in pad_of:
            fail(f"chain {index}: no pad for {scan_in} or {scan_out}")
            continue
        net, elements, inverted, ended = netlist.pin(pad_of[scan_in], "p2c"), [], False, False
        for _ in range(100000):
            sinks = [(instance, pin, inv) for instance, pin, inv in netlist.forward(net)
                     if (pin == "SCD" and netlist.master(instance).startswith("sg13g2_sdf"))
                     or (pin == "D" and netlist.master(instance).startswith("sg13g2_dllrq"))
                     or (pin == "A1" and netlist.master(instance).startswith("sg13g2_mux2") and reaches_pad(instance, pad_of[scan_out]))]
            if len(sinks) != 1:
                fail(f"chain {index}: after {elements[-1][1] if elements else scan_in} the scan path reaches {len(sinks)} scan inputs "
                     f"({', '.join(f'{i}/{p}' for i, p, _ in sinks[:4])})")
                break
            instance, pin, inv = sinks[0]
            inverted ^= inv
            master = netlist.master(instance)
            if master.startswith("sg13g2_mux2"):
                if (instance, "S") not in test_mode_loads:
                    fail(f"chain {index}: the multiplexer {instance} before {scan_out} is not selected by test_mode")
                ended = True
                break
            if master.startswith("sg13g2_dllrq"):
                elements.append(("lockup", instance, element_clock(instance, "GATE_N"), inverted))
            else:
                elements.append(("flop", instance, element_clock(instance, "CLK"), inverted))
            net = netlist.pin(instance, "Q")
            if net is None:
                fail(f"chain {index}: {instance} has no Q net")
                break
        if not ended:
            fail(f"chain {index}: does not reach {scan_out}")
        traced.append({"index": index, "in": scan_in, "out": scan_out, "elements": elements,
                       "length": sum(kind == "flop" for kind, *_ in elements),
                       "lockups": sum(kind == "lockup" for kind, *_ in elements), "inverted": inverted})

    # the scan stitch's list against the trace
    scan_flops = {name for name, (master, _) in netlist.instances.items() if master.startswith("sg13g2_sdf")}
    in_chains = [name for chain in traced for kind, name, *_ in chain["elements"] if kind == "flop"]
    if len(set(in_chains)) != len(in_chains):
        fail("a scan flop is in two chains")
    if set(in_chains) != scan_flops:
        fail(f"{len(scan_flops - set(in_chains))} scan flops of the netlist are in no chain")
    for chain, other in zip(traced, listed):
        same = [(kind, name) for kind, name, *_ in chain["elements"]] == [(kind, name) for kind, name, _ in other["elements"]]
        heads = (chain["in"], chain["out"], chain["length"], chain["lockups"]) == (other["in"], other["out"], other["length"], other["lockups"])
        clock_differs = [name for (kind, name, clock, _), (_, _, listed_clock) in zip(chain["elements"], other["elements"])
                         if kind == "flop" and clock != listed_clock]
        if not same or not heads:
            fail(f"chain {chain['index']}: the netlist's chain ({chain['length']} flops, {chain['lockups']} lockups) differs from the "
                 f"stitch's list ({other['length']} flops, {other['lockups']} lockups)")
        elif clock_differs:
            fail(f"chain {chain['index']}: {len(clock_differs)} flops on another clock than the stitch's list gives, first {clock_differs[0]}")
        else:
            print(f"PASS chain {chain['index']} {chain['in']} to {chain['out']}: {chain['length']} flops, {chain['lockups']} lockups, "
                  "as the stitch's list")
        if chain["inverted"]:
            print(f"NOTE chain {chain['index']} inverts between scan-in and scan-out")
    if len(traced) != len(listed):
        fail(f"{len(traced)} chains traced, {len(listed)} listed")

    # the setup against the shift mode's constraints: both system clocks at the tester's period
    sdc = args.sdc.read_text()
    for clock in ("core_clk", "io_clk"):
        period = re.search(rf"create_clock -name {clock} -period ([\d.]+)", sdc)
        if not period:
            fail(f"the shift mode's SDC has no clock {clock}")
        elif abs(1000.0 / float(period[1]) - 25.0) > 1e-6:
            fail(f"{clock} runs at {1000.0 / float(period[1]):.3f} MHz in the shift mode's SDC, the specification's table says 25 MHz")

    lines = [f"# Scan chains of {netlist.top}, traced on {args.netlist.as_posix()} by scripts/views_scan.py; do not edit.",
             f"# Clocks: the timer's in the shift mode ({args.clocks.as_posix()}). Compared with {args.listed.as_posix()}: "
             + ("the same chains, elements, order and clocks." if not failures else f"{len(failures)} differences (see the run's log)."),
             "# Order: shift order, from the scan-in pad to the scan-out pad; position 1 is nearest the scan-in pad.",
             "#",
             "# Test-mode setup (specification: Test, Scan, table 'Pins in the scan modes'):",
             "setup " + " | ".join(setup[0])]
    lines += ["setup " + " | ".join(cell.replace("``", "") or "-" for cell in row) for row in setup[1:]]
    for chain in traced:
        lines += ["", f"chain {chain['index']} scan_in {chain['in']} scan_out {chain['out']} length {chain['length']} "
                      f"lockups {chain['lockups']}" + (" inverted" if chain["inverted"] else "")]
        position = 0
        for kind, name, clock, inverted in chain["elements"]:
            if kind == "flop":
                position += 1
                lines.append(f"{position} flop {name} {clock}" + (" inverted" if inverted else ""))
            else:
                lines.append(f"- lockup {name} {clock}" + (" inverted" if inverted else ""))
    args.out.write_text("\n".join(lines) + "\n")
    flops = sum(chain["length"] for chain in traced)
    print(f"views_scan: {len(traced)} chains, {flops} flops, {sum(chain['lockups'] for chain in traced)} lockups, "
          f"{len(failures)} failed; written to {args.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
