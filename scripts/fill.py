# ============================================================================
# fill.py   Density fill of the chip layout
# ============================================================================

import argparse
import json
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_TECH         = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")
LAYER_PROPERTIES = os.path.join(KIT_TECH, "sg13g2.lyp")
RULE_VALUES      = os.path.join(KIT_TECH, "drc", "rule_decks", "sg13g2_tech_default.json")

# Fill units (um)
# Each pass places units with the outline as pitch and the filled shape
# centred in it, and later passes take what the earlier ones left. Metal
# units start with thin strips in both directions, which fit the gaps
# between routing wires. The front-end shape is GatPoly, with an Activ
# square FRONT_END_COVER inside it on every side, so that no GatPoly edge
# crosses the Activ fill (end-cap rule GFil.j).
#                   outline       shape
FRONT_END_UNITS = [((5.6, 5.6),   (4.8, 4.8)),
                   ((3.8, 3.8),   (3.0, 3.0))]
METAL_UNITS     = [((1.42, 4.2),  (1.0, 3.78)),
                   ((4.2, 1.42),  (3.78, 1.0)),
                   ((1.42, 1.42), (1.0, 1.0))]
TOP_METAL_UNITS = [((10.0, 10.0), (7.0, 7.0)),
                   ((8.4, 8.4),   (5.4, 5.4))]
FRONT_END_COVER = 0.2

# Metal fill distance to drawn Metal1 to Metal5 (rule MFil.c)
METAL_DISTANCE = 0.42

# The kit's rule table still holds older filler width and space values
# (2.0 and 0.6 um), which no deck reads. These are the SG13G2 Layout Rules'
# (section 5.18, MFil.a1 and MFil.b), which the kit's extra-rules deck checks.
METAL_FILL_WIDTH = 1.0
METAL_FILL_SPACE = 0.42

# GFil.j of the same document (section 5.9); the kit's table holds an
# unrelated value under that name
GATPOLY_END_CAP = 0.18

# Metal fill is worked out in tiles, and no unit crosses a tile edge
TILE_SIZE = 420.0

EPSILON = 1e-6

# An instance larger than this, or one that holds a front-end layer, is kept
# out by its outline on each layer that it uses and is never flattened for
# the fill; the rest (vias, routing) is taken shape by shape.
BLOCK_SIZE = 50.0

# More shapes than this per um2 of a block on one layer means a broken
# stream, such as sub-cells of different macros merged under one name.
BLOCK_SHAPE_DENSITY = 100.0

METAL_NAMES      = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
FRONT_END_LAYERS = ["Activ", "GatPoly", "Cont", "NWell", "nBuLay", "TRANS", "pSD", "nSD", "SalBlock",
                    "PWell", "ThickGateOx"]


# ============================================================================
# Kit data
# ============================================================================

def read_layer_map():
    layers = {}
    for entry in ElementTree.parse(LAYER_PROPERTIES).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        number, datatype = source.split("@")[0].split("/")
        layers[name.strip()] = (int(number), int(datatype))
    return layers


def read_rules():
    with open(RULE_VALUES) as handle:
        return json.load(handle)["drc_rules"]


def check_patterns(rules):
    problems = []

    def need(condition, text):
        if not condition:
            problems.append(text)

    def check(units, low, high, space, label):
        for outline, shape in units:
            for length, size in zip(outline, shape):
                need(low - EPSILON <= size <= high + EPSILON,
                     f"{label} fill of {size} um outside {low} to {high} um")
                need(length - size >= space - EPSILON,
                     f"{label} fill space of {length - size:.2f} um below {space} um")
                for value in (length, size):
                    steps = value / rules["grid"]
                    need(abs(steps - round(steps)) < EPSILON,
                         f"{label} size {value} um off the {rules['grid']} um grid")

    activ = [((o[0], o[1]), (g[0] - 2 * FRONT_END_COVER, g[1] - 2 * FRONT_END_COVER)) for o, g in FRONT_END_UNITS]
    check(FRONT_END_UNITS, rules["GFil_b"], rules["GFil_a"], rules["GFil_c"], "GatPoly")
    check(activ, rules["AFil_a1"], rules["AFil_a"], max(rules["AFil_b"], rules["AFil_c1"]), "Activ")
    need(FRONT_END_COVER >= GATPOLY_END_CAP, "GatPoly fill end cap over Activ fill below GFil.j")
    check(METAL_UNITS, METAL_FILL_WIDTH, rules["MFil_a2"], METAL_FILL_SPACE, "metal")
    need(METAL_DISTANCE >= rules["MFil_c"], "metal fill distance below MFil.c")
    for prefix in ["TM1Fil", "TM2Fil"]:
        check(TOP_METAL_UNITS, rules[prefix + "_a"], rules[prefix + "_a1"], rules[prefix + "_b"], prefix)
    if problems:
        sys.exit("fill: pattern breaks the kit's rules: " + "; ".join(problems))


