#!/usr/bin/env python3
"""Write the nominal, maximum and minimum RC parasitics from one nominal extraction, as sign-off does.

The kit's reference extraction rules hold a nominal model only. Sign-off scales every capacitance of
that extraction by 1.12 for its maximum RC corner and by 0.88 for its minimum RC corner, through the
file's C_UNIT, and keeps the resistances; this does the same. Where a name holds a slash, the divider
becomes '|', as sign-off writes it, since the layout is flat.
"""

import argparse
import pathlib
import re
import sys

SCALES = {"nom": 1.0, "max": 1.12, "min": 0.88}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nominal", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path, help="folder")
    parser.add_argument("--design", default="dvt_chip")
    args = parser.parse_args()
    text = args.nominal.read_text()
    if text.count("*C_UNIT 1 PF") != 1 or "*D_NET" not in text:
        raise SystemExit(f"views_spef: {args.nominal} has no nominal C_UNIT line or no net")
    nets = text.count("\n*D_NET ")
    head = text[:text.index("*D_NET")]
    if re.search(r"^\*\d+ \S*[^\\\s]/", head, re.M):
        text = text.replace("*DIVIDER /", "*DIVIDER |", 1)
    for corner, scale in SCALES.items():
        path = args.out / f"{args.design}_{corner}.spef"
        path.write_text(text.replace("*C_UNIT 1 PF", f"*C_UNIT {scale:g} PF", 1))
        print(f"views_spef: {path}, {nets} nets, capacitance x {scale:g}")


if __name__ == "__main__":
    sys.exit(main())
