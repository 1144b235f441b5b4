#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of the same design.

Every input pin of a register, clock gate, macro or pad is compared by the function of its input cone,
over the outputs of registers, macros and pads as shared inputs: both netlists become one and-inverter
graph, SAT sweeping merges the nodes it proves equal, and a pin whose two cones end on the same node is
unchanged. A pin that the sweep leaves apart counts as changed, so an undecided pair only makes the patch
larger. For each changed pin, and for each new register, the new netlist's cone is written out as cells to
create, with its leaves named by the register, macro or pad pin that drives them. scripts/eco_apply.py
turns the patch into edits of the routed database.
"""
import argparse
import json
import hashlib
import os
import re
import struct
import subprocess
import sys
import tempfile

SEQUENTIAL = re.compile(r"^(sg13g2_(s?dfr|dl|lgcp|slgcp|sdl|IOPad|sighold)|RM_IHPSG13)")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
DRIVE = re.compile(r"_\d+$")
FLOP = re.compile(r"^sg13g2_dfrbpq?_\d+$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|[{},]")


def lef_pins(paths):
    """output pins of every macro in the LEF files"""
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def split_expression(text):
    """net names of a port expression, most significant bit first"""
    tokens = [token for token in TOKEN.findall(text) if token not in "{},"]
    nets = []
    for token in tokens:
        if "'" in token:
            width, value = token.split("'")
            base = value[0]
            digits = value[1:].replace("_", "")
            if base != "b":
                raise ValueError(f"constant {token} not in binary")
            nets.extend(f"1'b{bit}" for bit in digits.rjust(int(width), "0"))
        else:
            nets.append(token.rstrip() if not token.startswith("\\") else token[1:])
    return nets


def read_netlist(path):
    """cells by name as (type, {pin: net}), and the input and output ports"""
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    inputs, outputs = set(), set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind == "input" else outputs).update(bits)
    if re.search(r"^\s*assign\b", body, re.M):
        raise ValueError(f"{path}: assign statements are not handled")
    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\((.*?)\);", body,
                             re.M | re.S):
        kind, name, ports = match.groups()
        if kind in ("wire", "input", "output", "inout", "module"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", ports):
            nets = split_expression(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        cells[name] = (kind, pins)
    return cells, inputs, outputs


def liberty_functions(paths):
    """output functions of the combinational cells"""
    functions = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


class Graph:
    """and-inverter graph with structural hashing; literal 0 is false, 1 true"""

    def __init__(self):
        self.inputs = {}
        self.nodes = []
        self.table = {}
        self.count = 1

    def input(self, name):
        if name not in self.inputs:
            self.inputs[name] = 2 * self.count
            self.nodes.append(None)
            self.count += 1
        return self.inputs[name]

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == (b ^ 1):
            return 0
        if a == 1 or a == b:
            return b
        key = (a, b)
        if key not in self.table:
            self.table[key] = 2 * self.count
            self.nodes.append(key)
            self.count += 1
        return self.table[key]

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))

    def expression(self, text, values):
        tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()']", text)
        position = 0

        def primary():
            nonlocal position
            token = tokens[position]
            position += 1
            if token == "!":
                return primary() ^ 1
            if token == "(":
                value = alternatives()
                position += 1
            elif token in ("0", "1"):
                value = int(token)
            else:
                value = values[token]
            while position < len(tokens) and tokens[position] == "'":
                position += 1
                value ^= 1
            return value

        def product():
            nonlocal position
            value = primary()
            while position < len(tokens) and tokens[position] in ("*", "^"):
                operator = tokens[position]
                position += 1
                other = primary()
                value = self.conj(value, other) if operator == "*" else self.xor(value, other)
            return value

        def alternatives():
            nonlocal position
            value = product()
            while position < len(tokens) and tokens[position] == "+":
                position += 1
                value = self.disj(value, product())
            return value

        return alternatives()

    def write(self, path, outputs):
        """binary AIGER: inputs first, then the and nodes in the order made"""
        count_inputs = len(self.inputs)
        number = {}
        next_input = 1
        next_node = count_inputs + 1
        for index, node in enumerate(self.nodes, start=1):
            if node is None:
                number[index] = next_input
                next_input += 1
            else:
                number[index] = next_node
                next_node += 1

        def renumber(literal):
            return literal if literal < 2 else 2 * number[literal >> 1] + (literal & 1)

        count_nodes = len(self.nodes) - count_inputs
        with open(path, "wb") as out:
            out.write(f"aig {count_inputs + count_nodes} {count_inputs} 0 {len(outputs)} {count_nodes}\n".encode())
            for literal in outputs:
                out.write(f"{renumber(literal)}\n".encode())
            data = bytearray()
            for index, node in enumerate(self.nodes, start=1):
                if node is None:
                    continue
                left = 2 * number[index]
                high, low = sorted((renumber(node[0]), renumber(node[1])), reverse=True)
                for delta in (left - high, high - low):
                    while delta & ~0x7F:
                        data.append((delta & 0x7F) | 0x80)
                        delta >>= 7
                    data.append(delta)
            out.write(bytes(data))


def read_outputs(path):
    with open(path, "rb") as aiger:
        header = aiger.readline().split()
        if header[0] != b"aig":
            raise ValueError(f"{path}: not a binary AIGER file")
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            aiger.readline()
        return [int(aiger.readline()) for _ in range(outputs)]


class Netlist:
    def __init__(self, path, outputs_of):
        self.cells, self.inputs, self.outputs = read_netlist(path)
        self.outputs_of = outputs_of
        self.driver = {}
        self.loads = {}
        for name, (kind, pins) in self.cells.items():
            if kind not in outputs_of:
                raise ValueError(f"{path}: no LEF view of {kind}")
            for pin, net in pins.items():
                if self.is_output(kind, pin):
                    if net in self.driver:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}
        self.literals = {}

    def is_output(self, kind, pin):
        return pin.split("[")[0] in self.outputs_of[kind] or pin in self.outputs_of[kind]

    def is_leaf_cell(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def inputs_of(self, name):
        kind, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if not self.is_output(kind, pin))

    def sinks(self):
        result = {}
        for name, (kind, pins) in self.cells.items():
            if self.is_leaf_cell(name):
                for pin, net in self.inputs_of(name):
                    result[(name, pin)] = net
        return result

    def signature(self, net):
        """structural hash of the cone that drives net"""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.memo[current] = "const" + current
                stack.pop()
                continue
            if current not in self.driver:
                self.memo[current] = "port:" + current if current in self.inputs else "open:" + current
                stack.pop()
                continue
            cell, pin = self.driver[current]
            kind = self.cells[cell][0]
            if self.is_leaf_cell(cell):
                self.memo[current] = f"leaf:{cell}/{pin}"
                stack.pop()
                continue
            missing = [input_net for _, input_net in self.inputs_of(cell) if input_net not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if BUFFER.match(kind):
                self.memo[current] = self.memo[self.inputs_of(cell)[0][1]]
            else:
                text = DRIVE.sub("", kind) + "." + pin + "(" + ",".join(
                    f"{input_pin}={self.memo[input_net]}" for input_pin, input_net in self.inputs_of(cell)) + ")"
                self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def literal(self, net, graph, functions, tag):
        """graph literal of net; leaves are shared inputs, open nets are the netlist's own"""
        memo = self.literals
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current.startswith("1'b"):
                memo[current] = int(current[3])
                stack.pop()
                continue
            if current not in self.driver:
                memo[current] = graph.input("port:" + current if current in self.inputs else f"open:{tag}:" + current)
                stack.pop()
                continue
            cell, pin = self.driver[current]
            kind, pins = self.cells[cell]
            if self.is_leaf_cell(cell):
                memo[current] = graph.input(f"leaf:{cell}/{pin}")
                stack.pop()
                continue
            missing = [input_net for _, input_net in self.inputs_of(cell) if input_net not in memo]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: memo[input_net] for input_pin, input_net in self.inputs_of(cell)}
            for output_pin, output_net in pins.items():
                if self.is_output(kind, output_pin) and output_net not in memo:
                    memo[output_net] = graph.expression(functions[kind][output_pin], values)
            stack.pop()
        return memo[net]

    def cone(self, net, cells):
        """combinational cells that drive net, added to cells"""
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in self.driver:
                continue
            cell, _ = self.driver[current]
            if self.is_leaf_cell(cell) or cell in cells:
                continue
            cells.add(cell)
            stack.extend(input_net for _, input_net in self.inputs_of(cell))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--out", required=True, help="the patch, as JSON")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs_of = lef_pins(args.lef)
    old = Netlist(args.old, outputs_of)
    new = Netlist(args.new, outputs_of)
    old_sinks = old.sinks()
    new_sinks = new.sinks()

    old_leaves = {name for name in old.cells if old.is_leaf_cell(name)}
    new_leaves = {name for name in new.cells if new.is_leaf_cell(name)}
    removed = sorted(old_leaves - new_leaves)
    added = sorted(new_leaves - old_leaves)
    for name in added:
        if not FLOP.match(new.cells[name][0]):
            sys.exit(f"eco_patch: FAIL new cell {name} is a {new.cells[name][0]}, and only new flops are handled")
    for name in removed:
        if not FLOP.match(old.cells[name][0]):
            sys.exit(f"eco_patch: FAIL removed cell {name} is a {old.cells[name][0]}, and only flops are handled")

    functions = liberty_functions(args.liberty)
    graph = Graph()
    compared = []
    outputs = []
    for key, net in sorted(new_sinks.items()):
        if key[0] in added:
            continue
        if key not in old_sinks:
            sys.exit(f"eco_patch: FAIL pin {key[0]}/{key[1]} is new on a kept cell")
        if new.signature(net) == old.signature(old_sinks[key]):
            continue
        compared.append(key)
        outputs.append(old.literal(old_sinks[key], graph, functions, "old"))
        outputs.append(new.literal(net, graph, functions, "new"))
    changed = []
    if compared:
        with tempfile.TemporaryDirectory() as folder:
            before = os.path.join(folder, "cones.aig")
            after = os.path.join(folder, "swept.aig")
            graph.write(before, outputs)
            result = subprocess.run([args.abc, "-c", f"read {before}; strash; fraig; write_aiger {after}"],
                                    capture_output=True, text=True)
            if result.returncode != 0 or not os.path.exists(after):
                sys.exit(f"eco_patch: FAIL the sweep did not run: {result.stdout[-500:]} {result.stderr[-500:]}")
            swept = read_outputs(after)
        if len(swept) != len(outputs):
            sys.exit("eco_patch: FAIL the sweep returned another number of outputs")
        for index, key in enumerate(compared):
            if swept[2 * index] != swept[2 * index + 1]:
                changed.append(key)
    print(f"eco_patch: {len(compared)} pins differ in structure, {len(compared) - len(changed)} of them proved equal")
    for key in changed:
        if key[1] == "CLK" or new.cells[key[0]][0].startswith(("sg13g2_IOPad", "RM_")) and "CLK" in key[1]:
            sys.exit(f"eco_patch: FAIL the clock of {key[0]} changed")

    # new cones: the changed pins and every input of a new flop but its clock
    cone = set()
    targets = [(key, new_sinks[key]) for key in changed]
    for name in added:
        for pin, net in new.inputs_of(name):
            if pin != "CLK":
                targets.append(((name, pin), net))
    for _, net in targets:
        new.cone(net, cone)

    def reference(net):
        if net.startswith("1'b"):
            raise ValueError(f"constant {net} on a cone pin")
        if net in new.driver:
            cell, pin = new.driver[net]
            if cell in cone:
                return ["new", net]
            return ["pin", cell, pin]
        if net in new.inputs:
            return ["port", net]
        raise ValueError(f"net {net} has no driver")

    patch = {"removed": removed, "added": [], "cells": [], "targets": []}
    for name in added:
        clock = new.cells[name][1]["CLK"]
        siblings = [load for load, pin in new.loads.get(clock, []) if pin == "CLK" and load in old.cells
                    and FLOP.match(new.cells[load][0])]
        if not siblings:
            sys.exit(f"eco_patch: FAIL new flop {name} shares its clock net with no kept flop")
        sibling = max(siblings, key=lambda other: (len(os.path.commonprefix([other, name])), other))
        patch["added"].append({"name": name, "sibling": sibling})
    for name in sorted(cone):
        kind, pins = new.cells[name]
        patch["cells"].append({
            "name": "eco_" + name.strip("_"), "type": kind,
            "outputs": {pin: net for pin, net in sorted(pins.items()) if new.is_output(kind, pin)},
            "inputs": {pin: reference(net) for pin, net in new.inputs_of(name)}})
    for (name, pin), net in targets:
        patch["targets"].append({"cell": name, "pin": pin, "ref": reference(net)})
    with open(args.out, "w") as out:
        json.dump(patch, out, indent=1)
    with open(args.report, "w") as report:
        report.write(f"eco_patch: {len(changed)} changed pins, {len(added)} new flops, {len(removed)} removed flops, "
                     f"{len(cone)} cells in the new cones\n")
        for name, pin in changed:
            report.write(f"changed {name}/{pin}\n")
        for name in added:
            report.write(f"added {name}\n")
        for name in removed:
            report.write(f"removed {name}\n")
    print(open(args.report).readline().rstrip())


if __name__ == "__main__":
    main()