def density_layers():
    table = {
        "Activ":   {"add": ["Activ.drawing", "Activ.filler", "Activ.mask"], "remove": [], "filler": "Activ.filler"},
        "GatPoly": {"add": ["GatPoly.drawing", "GatPoly.filler"], "remove": [], "filler": "GatPoly.filler"},
    }
    for name in METAL_NAMES:
        table[name] = {"add": [name + ".drawing", name + ".filler"], "remove": [name + ".slit"],
                       "filler": name + ".filler"}
    return table


def density_limits(rules, label):
    # Global minimum and maximum, then window minimum and maximum
    if label == "Activ":
        return rules["AFil_g"], rules["AFil_g1"], rules["AFil_g2"], rules["AFil_g3"]
    if label == "GatPoly":
        return rules["GFil_g"], None, None, None
    if label == "Metal1":
        return rules["M1_j"], rules["M1_k"], rules["MFil_h"], rules["MFil_k"]
    if label.startswith("Metal"):
        return rules["Mn_j"], rules["Mn_k"], rules["MFil_h"], rules["MFil_k"]
    prefix = "TM1" if label == "TopMetal1" else "TM2"
    return rules[prefix + "_c"], rules[prefix + "_d"], None, None


# ============================================================================
# Fill layers
# ============================================================================

class FillLayer:
    """One fill layer with its passes, keep-outs and fill cell."""

    def __init__(self, name, layers, passes, keepouts, outline_distance, edge_distance):
        self.name = name
        self.layers = layers
        self.passes = passes
        # Smallest inset of a shape in its outline; blocked areas are grown
        # by each distance less this, since outlines may touch them
        self.margin = min((o - s) / 2 for outline, shape in passes for o, s in zip(outline, shape))
        self.keepouts = keepouts
        self.outline_distance = outline_distance
        self.edge_distance = edge_distance
        self.units = []
        self.cell = None
        self.layer_indexes = []


def front_end_fill(rules):
    # Distances count from the GatPoly square, which encloses the Activ square
    keepouts = [
        ("Activ.drawing",    max(rules["AFil_c1"], rules["GFil_d"])),
        ("Activ.nofill",     0.0),
        ("GatPoly.drawing",  max(rules["AFil_c"], rules["GFil_d"])),
        ("GatPoly.nofill",   0.0),
        ("Cont.drawing",     max(rules["AFil_c"], rules["GFil_d"])),
        ("NWell.drawing",    max(rules["AFil_d"], rules["GFil_e"])),
        ("nBuLay.drawing",   max(rules["AFil_d"], rules["GFil_e"])),
        ("TRANS.drawing",    max(rules["AFil_e"], rules["GFil_f"])),
        ("pSD.drawing",      rules["GFil_d"]),
        ("nSD.block",        rules["GFil_d"]),
        ("SalBlock.drawing", rules["GFil_d"]),
        ("PWell.block",      rules["AFil_i"]),
    ]
    outline_distance = max(distance for _, distance in keepouts)
    keepouts.append(("dfpad.drawing", rules["Pad_d1R"]))
    return FillLayer("activ_gatpoly", ["GatPoly.filler", "Activ.filler"], FRONT_END_UNITS, keepouts,
                     outline_distance, rules["Seal_b"])


