#!/usr/bin/env python3
import re
import sys
from pathlib import Path

GATE = re.compile(r"clk_gate\s+\w+\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
CLOCKED = re.compile(r"^(\s*)always_ff @\(posedge (\w+)")
LOAD = re.compile(r"^(\s*)(\w+) <= (.+);$")
LITERAL = re.compile(r"^\d+'[bdh]\w+$|^'0$")


def enabled(text, name):
    """Each register on a gated clock becomes a register on clk that loads when the gate's enable is high."""
    gates = {}
    for match in GATE.finditer(text):
        pins = dict(PIN.findall(match.group(1)))
        gates[pins["gated_clk"].strip()] = pins["enable"].strip()
    lines = []
    block = None
    loads = 0
    for line in text.splitlines():
        start = CLOCKED.match(line)
        if start and start.group(2) in gates:
            block = (start.group(1), gates[start.group(2)])
            line = line.replace(f"posedge {start.group(2)}", "posedge clk")
        elif block and line == block[0] + "end":
            block = None
        elif block:
            load = LOAD.match(line)
            if load and not LITERAL.match(load.group(3).strip()):
                indent, target, value = load.groups()
                line = f"{indent}{target} <= {block[1]} ? {value} : {target};"
                loads += 1
        lines.append(line)
    if not gates or not loads:
        raise SystemExit(f"{name}: no gated registers found")
    return "\n".join(lines) + "\n"


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    target.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[3:]:
        (target / name).write_text(enabled((source / name).read_text(), name))


if __name__ == "__main__":
    main()
