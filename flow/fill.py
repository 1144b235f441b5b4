"""Density fill for the sealed die: Activ with GatPoly over it, Metal1 to Metal5, TopMetal1 and TopMetal2.

Run with the kit's KLayout setup (KIT_RUN in tools/tools.mk):
    klayout -n sg13g2 -zz -r flow/fill.py -rd input=sealed.gds -rd output=filled.gds
or with python3 and the klayout module: python3 flow/fill.py input=sealed.gds output=filled.gds
Options:
    -rd check_only=1  measure and check the input as it is, without filling and without output
    -rd bad=1         self-test: check the input with a set of broken fill boxes added; every check must fail

Where fill goes: inside the seal ring's inner edge less SEAL_MARGIN, and BLOCK_MARGIN away from every block. A
block is any cell placed in the top cell that is not a row cell (at most ROW_HEIGHT_MAX tall), a via or the seal
ring: the memories, the pad cells, the pad ring's fillers and corners, the bond pads. Their insides are not read.
Activ and GatPoly fill stay outside the rows (the row cells' bounding boxes, grown by the largest front-end
space); metal fill goes over the rows too, at its spaces from the drawn metal. The values follow the SG13G2 Layout
Rules (Rev. 0.4), sections 5.6 (Activ:filler), 5.9 (GatPoly:filler), 5.18 (Metal(n):filler), 5.23 and 5.26
(TopMetal1:filler, TopMetal2:filler), and the density limits that the kit's density deck checks (sections 5.6,
5.9, 5.16 to 5.18, 5.22, 5.25).

Each fill shape is a box in a cell of its own, placed by Cell.fill_region in passes from large to small boxes.
An Activ:filler box carries a GatPoly:filler box over it (the end cap of rule GFil.j), so both layers gain
density from the same room.

Checks at the end, each printed as a line "fill: ..." and FAIL where broken (the run then exits 1 and writes
its result to OUTPUT_failed.gds instead of the output):
  - density: drawn and fill together, over the whole die and in 800 x 800 um windows stepped by 400 um, with
    extra windows along the top and right edges, placed as the density deck places them;
  - the fill itself: minimum width, maximum extent, space between fill shapes, the GatPoly:filler end cap over
    Activ:filler, the 5 nm grid, nothing over a block, nothing outside the seal ring's inner edge less
    SEAL_MARGIN, no Activ or GatPoly fill over the rows.
The spaces from fill to the drawn layers are the main deck's rules (AFil.c/c1/d/e/j, GFil.d/e, MFil.c, TMnFil.c)
and are left to it.
"""

import math
import sys
import time

try:
    import pya as db
except ImportError:
    import klayout.db as db

START = time.time()


def setting(name, default=None):
    """A value given with -rd name=value to KLayout, or as name=value after the script for python3."""
    if name in globals():
        return globals()[name]
    for word in sys.argv[1:]:
        if word.startswith(name + "="):
            return word.split("=", 1)[1]
    return default


def say(text):
    print(f"fill: {text} [{time.time() - START:.0f} s]", flush=True)


def fail(text):
    print(f"fill: FAIL {text}", flush=True)
    sys.exit(1)


# GDS layers of the kit (layer, datatype)
ACTIV, GATPOLY, CONT, NWELL, NBULAY, PSD, NSD_BLOCK, SALBLOCK = (1, 0), (5, 0), (6, 0), (31, 0), (32, 0), (14, 0), (7, 21), (28, 0)
TRANS, PWELL_BLOCK, EDGESEAL, NO_METAL_FILL, ACTIV_MASK = (26, 0), (46, 21), (39, 0), (160, 0), (1, 20)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN, MASK, FILL, NOFILL, SLIT = 2, 20, 22, 23, 24
GRID = 0.005            # um, the drawing grid of every layer

SEAL_MARGIN = 5.0       # um inside the seal ring's inner edge (Seal.b keeps drawn Activ 4.9 um away)
BLOCK_MARGIN = 5.0      # um around blocks, at least every space below: their insides are not read
ROW_HEIGHT_MAX = 10.0   # um; taller cells are blocks