def metal_fill(name, rules):
    if name.startswith("TopMetal"):
        prefix = "TM1Fil" if name == "TopMetal1" else "TM2Fil"
        distance = rules[prefix + "_c"]
        keepouts = [
            (name + ".drawing",     distance),
            (name + ".nofill",      0.0),
            ("NoMetFiller.drawing", 0.0),
            ("TRANS.drawing",       rules[prefix + "_d"]),
            ("Passiv.drawing",      distance),
        ]
        return FillLayer(name.lower(), [name + ".filler"], TOP_METAL_UNITS, keepouts, distance,
                         rules["Seal_b"])
    keepouts = [
        (name + ".drawing",     METAL_DISTANCE),
        (name + ".nofill",      0.0),
        ("NoMetFiller.drawing", 0.0),
        ("TRANS.drawing",       rules["MFil_d"]),
    ]
    return FillLayer(name.lower(), [name + ".filler"], METAL_UNITS, keepouts, METAL_DISTANCE,
                     rules["Seal_b"])


def prepare(fill_layout, fill, layer_map):
    # One unit cell per pass and one fill cell per layer that holds the units
    dbu = fill_layout.dbu
    for index, (outline, shape) in enumerate(fill.passes):
        unit = fill_layout.create_cell(f"sangay_fill_{fill.name}_{index}")
        for depth, name in enumerate(fill.layers):
            inset_x = (outline[0] - shape[0]) / 2 + depth * FRONT_END_COVER
            inset_y = (outline[1] - shape[1]) / 2 + depth * FRONT_END_COVER
            box = db.DBox(inset_x, inset_y, outline[0] - inset_x, outline[1] - inset_y)
            unit.shapes(fill_layout.layer(*layer_map[name])).insert(box.to_itype(dbu))
        fill.units.append((unit.cell_index(), db.DBox(0, 0, outline[0], outline[1]).to_itype(dbu)))
    fill.cell = fill_layout.create_cell(f"sangay_fill_{fill.name}")
    fill.layer_indexes = [fill_layout.layer(*layer_map[name]) for name in fill.layers]


def place(fill, cell, area, blocked):
    # Units go wherever their outline lies in the area and overlaps nothing
    # blocked; without a blocked region, each polygon of the area gets the
    # raster origin that fits it best
    remaining = area
    for unit, outline in fill.units:
        if remaining.is_empty():
            break
        left = db.Region()
        origin = db.Point(0, 0) if blocked is not None else None
        exclude = blocked if blocked is not None else db.Region()
        cell.fill_region(remaining, unit, outline, db.Vector(outline.width(), 0), db.Vector(0, outline.height()),
                         origin, left, db.Vector(0, 0), None, db.Box(), exclude)
        remaining = left


def placed_units(fill):
    return sum(instance.size() for instance in fill.cell.each_inst())


# Placement jobs (fill, area, blocked), the density grid and the
# manufacturing grid (dbu), shared with the forked workers
JOBS = []
DENSITY = None
SNAP = 1


def place_job(index):
    fill, area, blocked = JOBS[index]
    layout = fill.cell.layout()
    cell = layout.create_cell("job")
    place(fill, cell, area, blocked)
    # A unit off the manufacturing grid is dropped; with the layout and the
    # units on the grid none is expected
    kept = layout.create_cell("kept")
    placed = []
    dropped = 0
    for instance in cell.each_inst():
        array = instance.cell_inst
        shift = array.trans.disp
        values = (shift.x, shift.y, array.a.x, array.a.y, array.b.x, array.b.y)
        if any(value % SNAP for value in values):
            dropped += instance.size()
            continue
        placed.append((array.cell_index,) + values + (array.na, array.nb))
        kept.insert(array)
    areas = {}
    for name, layer in zip(fill.layers, fill.layer_indexes):
        areas[name] = DENSITY.new_areas()
        DENSITY.add(areas[name], db.Region(kept.begin_shapes_rec(layer)), DENSITY.chip)
    layout.delete_cell(cell.cell_index())
    layout.delete_cell(kept.cell_index())
    return index, placed, areas, dropped


def place_jobs(threads):
    # Forked workers place the units, each on its share of the jobs, and
    # count the area that they add
    added = {}
    dropped = 0
    context = multiprocessing.get_context("fork")
    with context.Pool(threads) as pool:
        for index, placed, areas, off_grid in pool.imap_unordered(place_job, range(len(JOBS))):
            dropped += off_grid
            target = JOBS[index][0].cell
            for unit, x, y, ax, ay, bx, by, na, nb in placed:
                shift = db.Trans(db.Vector(x, y))
                if na * nb == 1:
                    target.insert(db.CellInstArray(unit, shift))
                else:
                    target.insert(db.CellInstArray(unit, shift, db.Vector(ax, ay), db.Vector(bx, by), na, nb))
            for name, values in areas.items():
                total = added.setdefault(name, DENSITY.new_areas())
                for i, value in enumerate(values):
                    total[i] += value
    return added, dropped


