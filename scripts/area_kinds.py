#!/usr/bin/env python3
"""Word netlist of a unit with its operators gathered into one module for each kind.

    area_kinds.py UNIT OUT.v [-G NAME=VALUE]..

Yosys reads the unit, flattens it and maps its arrays to registers. Each operator then moves into the
module UNIT_kind_KIND of its kind, so that a synthesis that keeps those modules counts the cells of each
kind apart. Registers and clock gates stay in the unit's own module.
"""

import argparse
import glob
import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

KIND_OF = {
    "$add": "adders", "$sub": "adders", "$neg": "adders", "$alu": "adders", "$macc": "adders",
    "$mul": "multipliers",
    "$mux": "multiplexers", "$pmux": "multiplexers", "$bmux": "multiplexers", "$bwmux": "multiplexers",
    "$demux": "multiplexers", "$shiftx": "multiplexers",
    "$shl": "shifters", "$shr": "shifters", "$sshl": "shifters", "$sshr": "shifters", "$shift": "shifters",
    "$lt": "comparators", "$le": "comparators", "$gt": "comparators", "$ge": "comparators",
    "$eq": "comparators", "$ne": "comparators", "$eqx": "comparators", "$nex": "comparators",
}


def constant(bits):
    return all(bit in ("0", "1", "x", "z") for bit in bits)


def kind_of(cell):
    kind = KIND_OF.get(cell["type"])
    if not cell["type"].startswith("$") or "ff" in cell["type"] or "latch" in cell["type"]:
        return None
    if kind is None:
        return "other"
    # an equality against a constant is a decode of a case or table, and counts with the other logic
    if cell["type"] in ("$eq", "$ne", "$eqx", "$nex"):
        connections = cell["connections"]
        if constant(connections.get("A", [])) or constant(connections.get("B", [])):
            return "other"
    return kind


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit(f"area_kinds: yosys failed, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("unit")
    parser.add_argument("out")
    parser.add_argument("-G", dest="params", action="append", default=[])
    arguments = parser.parse_args()

    rtl = os.path.join(ROOT, "rtl")
    packages = sorted(glob.glob(os.path.join(rtl, "*_pkg.sv")))
    files = packages + sorted(path for path in glob.glob(os.path.join(rtl, "*.sv")) if path not in packages)
    stdcells = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib",
                            "sg13g2_stdcell_slow_1p08V_125C.lib")
    params = " ".join(f"-G {param}" for param in arguments.params)
    out = os.path.abspath(arguments.out)
    folder = os.path.dirname(out)
    os.makedirs(folder, exist_ok=True)
    words = os.path.join(folder, "words.json")

    # operators as words, arrays as registers
    yosys(f"read_liberty -lib {stdcells}; "
          f"read_slang -top {arguments.unit} {params} {' '.join(files)}; "
          f"hierarchy -top {arguments.unit}; proc; flatten; opt -full; wreduce; opt_clean; "
          f"memory; opt -full; wreduce; opt_clean; write_json {words}",
          os.path.join(folder, "words.log"))

    with open(words) as handle:
        design = json.load(handle)
    counts = {}
    for name, module in design["modules"].items():
        if module.get("attributes", {}).get("blackbox"):
            continue
        for cell in module["cells"].values():
            kind = kind_of(cell)
            if kind is None:
                continue
            cell.setdefault("attributes", {})["submod"] = f"{arguments.unit}_kind_{kind}"
            counts[kind] = counts.get(kind, 0) + 1
    tagged = os.path.join(folder, "tagged.json")
    with open(tagged, "w") as handle:
        json.dump(design, handle)

    yosys(f"read_json {tagged}; hierarchy -top {arguments.unit}; splitnets; submod; bwmuxmap; demuxmap; "
          f"opt_clean; write_verilog -noattr {out}",
          os.path.join(folder, "kinds.log"))
    print(" ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
