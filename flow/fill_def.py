"""The routed DEF with the GDS's metal fill as its FILLS section, so that the database that sign-off reads and
extracts holds the same fill shapes as the GDS.

    python3 flow/fill_def.py --gds dvt_chip.gds --def route.def --out final.def [--bad]

Reads the metal fill of flow/fill.py from the filled GDS: the boxes on the fill datatype (22) of Metal1 to
Metal5, TopMetal1 and TopMetal2 in the cells named fill_* that the top cell places (the macros' and pads' own
shapes are not read), and writes them as "- LAYER NAME RECT ( x1 y1 ) ( x2 y2 ) ;" ahead of END DESIGN, in the
DEF's units. Activ and GatPoly fill have no DEF layer and stay in the GDS alone. The platform's layer map
streams a DEF fill of each of these layers to the same GDS layer and datatype.

Checks, each printed as "fill_def: ..." (FAIL where broken, exit 1): the DEF has no FILLS section already, its
units are a whole multiple of the GDS's, every fill box lands on the DEF's grid, each of the seven layers has
fill, and the count written equals the count read. --bad drops one layer's boxes and must fail.
"""

import argparse
import sys
import time

try:
    import klayout.db as db
except ImportError:
    import pya as db

START = time.time()
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL = 22


def say(text):
    print(f"fill_def: {text} [{time.time() - START:.0f} s]", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def fill_boxes(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, wants one")
    top = tops[0]
    fill_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("fill_")]
    if not fill_cells:
        fail(f"{path} has no fill_* cells")
    found = {}
    for name, number in LAYERS.items():
        index = layout.find_layer(number, FILL)
        boxes = []
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_all_cells()
            shapes.select_cells(fill_cells)
            while not shapes.at_end():
                shape = shapes.shape()
                if not shape.is_box() and not (shape.is_polygon() and shape.polygon.is_box()):
                    fail(f"{name} fill shape {shape} in {layout.cell(shapes.cell_index()).name} is not a box")
                boxes.append(shape.bbox().transformed(shapes.trans()))
                shapes.next()
        found[name] = boxes
    return layout.dbu, top.name, found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bad", action="store_true", help="self-test: leave out Metal3's fill; the run must fail")
    args = parser.parse_args()

    dbu, top, found = fill_boxes(args.gds)
    read = sum(len(boxes) for boxes in found.values())
    say(f"read {args.gds}: top {top}, " + ", ".join(f"{name} {len(boxes)}" for name, boxes in found.items()))
    if args.bad:
        found["Metal3"] = []
        say("self-test: Metal3's fill left out, the checks below must fail")

    with open(args.def_in) as source:
        text = source.read()
    design = None
    units = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["DESIGN"] and design is None:
            design = words[1]
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
            break
    faults = []
    if design != top:
        faults.append(f"the DEF is of {design}, the GDS of {top}")
    if units is None:
        fail(f"{args.def_in} has no UNITS DISTANCE MICRONS")
    if "\nFILLS " in text:
        fail(f"{args.def_in} has a FILLS section already")
    scale = units * dbu
    if abs(scale - round(scale)) > 1e-9 or round(scale) < 1:
        fail(f"DEF units {units} a micron are not a whole multiple of the GDS's grid {dbu} um")
    scale = int(round(scale))
    end = text.rfind("END DESIGN")
    if end < 0:
        fail(f"{args.def_in} has no END DESIGN")

    lines, written = [], 0
    for name, boxes in found.items():
        if not boxes:
            faults.append(f"no {name} fill")
        for box in boxes:
            lines.append(f"- LAYER {name} RECT ( {box.left * scale} {box.bottom * scale} ) "
                         f"( {box.right * scale} {box.top * scale} ) ;\n")
        written += len(boxes)
    if written != read:
        faults.append(f"{written} boxes written of {read} read")
    with open(args.out, "w") as out:
        out.write(text[:end])
        out.write(f"FILLS {written} ;\n")
        out.writelines(lines)
        out.write("END FILLS\n\n")
        out.write(text[end:])
    say(f"wrote {args.out}: {written} fill boxes on {sum(1 for boxes in found.values() if boxes)} layers")
    for fault in faults:
        say(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    say("every check passes")


main()