# Activ:filler box with a GatPoly:filler box centred over it, on a square pitch (AFil.a/a1/b, GFil.a/b/c/j)
FEOL_PITCH, ACTIV_BOX, GATPOLY_BOX, GATPOLY_FILL_SPACE = 5.0, 3.6, 4.0, 0.8
# spaces of Activ:filler (AFil.c1, AFil.c, AFil.d, AFil.e, AFil.i) and GatPoly:filler (GFil.d, GFil.e, GFil.f)
ACTIV_SPACES = {ACTIV: 0.42, ACTIV_MASK: 0.42, GATPOLY: 1.1, CONT: 1.1, NWELL: 1.0, NBULAY: 1.0, TRANS: 1.0,
                PWELL_BLOCK: 1.5}
GATPOLY_SPACES = {ACTIV: 1.1, ACTIV_MASK: 1.1, GATPOLY: 1.1, CONT: 1.1, PSD: 1.1, NSD_BLOCK: 1.1, SALBLOCK: 1.1,
                  NWELL: 1.1, NBULAY: 1.1, TRANS: 1.1}
# around the rows for Activ and GatPoly fill: the largest front-end space, so that the row cells need not be read
ROW_MARGIN = max(*ACTIV_SPACES.values(), *GATPOLY_SPACES.values())

# Metal(n):filler: width 1 to 5 um (MFil.a1/a2), 0.42 um apart (MFil.b), 0.42 um from Metal(n) (MFil.c),
# 1 um from TRANS (MFil.d). Boxes are (width, height, gap) in um, placed in passes from large to small; the bars
# run along the layer's routing direction. Metal3 to Metal5 are dense in the pad ring already: where their room
# is wider than OPEN (mostly outside the core), they get one sparse grid of boxes, and the passes fill the
# narrower rest. Metal1 and Metal2 get the passes everywhere.
METAL_SPACE, METAL_FILL_SPACE, METAL_TRANS_SPACE, METAL_GAP, OPEN = 0.42, 0.42, 1.0, 0.45, 10.0
HORIZONTAL = {"Metal1", "Metal3", "Metal5"}
SPARSE = {"Metal3": (4.0, 4.0, 2.5), "Metal4": (4.0, 4.0, 3.0), "Metal5": (4.0, 4.0, 3.0)}


def metal_passes(name):
    boxes = [(4.9, 4.9), (4.0, 5.0), (3.0, 5.0), (2.0, 5.0), (1.0, 5.0), (2.0, 2.0), (1.0, 3.0), (1.0, 1.0)]
    return [((height, width) if name in HORIZONTAL else (width, height)) + (METAL_GAP,) for width, height in boxes]


# TopMetal(n):filler: width 5 to 10 um (TMnFil.a/a1), 3 um apart (TMnFil.b), 3 um from TopMetal(n) (TMnFil.c),
# 4.9 um from TRANS (TMnFil.d); one sparse grid where the room is wide, as the drawn top metals meet their
# density alone
TOP_SPACE, TOP_FILL_SPACE, TOP_TRANS_SPACE = 3.0, 3.0, 4.9
TOP_SPARSE = (6.0, 6.0, 6.0)

# the fill's own rules for the checks: layer, minimum width, maximum extent, minimum space (um)
FILL_RULES = {
    "Activ:filler": ((1, FILL), 1.0, 5.0, 0.42),         # AFil.a1, AFil.a, AFil.b
    "GatPoly:filler": ((5, FILL), 0.7, 5.0, 0.8),        # GFil.b, GFil.a, GFil.c
    **{f"{name}:filler": ((number, FILL), 1.0, 5.0, 0.42) for name, number in METALS.items() if name.startswith("Metal")},
    **{f"{name}:filler": ((number, FILL), 5.0, 10.0, 3.0) for name, number in METALS.items() if name.startswith("Top")},
}
GATPOLY_END_CAP = 0.18  # GFil.j

# the density deck's limits (min, max) as fractions: global, and in any window of WINDOW um
WINDOW = 800.0
THREADS = 4             # of the density measurement
LIMITS = {
    "Activ": ((0.35, 0.55), (0.25, 0.65)),      # AFil.g/g1, AFil.g2/g3
    "GatPoly": ((0.15, 1.0), None),             # GFil.g
    "Metal1": ((0.35, 0.60), (0.25, 0.75)),     # M1.j/k, M1Fil.h/k
    **{f"Metal{n}": ((0.35, 0.60), (0.25, 0.75)) for n in range(2, 6)},  # Mn.j/k, MnFil.h/k
    "TopMetal1": ((0.25, 0.70), None),          # TM1.c/d
    "TopMetal2": ((0.25, 0.70), None),          # TM2.c/d
}


