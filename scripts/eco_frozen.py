#!/usr/bin/env python3
"""Writes the [frozen] table of an ECO's sign-off configuration from the start and final layouts of the ECO.

The placement of every start cell is kept, but for the cells that the ECO removes (the old cones of changed
pins) and the few that legalisation moves aside. Each of these is named, so that the check holds every other
cell; fillers, and the diodes named like them, are not held by the check. With --check the
committed table must equal the one written now.
"""
import argparse
import re
import sys

FILL = "sg13g2_fill_"


def components(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        cells[name] = (master, place.groups() if place else None)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    # fillers and the diodes that the router names like them are not held by the check
    def held(name, master):
        return not master.startswith(FILL) and not name.startswith("FILLER")
    removed = sorted(name for name, (master, _) in start.items() if held(name, master) and name not in final)
    moved = sorted(name for name, (master, place) in start.items()
                   if held(name, master) and name in final and final[name][1] != place)
    # sign-off names cells as the netlist does, without the DEF's escapes
    names = ", ".join(f'"{name.replace(chr(92), "")}"' for name in removed + moved)
    table = f"""# written by scripts/eco_frozen.py from the start and final layouts of the release 1.2 ECO
[frozen]
start = "build/frozen/route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [{names}]
reason = "release 1.2 is an ECO on release 1.1's routed database: it removes the {len(removed)} cells of the old cones of the changed pins, and legalisation moves {len(moved)} cells by a few sites to make room"
"""
    if args.check:
        committed = open(args.out).read()
        if committed != table:
            print(f"eco_frozen: FAIL {args.out} differs from the ECO's layouts ({len(removed)} removed, {len(moved)} moved)")
            return 1
        print(f"eco_frozen: {args.out} matches the ECO ({len(removed)} removed, {len(moved)} moved)")
        return 0
    with open(args.out, "w") as out:
        out.write(table)
    print(f"eco_frozen: {len(removed)} removed, {len(moved)} moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