class FillReceiver(db.TileOutputReceiver):
    def __init__(self, fill):
        self.fill = fill

    def put(self, ix, iy, tile, region, dbu, clip):
        if not region.is_empty():
            JOBS.append((self.fill, region.dup(), None))


# ============================================================================
# Density
# ============================================================================

class DensityGrid:
    """Areas between the cut lines of the density deck's windows."""

    def __init__(self, chip, window):
        self.chip = chip
        self.window = window
        self.x_starts = self.starts(chip.left, chip.width())
        self.y_starts = self.starts(chip.bottom, chip.height())
        self.x_cuts = self.cuts(self.x_starts, chip.left, chip.right)
        self.y_cuts = self.cuts(self.y_starts, chip.bottom, chip.top)
        self.cells = [db.Box(self.x_cuts[i], self.y_cuts[j], self.x_cuts[i + 1], self.y_cuts[j + 1])
                      for i in range(len(self.x_cuts) - 1) for j in range(len(self.y_cuts) - 1)]

    def starts(self, low, length):
        # Windows at half-window steps, and one more that ends on the far edge
        step = self.window // 2
        count = max(1 + (length - self.window) // step, 1)
        starts = [low + i * step for i in range(count)]
        if length > self.window + (count - 1) * step:
            starts.append(low + length - self.window)
        return starts

    def cuts(self, starts, low, high):
        values = {low, high}
        for start in starts:
            values.add(start)
            values.add(min(start + self.window, high))
        return sorted(values)

    def new_areas(self):
        return [0.0] * len(self.cells)

    def add(self, areas, region, tile):
        # The region comes merged, so the clipped areas need no merge of their own
        region = region.dup()
        region.merged_semantics = False
        extent = region.bbox()
        for index, cell in enumerate(self.cells):
            part = cell & tile & extent
            if not part.empty() and part.area() > 0:
                areas[index] += region.area(part)

    def windows(self, areas):
        result = []
        for x in self.x_starts:
            for y in self.y_starts:
                box = db.Box(x, y, min(x + self.window, self.chip.right), min(y + self.window, self.chip.top))
                total = sum(area for area, cell in zip(areas, self.cells) if box.contains(cell.center()))
                result.append((total / box.area(), box))
        return result


class AreaReceiver(db.TileOutputReceiver):
    def __init__(self, grid):
        self.grid = grid
        self.areas = grid.new_areas()

    def put(self, ix, iy, tile, region, dbu, clip):
        self.grid.add(self.areas, region, tile)


# ============================================================================
# Layout analysis
# ============================================================================

def find_layer(layout, layer_map, name):
    if name not in layer_map:
        sys.exit(f"fill: the kit's layer table has no {name}")
    return layout.find_layer(*layer_map[name])


def count_shapes(cell, layer, memo):
    key = (cell.cell_index(), layer)
    if key not in memo:
        total = cell.shapes(layer).size()
        for instance in cell.each_inst():
            total += instance.size() * count_shapes(instance.cell, layer, memo)
        memo[key] = total
    return memo[key]


def instance_boxes(instance, box):
    return [db.Polygon(box.transformed(trans)) for trans in instance.cell_inst.each_cplx_trans()]


def chip_outline(layout, top, layer_map):
    # Same order as the density deck: prBoundary, EdgeSeal boundary, extent
    for name in ["prBoundary.drawing", "EdgeSeal.boundary"]:
        layer = find_layer(layout, layer_map, name)
        if layer is not None:
            region = db.Region(top.begin_shapes_rec(layer))
            if not region.is_empty():
                return region.bbox()
    return top.bbox()


def classify(layout, top, layer_map):
    seal_layer = find_layer(layout, layer_map, "EdgeSeal.boundary")
    pad_layer = find_layer(layout, layer_map, "dfpad.drawing")
    front_end_layers = [find_layer(layout, layer_map, name + ".drawing") for name in FRONT_END_LAYERS]
    front_end_layers = [layer for layer in front_end_layers if layer is not None]

    def holds(master, layer):
        return layer is not None and not master.bbox(layer).empty()

    seals, pads, outlined, flat = [], [], [], []
    for instance in top.each_inst():
        master = instance.cell
        box = master.dbbox()
        if holds(master, seal_layer):
            seals.append(instance)
        elif holds(master, pad_layer):
            pads.append(instance)
        elif max(box.width(), box.height()) > BLOCK_SIZE or any(holds(master, l) for l in front_end_layers):
            outlined.append(instance)
        else:
            flat.append(instance)
    return seals, pads, outlined, flat


def check_blocks(layout, instances, layer_map):
    memo = {}
    names = ["Activ.drawing", "GatPoly.drawing"] + [name + ".drawing" for name in METAL_NAMES]
    masters = {instance.cell.cell_index(): instance.cell for instance in instances}
    for master in masters.values():
        area = master.dbbox().area()
        if area <= 0:
            continue
        for name in names:
            layer = find_layer(layout, layer_map, name)
            if layer is None:
                continue
            shapes = count_shapes(master, layer, memo)
            if shapes / area > BLOCK_SHAPE_DENSITY:
                sys.exit(f"fill: {master.name} holds {shapes} shapes on {name} ({shapes / area:.0f} per um2). "
                         "Its layout is not plausible: check that the stream kept the sub-cells of each macro apart.")


def inner_area(layout, seals, layer_map, chip):
    # Inside of the seal ring, or the chip outline without one
    ring = seal_shapes(seals, find_layer(layout, layer_map, "EdgeSeal.drawing"))
    if ring.is_empty():
        return db.Region(chip)
    holes = list(ring.merged().holes().each())
    return db.Region(max(holes, key=lambda polygon: polygon.area()))


def read_keepouts(path):
    # Hard placement blockages of a DEF, in um
    scale = None
    boxes = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] == "BLOCKAGES":
                inside = True
            elif words[:2] == ["END", "BLOCKAGES"]:
                break
            elif inside and words[:2] == ["-", "PLACEMENT"]:
                if "RECT" not in words or "+" in words:
                    sys.exit(f"fill: blockage not understood in {path}: {line.strip()}")
                values = [float(word) for word in words[words.index("RECT") + 1:] if word not in "();"]
                if scale is None or len(values) != 4:
                    sys.exit(f"fill: blockage not understood in {path}: {line.strip()}")
                boxes.append(tuple(value / scale for value in values))
    return boxes