class Die:
    def __init__(self, path):
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells, wants one")
        self.top = tops[0]
        self.dbu = self.layout.dbu
        self.blocks, self.rows, self.dropped, self.a_row = db.Region(), db.Region(), {}, None
        seal = self.layer(EDGESEAL)
        kinds = {}
        for instance in self.top.each_inst():
            cell = instance.cell
            if cell.cell_index() not in kinds:
                if seal is not None and not cell.bbox(seal).empty():
                    kinds[cell.cell_index()] = "seal"
                elif cell.name.lower().startswith("via"):
                    kinds[cell.cell_index()] = "via"
                elif cell.dbbox().height() <= ROW_HEIGHT_MAX:
                    kinds[cell.cell_index()] = "row"
                else:
                    kinds[cell.cell_index()] = "block"
            kind = kinds[cell.cell_index()]
            if kind == "block":
                self.blocks.insert(instance.bbox())
            elif kind == "row":
                self.rows.insert(instance.bbox())
                self.a_row = self.a_row or instance.bbox()
        # the insides of blocks are never read: their boxes and margins keep all fill away; nor, for the
        # front end, the insides of the row cells
        self.skipped = [index for index, kind in kinds.items() if kind == "block"]
        self.row_cells = [index for index, kind in kinds.items() if kind == "row"]
        self.blocks.merge()
        self.rows.merge()
        self.counts = {kind: sum(1 for k in kinds.values() if k == kind) for kind in ("row", "via", "block", "seal")}
        self.inner = self.shapes(EDGESEAL).merged().holes().merged()
        if self.inner.is_empty():
            fail("no seal ring (EdgeSeal 39/0) with an inner edge in the top cell")
        if self.a_row is None:
            fail("no row cells in the top cell")

    def um(self, value):
        return int(round(value / self.dbu))

    def layer(self, spec):
        return self.layout.find_layer(*spec)

    def shapes(self, spec, rows=True):
        """The layer's shapes in the top cell and every cell below it but the blocks (and the rows), flat."""
        region, index = db.Region(), self.layer(spec)
        if index is not None:
            shapes = self.top.begin_shapes_rec(index)
            shapes.unselect_cells(self.skipped if rows else self.skipped + self.row_cells)
            region.insert(shapes)
        return region

    def spaced(self, spaces, rows=True):
        """The area within the given space of each layer's shapes."""
        out = db.Region()
        for spec, space in spaces.items():
            shapes = self.shapes(spec, rows)
            if not shapes.is_empty():
                out += shapes.sized(self.um(space))
        return out.merged()

    def fill_cell(self, name, boxes):
        if self.layout.has_cell(name):
            fail(f"the input already holds a cell {name}: fill it once")
        cell = self.layout.create_cell(name)
        for spec, box in boxes:
            cell.shapes(self.layout.layer(*spec)).insert(db.DBox(*box).to_itype(self.dbu))
        return cell

    def fill(self, region, cell, box, pitch_x, pitch_y, margin, space, layer):
        """Place cell wherever box fits in region, and return the room left, margin away from the boxes placed.
        Cell.fill_region cuts each polygon into the pieces that a box fits in and gives each piece a grid of its
        own, so boxes of two pieces may come closer than space, or touch: those boxes are left out. The room that
        it leaves may reach closer than margin to a corner of a box placed: that is taken off here."""
        scratch = self.layout.create_cell("fill_scratch")
        parts, untouched = db.Region(), db.Region()
        footprint = db.DBox(*box).to_itype(self.dbu)
        scratch.fill_region(region, cell.cell_index(), footprint, db.Vector(self.um(pitch_x), 0),
                            db.Vector(0, self.um(pitch_y)), None, parts, db.Vector(self.um(margin), self.um(margin)),
                            untouched)
        boxes = db.Region()
        boxes.insert(scratch.begin_shapes_rec(self.layout.layer(*layer)))
        boxes.merged_semantics = False
        close = boxes.sized(1).merged(False, 2) + boxes.merged().space_check(self.um(space)).polygons()
        bad = boxes.interacting(close) if not close.is_empty() else db.Region()
        dropped = {(b.left, b.bottom, b.right, b.top) for b in (polygon.bbox() for polygon in bad.each())}
        split = set()
        for polygon in bad.each():
            for instance in scratch.each_touching_inst(polygon.bbox()):
                split.add(str(instance.cell_inst))
        for instance in scratch.each_inst():
            if str(instance.cell_inst) not in split:
                self.top.insert(instance.cell_inst)
                continue
            for trans in instance.cell_inst.each_trans():
                placed = footprint.transformed(trans)
                if (placed.left, placed.bottom, placed.right, placed.top) not in dropped:
                    self.top.insert(db.CellInstArray(cell.cell_index(), trans))
        taken = boxes.sized(self.um(margin))
        self.layout.delete_cell(scratch.cell_index())
        self.dropped[cell.name] = len(dropped)
        return (parts + untouched) - taken


