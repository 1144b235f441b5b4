#!/usr/bin/env python3
"""Runs the ECO patch scripts on a small netlist pair whose change is known.

In the new netlist the first flop's cone is rebuilt from other gates with the same function, the second
flop's cone computes the complement, and a third flop is added. Only the second flop's data pin may count as
changed. With --bad the expectation is turned round, and the check must fail.
"""
import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPTS = os.path.join(HERE, "..", "..", "scripts")


def run(script, *words):
    return subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *words], capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failures = []

    def patch(new, name):
        result = run("eco_patch.py", "--old", os.path.join(HERE, "old.v"), "--new", os.path.join(HERE, new),
                     "--lef", *args.lef, "--liberty", *args.liberty,
                     "--out", os.path.join(args.out, name + ".json"), "--report", os.path.join(args.out, name + ".txt"))
        return result

    expected = [] if args.bad else ["u.second$_DFF_PN0_/D"]
    result = patch("new.v", "changed")
    if result.returncode != 0:
        failures.append(f"the patch of a known change did not run: {result.stdout}{result.stderr}")
    else:
        lines = open(os.path.join(args.out, "changed.txt")).read().splitlines()
        changed = sorted(line.split()[1] for line in lines if line.startswith("changed "))
        added = sorted(line.split()[1] for line in lines if line.startswith("added "))
        if changed != expected:
            failures.append(f"changed pins {changed}, expected {expected}")
        if added != ["u.third$_DFF_PN0_"]:
            failures.append(f"new flops {added}, expected the third flop")

    result = patch("old.v", "same")
    if result.returncode != 0 or "0 changed pins, 0 new flops, 0 removed flops" not in result.stdout:
        failures.append(f"a netlist against itself: {result.stdout.strip()}")

    result = patch("assign.v", "assign")
    if result.returncode == 0 or "assign statements are not handled" not in result.stdout + result.stderr:
        failures.append("a netlist with an assign statement was taken")

    result = run("eco_apply.py", "--patch", os.path.join(args.out, "changed.json"),
                 "--netlist", os.path.join(HERE, "routed.v"), "--chains", os.path.join(HERE, "chains.txt"),
                 "--lef", *args.lef, "--out", os.path.join(args.out, "patched.v"),
                 "--edits", os.path.join(args.out, "edits.tcl"), "--chains-out", os.path.join(args.out, "chains.txt"),
                 "--report", os.path.join(args.out, "apply.txt"))
    if result.returncode != 0:
        failures.append(f"the patch did not apply: {result.stdout}{result.stderr}")
    else:
        sys.path.insert(0, SCRIPTS)
        from eco_patch import read_netlist
        cells, _, _ = read_netlist(os.path.join(args.out, "patched.v"))
        third = cells.get("u.third$_DFF_PN0_")
        second = cells["u.second$_DFF_PN0_"][1]
        if not third or third[0] != "sg13g2_sdfrbp_1":
            failures.append("the new flop is not a scan flop")
        elif third[1].get("SCD") != "q1" or second.get("SCD") != third[1].get("Q") or third[1].get("CLK") != "clk_leaf":
            failures.append("the new flop is not stitched after the first flop on its clock leaf")
        if "g3" in cells:
            failures.append("the old cone of the second flop was not removed")
        order = [line.split()[1] for line in open(os.path.join(args.out, "chains.txt")) if line.startswith("flop")]
        if order != ["u.first$_DFF_PN0_", "u.third$_DFF_PN0_", "u.second$_DFF_PN0_"]:
            failures.append(f"chain order {order}")

    for failure in failures:
        print(f"eco_patch_check: FAIL {failure}")
    print(f"eco_patch_check: {'PASS' if not failures else f'{len(failures)} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