def seal_shapes(seals, layer):
    region = db.Region()
    if layer is not None:
        for instance in seals:
            region += db.Region(instance.cell.begin_shapes_rec(layer)).transformed(instance.cplx_trans)
    return region


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Density fill of the chip layout")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", default=None)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--keepout-def", default=None,
                        help="DEF whose hard placement blockages are kept free of fill")
    options = parser.parse_args()
    start = time.time()

    layer_map = read_layer_map()
    rules = read_rules()
    check_patterns(rules)

    def log(text):
        print(f"fill: {text} after {time.time() - start:.0f} s", flush=True)

    # Layout
    layout = db.Layout()
    layout.read(options.input)
    dbu = layout.dbu
    top = layout.cell(options.top) if options.top else layout.top_cell()
    if top is None:
        sys.exit("fill: the layout has no single top cell, name one with --top")
    log(f"read {options.input}")

    def to_dbu(value):
        return int(round(value / dbu))

    # Fill on top of earlier fill would not keep its spacing
    for name in ["Activ.filler", "GatPoly.filler"] + [metal + ".filler" for metal in METAL_NAMES]:
        layer = find_layer(layout, layer_map, name)
        if layer is not None and not top.bbox(layer).empty():
            sys.exit(f"fill: {options.input} already holds {name} shapes")

    chip = chip_outline(layout, top, layer_map)
    seals, pads, outlined, flat = classify(layout, top, layer_map)
    check_blocks(layout, outlined + pads, layer_map)
    inner = inner_area(layout, seals, layer_map, chip)

    # Keep-outs
    # The process monitor's area stays free of fill, as of cells and
    # wires; its own layout brings the fill that it needs.
    if options.keepout_def:
        keepouts = read_keepouts(options.keepout_def)
        if not keepouts:
            sys.exit(f"fill: {options.keepout_def} holds no placement blockage")
        for box in keepouts:
            inner -= db.Region(db.DBox(*box).to_itype(dbu))
            log("kept free of fill: (%.2f, %.2f) to (%.2f, %.2f) um" % box)

    # Fill cells
    # Units are placed in a small layout of their own, which the forked
    # workers copy cheaply, and copied into the chip at the end.
    fill_layout = db.Layout()
    fill_layout.dbu = dbu
    front_end = front_end_fill(rules)
    metals = [metal_fill(name, rules) for name in METAL_NAMES]
    for fill in [front_end] + metals:
        prepare(fill_layout, fill, layer_map)

    # Front-end fill
    # Activ and GatPoly fill stays outside every standard cell and block, so
    # each rule's distance holds against what they hold. Outside them only
    # the top cell's own shapes, the seal ring and the bond pads' openings
    # are left, since vias and routing hold no front-end layer. One raster
    # for the whole die serves, as the free area lies in wide bands.
    outlines = db.Region()
    for instance in outlined:
        master = instance.cell
        outlines.insert(instance_boxes(instance, master.bbox()))
    margin = front_end.margin
    outlines.merged_semantics = False
    blocked = outlines.sized(to_dbu(front_end.outline_distance - margin))
    for name, distance in front_end.keepouts + [("EdgeSeal.drawing", front_end.edge_distance)]:
        layer = find_layer(layout, layer_map, name)
        if layer is None:
            continue
        shapes = db.Region(top.shapes(layer)) + seal_shapes(seals, layer)
        for instance in pads:
            shapes += db.Region(instance.cell.begin_shapes_rec(layer)).transformed(instance.cplx_trans)
        if not shapes.is_empty():
            blocked += shapes.sized(to_dbu(max(distance - margin, 0.0)))
    JOBS.append((front_end, inner.sized(-to_dbu(front_end.edge_distance - margin)), blocked))

    # Cell outlines per metal layer
    # Standard cells and blocks are kept out on each layer that they use,
    # and a bond pad on every layer.
    outlines = {}
    for name in METAL_NAMES:
        layer = find_layer(layout, layer_map, name + ".drawing")
        region = db.Region()
        for instance in pads:
            region.insert(instance_boxes(instance, instance.cell.bbox()))
        for instance in outlined:
            if layer is not None and not instance.cell.bbox(layer).empty():
                region.insert(instance_boxes(instance, instance.cell.bbox(layer)))
        outlines[name] = region.merged()

    # Tiled pass
    # The free area of each metal layer and the drawn area of every density
    # layer are worked out tile by tile. Each tile's free area becomes a
    # placement job, in which every polygon gets the raster origin that
    # fits it best.
    global DENSITY, SNAP
    SNAP = to_dbu(rules["grid"])
    grid = DENSITY = DensityGrid(chip, to_dbu(rules["MFil_h_w"]))
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = options.threads
    processor.frame = chip.to_dtype(dbu)
    processor.tile_origin(0, 0)
    processor.tile_size(TILE_SIZE, TILE_SIZE)
    border = max(distance for fill in metals for _, distance in fill.keepouts) + 1.0
    processor.tile_border(border, border)

    # The processor does not own its regions and receivers: keep them here
    kept = []
    layers = {}
    unselected = [instance.cell.cell_index() for instance in outlined + pads]

    def source(name, whole):
        key = (name, whole)
        if key not in layers:
            layer = find_layer(layout, layer_map, name)
            if layer is None:
                return None
            layers[key] = f"layer{len(layers)}"
            shapes = db.RecursiveShapeIterator(layout, top, layer)
            if not whole:
                shapes.unselect_cells(unselected)
            kept.append(shapes)
            processor.input(layers[key], shapes)
        return layers[key]

    for name, fill in zip(METAL_NAMES, metals):
        margin = fill.margin
        kept.append(inner.sized(-to_dbu(fill.edge_distance - margin)))
        processor.input(f"inner_{fill.name}", kept[-1])
        kept.append(outlines[name])
        processor.input(f"outline_{fill.name}", kept[-1])
        terms = [f"outline_{fill.name}.sized({to_dbu(fill.outline_distance - margin)})"]
        for keepout, distance in fill.keepouts:
            variable = source(keepout, False)
            if variable is not None:
                terms.append(f"{variable}.sized({to_dbu(max(distance - margin, 0.0))})")
        kept.append(FillReceiver(fill))
        processor.output(f"fill_{fill.name}", kept[-1])
        processor.queue(f"_output(fill_{fill.name}, (_tile & inner_{fill.name}) - ({' + '.join(terms)}), true)")

    drawn = {}
    for label, parts in density_layers().items():
        added = [v for v in (source(name, True) for name in parts["add"]) if v is not None]
        removed = [v for v in (source(name, True) for name in parts["remove"]) if v is not None]
        if not added:
            continue
        expression = " + ".join(added)
        if removed:
            expression = f"({expression}) - ({' + '.join(removed)})"
        drawn[label] = AreaReceiver(grid)
        processor.output(f"area_{label}", drawn[label])
        # Clipping to the tile leaves overlaps, hence the merge
        processor.queue(f"_output(area_{label}, (_tile & ({expression})).merged, true)")

    processor.execute("Density fill")
    log("tiles done")
    added, dropped = place_jobs(options.threads)
    log("units placed")

    filled = {label: added.get(parts["filler"], grid.new_areas()) for label, parts in density_layers().items()}

    # Report
    failures = write_report(options, rules, dbu, grid, drawn, filled, [front_end] + metals, dropped,
                            time.time() - start)
    if failures:
        sys.exit(f"fill: {failures} layer(s) miss a density limit, {options.output} not written")

    # Fill cells in the top cell
    for fill in [front_end] + metals:
        cell = layout.create_cell(fill.cell.name)
        cell.copy_tree(fill.cell)
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    save = db.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(options.output, save)
    log(f"wrote {options.output}")