def area(region, dbu):
    return region.area() * dbu * dbu


def fill_front_end(die, base):
    # the rows' margin is the largest space, so the shapes inside the row cells need not be read
    room = base - die.rows.sized(die.um(ROW_MARGIN)) - die.spaced(ACTIV_SPACES, False) - die.spaced(GATPOLY_SPACES, False)
    for spec in ((1, NOFILL), (5, NOFILL)):
        room -= die.shapes(spec, False)
    half_a, half_g = ACTIV_BOX / 2, GATPOLY_BOX / 2
    cell = die.fill_cell("fill_activ_gatpoly", [((1, FILL), (-half_a, -half_a, half_a, half_a)),
                                                ((5, FILL), (-half_g, -half_g, half_g, half_g))])
    die.fill(room, cell, (-half_g, -half_g, half_g, half_g), FEOL_PITCH, FEOL_PITCH, FEOL_PITCH - GATPOLY_BOX,
             GATPOLY_FILL_SPACE, (5, FILL))
    say(f"Activ and GatPoly fill in {area(room, die.dbu):.0f} um2 of room, {die.dropped[cell.name]} boxes left out")


def fill_metal(die, base, name, sparse, passes, space, trans_space, fill_space):
    number = METALS[name]
    drawn = die.shapes((number, 0)) + die.shapes((number, PIN)) + die.shapes((number, MASK))
    room = base - drawn.sized(die.um(space)) - die.shapes(TRANS).sized(die.um(trans_space))
    for spec in ((number, NOFILL), (number, SLIT), NO_METAL_FILL):
        room -= die.shapes(spec).sized(die.um(space))
    room.merge()
    text = f"{name} fill in {area(room, die.dbu):.0f} um2 of room"

    def place(region, width, height, gap, suffix=""):
        cell = die.fill_cell(f"fill_{name}_{width:g}x{height:g}{suffix}", [((number, FILL), (0, 0, width, height))])
        return die.fill(region, cell, (0, 0, width, height), width + gap, height + gap, gap, fill_space, (number, FILL))

    if sparse:
        wide = room.sized(-die.um(OPEN / 2)).sized(die.um(OPEN / 2)) & room
        place(wide, *sparse, "_sparse")
        room -= wide.sized(die.um(max(space, METAL_GAP)))
        text += f", {area(wide, die.dbu):.0f} um2 of it wide"
    for width, height, gap in passes:
        room = place(room, width, height, gap)
    dropped = sum(count for cell, count in die.dropped.items() if cell.startswith(f"fill_{name}_"))
    say(f"{text}, {dropped} boxes left out")


def spoil(die):
    """For the self-test: fill boxes that break each check of the fill, next to a row cell, over a block and
    outside the seal ring."""
    x, y = die.a_row.left * die.dbu, die.a_row.bottom * die.dbu
    block = die.blocks.bbox().center().to_dtype(die.dbu)
    for polygon in die.blocks.each():
        block = polygon.bbox().center().to_dtype(die.dbu)
        break
    boxes = [
        ((8, FILL), (x, y, x + 0.8, y + 0.8)),                        # narrower than 1 um
        ((50, FILL), (x + 2, y, x + 8, y + 1)),                       # 6 um long
        ((67, FILL), (x, y, x + 1, y + 1)), ((67, FILL), (x + 1.2, y, x + 2.2, y + 1)),  # 0.2 um apart
        ((10, FILL), (x + 0.001, y + 0.001, x + 1.001, y + 1.001)),   # off the grid
        ((1, FILL), (x, y, x + 2, y + 2)),                            # over a row, and no GatPoly over it
        ((30, FILL), (block.x, block.y, block.x + 2, block.y + 2)),   # over a block
        ((126, FILL), (0, 0, 6, 6)),                                  # outside the seal ring
    ]
    for spec, box in boxes:
        die.top.shapes(die.layout.layer(*spec)).insert(db.DBox(*box).to_itype(die.dbu))


