#!/usr/bin/env python3
"""Finish the chip's LEF abstract: supply pins as INOUT, and the pad pins opened in the top metal's blockage.

The abstract from the layout tool blocks every routing layer over the die, and the pads' layer over the
pads' ring, pins included. On that layer the blockage is replaced by the whole die less each pin's
rectangles, in horizontal bands, so the seal ring's band at the edge is blocked too. The result is checked: the die outline against the DEF's, the number of pad rectangles,
every pin on the pads' layer, and no blockage rectangle overlapping a pin.
"""

import argparse
import pathlib
import re
import sys


def fail(message):
    raise SystemExit(f"views_lef: {message}")


def die_of_def(path):
    with open(path) as handle:
        units = None
        for line in handle:
            if found := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
                units = int(found[1])
            if found := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                if not units:
                    fail(f"{path} gives no units before DIEAREA")
                return [int(value) / units for value in found.groups()]
            if line.startswith("COMPONENTS"):
                break
    fail(f"{path} has no DIEAREA")


def subtract(box, holes):
    """box less the holes, as rectangles in horizontal bands."""
    x0, y0, x1, y1 = box
    ys = sorted({y0, y1} | {y for hole in holes for y in (hole[1], hole[3]) if y0 < y < y1})
    pieces = []
    for low, high in zip(ys, ys[1:]):
        cuts = sorted((max(h[0], x0), min(h[2], x1)) for h in holes if h[1] < high and h[3] > low and h[0] < x1 and h[2] > x0)
        at = x0
        for left, right in cuts:
            if left > at:
                pieces.append((at, low, left, high))
            at = max(at, right)
        if at < x1:
            pieces.append((at, low, x1, high))
    return pieces


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True, help="the routed DEF, for the die outline")
    parser.add_argument("--layer", default="TopMetal2", help="the pads' layer")
    parser.add_argument("--pads", type=int, default=90, help="bond pads expected")
    args = parser.parse_args()
    text = args.abstract.read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.M | re.S)
    if not macro:
        fail(f"{args.abstract} holds no MACRO")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro[2], re.M)
    die = die_of_def(args.def_file)
    if not size or [float(size[1]), float(size[2])] != [die[2] - die[0], die[3] - die[1]] or die[:2] != [0, 0]:
        fail(f"the abstract's size {size and size.groups()} is not the DEF's die {die}")

    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", macro[2], re.M | re.S)
    pads, supplies = [], []
    body = macro[2]
    for name, pin in pins:
        layers = set(re.findall(r"LAYER (\S+) ;", re.sub(r"ANTENNA.*", "", pin)))
        boxes = [tuple(map(float, box)) for box in re.findall(r"RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+) ;", pin)]
        if layers != {args.layer} or not boxes:
            fail(f"pin {name} is on {sorted(layers)}, not on {args.layer} alone")
        pads += boxes
        if re.search(r"USE (POWER|GROUND) ;", pin):
            supplies.append(name)
            fixed = pin.replace("DIRECTION INPUT ;", "DIRECTION INOUT ;")
            body = body.replace(f"  PIN {name}\n{pin}  END {name}\n", f"  PIN {name}\n{fixed}  END {name}\n")
    if len(pads) != args.pads:
        fail(f"{len(pads)} pad rectangles on {args.layer}, {args.pads} expected")

    obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    if not obs:
        fail("the abstract has no OBS")
    layers = re.findall(r"    LAYER (\S+) ;\n((?:\s+RECT [^\n]+\n)+)", obs[1])
    rebuilt, count = [], 0
    for layer, rects in layers:
        boxes = [tuple(map(float, box)) for box in re.findall(r"RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+) ;", rects)]
        if layer == args.layer:
            # the whole die, seal ring band included, less the pads
            boxes = subtract(tuple(die), pads)
            if any(overlaps(piece, pad) for piece in boxes for pad in pads):
                fail("a blockage rectangle still overlaps a pad")
        count += len(boxes)
        rebuilt.append(f"    LAYER {layer} ;\n" + "".join(f"     RECT  {b[0]:g} {b[1]:g} {b[2]:g} {b[3]:g} ;\n" for b in boxes))
    if args.layer not in [layer for layer, _ in layers]:
        fail(f"the abstract blocks nothing on {args.layer}")
    body = body.replace(obs[0], "  OBS\n" + "".join(rebuilt) + "  END\n")
    text = text.replace(macro[0], f"MACRO {macro[1]}\n{body}END {macro[1]}")
    text = "# Written by the layout tool's abstract writer and finished by scripts/views_lef.py.\n" + text
    args.out.write_text(text)
    print(f"views_lef: {args.out}: die {die[2]:g} x {die[3]:g} um, {len(pins)} pins ({len(supplies)} supplies) "
          f"on {len(pads)} pads on {args.layer}, {count} blockage rectangles on {len(layers)} layers")


if __name__ == "__main__":
    sys.exit(main())