def write_report(options, rules, dbu, grid, drawn, filled, fills, dropped, elapsed):
    chip_area = grid.chip.area()
    failures = 0
    global_lines = []
    window_lines = []
    for label, receiver in drawn.items():
        before = receiver.areas
        after = [b + a for b, a in zip(before, filled[label])]
        global_before = sum(before) / chip_area
        global_after = sum(after) / chip_area
        windows_before = grid.windows(before)
        windows_after = grid.windows(after)
        lowest_before = min(windows_before, key=lambda window: window[0])
        lowest = min(windows_after, key=lambda window: window[0])
        highest = max(windows_after, key=lambda window: window[0])
        low, high, window_low, window_high = density_limits(rules, label)

        passed = global_after >= low and (high is None or global_after <= high)
        global_range = f"{100 * low:.0f} to {100 * high:.0f}" if high is not None else f"{100 * low:.0f} min"
        global_lines.append(f"{label:<10} {100 * global_before:7.2f} {100 * global_after:7.2f} {global_range:>11}  "
                            f"{'pass' if passed else 'FAIL'}")
        failures += 0 if passed else 1
        if window_low is None:
            continue

        passed = lowest[0] >= window_low and highest[0] <= window_high
        window_lines.append(f"{label:<10} {100 * lowest_before[0]:10.2f} {100 * lowest[0]:9.2f} "
                            f"{corner(lowest[1], dbu):>12} {100 * highest[0]:9.2f} {corner(highest[1], dbu):>12} "
                            f"{100 * window_low:.0f} to {100 * window_high:.0f}  {'pass' if passed else 'FAIL'}")
        failures += 0 if passed else 1

    lines = [f"Density fill of {options.input}",
             f"Chip {grid.chip.width() * dbu:.1f} x {grid.chip.height() * dbu:.1f} um, run time {elapsed:.0f} s "
             f"before the layout was written",
             "",
             "Global density (%):",
             f"{'Layer':<10} {'Before':>7} {'After':>7} {'Limit':>11}  Result"]
    lines += global_lines
    lines += ["",
              f"Density of the {len(grid.x_starts) * len(grid.y_starts)} windows of {grid.window * dbu:.0f} um "
              f"at half-window steps (%), with the lower-left corner (um) of the extreme windows after fill:",
              f"{'Layer':<10} {'Min before':>10} {'Min after':>9} {'at':>12} {'Max after':>9} {'at':>12} "
              f"{'Limit':<8}  Result"]
    lines += window_lines
    lines += ["", "Fill units placed:"]
    for fill in fills:
        lines.append(f"  {fill.name:<14} {placed_units(fill):>9}")
    lines.append(f"  {'off the grid':<14} {dropped:>9}  (dropped)")
    text = "\n".join(lines) + "\n"
    with open(options.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return failures


def corner(box, dbu):
    return f"({box.left * dbu:.0f}, {box.bottom * dbu:.0f})"


if __name__ == "__main__":
    main()