def check_fill(die):
    """The fill against its own rules and keep-outs: the number of faults."""
    faults = 0
    inside = die.inner.sized(-die.um(SEAL_MARGIN) + 1)
    grid = die.um(GRID)
    found = {}
    for name, (spec, width, extent, space) in FILL_RULES.items():
        index = die.layer(spec)
        shapes = db.Region(die.top.begin_shapes_rec(index)) if index is not None else db.Region()
        merged = found[spec] = shapes.merged()
        problems = {
            f"narrower than {width:g} um": merged.width_check(die.um(width)).count(),
            f"longer than {extent:g} um": merged.with_bbox_max(die.um(extent) + 1, None, False).count(),
            f"closer than {space:g} um": merged.space_check(die.um(space)).count(),
            "off the 5 nm grid": shapes.grid_check(grid, grid).count(),
            "over a block": (merged & die.blocks).count(),
            f"outside the seal ring's inner edge less {SEAL_MARGIN:g} um": (merged - inside).count(),
        }
        if spec[0] in (1, 5):
            problems["over the rows"] = (merged & die.rows).count()
        broken = {what: count for what, count in problems.items() if count}
        faults += sum(broken.values())
        say(f"{name} {merged.count()} shapes" + (f" FAIL {broken}" if broken else f", {len(problems)} checks pass"))
    activ, gatpoly = found[(1, FILL)], found[(5, FILL)]
    end_caps = (activ - gatpoly).count() + gatpoly.enclosing_check(activ, die.um(GATPOLY_END_CAP)).count()
    faults += end_caps
    say(f"GatPoly:filler end cap of {GATPOLY_END_CAP:g} um over Activ:filler" + (f" FAIL at {end_caps} places" if end_caps else " holds"))
    return faults


def window_starts(low, high, size):
    """Where the density deck's windows start along one axis: a grid from the low edge, and one at the high edge."""
    count = max(1 + int((high - low - size) // (size / 2)), 1)
    starts = [low + at * size / 2 for at in range(count)]
    return starts + ([high - size] if high - low > size + (count - 1) * size / 2 else [])


class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.found = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.found[(ix, iy)] = value * dbu * dbu


def tile_areas(die, sources, minus, x0, y0, nx, ny):
    """{(ix, iy): area in um2} of the merged layers in nx x ny tiles of half a window from (x0, y0), over threads."""
    process = db.TilingProcessor()
    process.dbu = die.dbu
    process.threads = THREADS
    process.tile_size(WINDOW / 2, WINDOW / 2)
    process.tile_origin(x0, y0)
    process.tiles(nx, ny)
    names = []
    for at, index in enumerate(sources + minus):
        process.input(f"l{at}", die.top.begin_shapes_rec(index))
        names.append(f"l{at}")
    plus = " + ".join(names[:len(sources)])
    less = "".join(f" - {name}" for name in names[len(sources):])
    receiver = Areas()
    process.output("areas", receiver)
    process.queue(f"_output(areas, to_f(((({plus}){less}) & _tile).area))")
    process.execute("density windows")
    return receiver.found


def densities(die):
    """{layer: (global fraction, [(fraction, window)])}, drawn and fill together, as the density deck measures."""
    chip = die.top.dbbox()
    # the density deck's chip area: prBoundary, else the seal ring's boundary, else the extent
    for spec in ((189, 0), (39, 4)):
        index = die.layer(spec)
        if index is not None and not die.top.bbox(index).empty():
            chip = db.Region(die.top.begin_shapes_rec(index)).bbox().to_dtype(die.dbu)
            break
    if not (chip.width() >= WINDOW and chip.height() >= WINDOW):
        fail(f"the chip area {chip} is smaller than one density window")
    half = WINDOW / 2
    xs, ys = window_starts(chip.left, chip.right, WINDOW), window_starts(chip.bottom, chip.top, WINDOW)
    across, up = math.ceil(chip.width() / half - 1e-9), math.ceil(chip.height() / half - 1e-9)
    # tiles of half a window: a grid over the whole chip, and the tiles of the windows at the top and right edges
    grids = [(xs[0], ys[0], across, up), (xs[-1], ys[0], 2, up), (xs[0], ys[-1], across, 2), (xs[-1], ys[-1], 2, 2)]
    sources = {"Activ": [ACTIV, (1, FILL), ACTIV_MASK], "GatPoly": [GATPOLY, (5, FILL)],
               **{name: [(number, 0), (number, FILL)] for name, number in METALS.items()}}
    found = {}
    for name, specs in sources.items():
        plus = [index for index in map(die.layer, specs) if index is not None]
        minus = [index for index in [die.layer((METALS[name], SLIT))] if index is not None] if name in METALS else []
        if not plus:
            found[name] = (0.0, [])
            continue
        areas, total = {}, 0.0
        for at, (x0, y0, nx, ny) in enumerate(grids if LIMITS[name][1] else grids[:1]):
            for (ix, iy), value in tile_areas(die, plus, minus, x0, y0, nx, ny).items():
                areas[(round(x0 + ix * half, 3), round(y0 + iy * half, 3))] = value
                total += value if at == 0 else 0.0
        local = []
        for x in xs if LIMITS[name][1] else ():
            for y in ys:
                quarters = [(round(x + dx, 3), round(y + dy, 3)) for dx in (0, half) for dy in (0, half)]
                if any(quarter not in areas for quarter in quarters):
                    fail(f"no tile area of {name} at {[quarter for quarter in quarters if quarter not in areas]}")
                local.append((sum(areas[quarter] for quarter in quarters) / (WINDOW * WINDOW), db.DBox(x, y, x + WINDOW, y + WINDOW)))
        found[name] = (total / (chip.width() * chip.height()), local)
    return found


def judge(found):
    faults = 0
    for name, (low_high, window_limits) in LIMITS.items():
        total, local = found[name]
        low, high = low_high
        text = f"{name} density {100 * total:.2f}% [{100 * low:.0f}, {100 * high:.0f}]"
        if not low <= total <= high:
            faults += 1
            text += " FAIL"
        if window_limits:
            low_w, high_w = window_limits
            if not local:
                faults += 1
                text += ", FAIL no window measured"
            else:
                least, most = min(local, key=lambda pair: pair[0]), max(local, key=lambda pair: pair[0])
                text += f", windows {100 * least[0]:.2f}% at ({least[1].left:.0f}, {least[1].bottom:.0f}) to " \
                        f"{100 * most[0]:.2f}% at ({most[1].left:.0f}, {most[1].bottom:.0f}) [{100 * low_w:.0f}, {100 * high_w:.0f}]"
                bad = [pair for pair in local if not low_w <= pair[0] <= high_w]
                if bad:
                    faults += len(bad)
                    text += f" FAIL in {len(bad)} of {len(local)} windows"
        say(text)
    return faults


def main():
    source, target = setting("input"), setting("output")
    check_only, self_test = bool(setting("check_only")), bool(setting("bad"))
    if not source or not (target or check_only or self_test):
        fail("give -rd input=GDS and -rd output=GDS (or -rd check_only=1, or -rd bad=1)")
    die = Die(source)
    say(f"read {source}: top cell {die.top.name}, {die.counts['row']} row, {die.counts['via']} via, "
        f"{die.counts['block']} block cell kinds")
    if self_test:
        spoil(die)
        say("self-test: broken fill boxes added, every check below must fail")
    elif not check_only:
        base = (die.inner.sized(-die.um(SEAL_MARGIN)) - die.blocks.sized(die.um(BLOCK_MARGIN))).merged()
        fill_front_end(die, base)
        for name in METALS:
            if name.startswith("Metal"):
                fill_metal(die, base, name, SPARSE.get(name), metal_passes(name), METAL_SPACE, METAL_TRANS_SPACE,
                           METAL_FILL_SPACE)
            else:
                fill_metal(die, base, name, TOP_SPARSE, [], TOP_SPACE, TOP_TRANS_SPACE, TOP_FILL_SPACE)
    faults = check_fill(die)
    faults += judge(densities(die))
    if target and not (check_only or self_test):
        written = target if not faults else target.rsplit(".gds", 1)[0] + "_failed.gds"
        die.layout.write(written)
        say(f"wrote {written}")
    if faults:
        fail(f"{faults} faults")
    say("every check passes")


main()
