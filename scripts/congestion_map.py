#!/usr/bin/env python3
# ============================================================================
# congestion_map.py   Global-route congestion map and overflow check
# ============================================================================

import argparse
import os
import sys


class MapError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_gcells(path):
    """Directions and {layer: {(column, row): (capacity, usage)}} of a table."""
    directions = {}
    cells = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "direction" and len(fields) == 3:
                directions[fields[1]] = fields[2]
                cells[fields[1]] = {}
            elif len(fields) == 5 and fields[0] in cells:
                key = (int(fields[1]), int(fields[2]))
                cells[fields[0]][key] = (float(fields[3]), float(fields[4]))
            else:
                raise ValueError
        except ValueError:
            raise MapError(f"{path}:{number}: unparsed line: {line}")
    if not cells or not all(cells.values()):
        raise MapError(f"{path}: no gcells")
    return directions, cells


def read_floorplan(path):
    plan = {"macro": [], "keepout": [], "region": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] in ("columns", "rows"):
                plan[fields[0]] = [float(value) for value in fields[1:]]
            elif fields[0] in ("die", "core") and len(fields) == 6:
                plan[fields[0]] = tuple(float(value) for value in fields[2:])
            elif fields[0] in plan and len(fields) == 6:
                plan[fields[0]].append((fields[1], tuple(float(value) for value in fields[2:])))
            else:
                raise ValueError
        except ValueError:
            raise MapError(f"{path}:{number}: unparsed line: {line}")
    for key in ("die", "core", "columns", "rows"):
        if key not in plan:
            raise MapError(f"{path}: no {key}")
    if not plan["macro"]:
        raise MapError(f"{path}: no macros")
    return plan


def read_router(path):
    """The router's own figures, as tools/tools.mk writes them: demand and
    overflow of each layer and the total from its final report, the edges
    over their adjusted capacity where it counts them at the end, and its
    last count of tracks, edges and edges short of tracks during the route."""
    router = {"layers": {}}
    sizes = {"overflow": 1, "edges": 2, "iteration": 3}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "layer" and len(fields) == 4:
                router["layers"][fields[1]] = (int(fields[2]), int(fields[3]))
            elif sizes.get(fields[0]) == len(fields) - 1:
                router[fields[0]] = [int(value) for value in fields[1:]]
            else:
                raise ValueError
        except ValueError:
            raise MapError(f"{path}:{number}: unparsed line: {line}")
    for key in ("overflow", "iteration"):
        if key not in router:
            raise MapError(f"{path}: no {key} line")
    if not router["layers"]:
        raise MapError(f"{path}: no layer lines")
    return router


# ----------------------------------------------------------------------------
# Demand and overflow
# ----------------------------------------------------------------------------

class Gcells:
    """Per layer and gcell: demand, capacity after adjustments and blockages,
    overflow, and demand beyond the tracks that blockages leave free."""

    def __init__(self, usage, reserved, blocked):
        self.directions, routed = usage
        _, held = reserved
        _, free = blocked
        self.demand = {}
        self.capacity = {}
        self.overflow = {}
        self.short = {}
        for layer, cells in routed.items():
            if layer not in held or layer not in free or held[layer].keys() != cells.keys() \
                    or free[layer].keys() != cells.keys():
                raise MapError(f"{layer}: the reserve tables do not cover the routed grid")
            demand, capacity, overflow, short = {}, {}, {}, {}
            for key, (tracks, used) in cells.items():
                held_tracks, reserve = held[layer][key]
                if held_tracks != tracks:
                    raise MapError(f"{layer} gcell {key}: capacity {tracks:g} routed, "
                                   f"{held_tracks:g} in the reserve route")
                free_tracks, blockage = free[layer][key]
                demand[key] = used - reserve
                if demand[key] < 0:
                    raise MapError(f"{layer} gcell {key}: usage {used:g} below its reserve {reserve:g}")
                capacity[key] = tracks - reserve
                if used > tracks:
                    overflow[key] = used - tracks
                if demand[key] > free_tracks - blockage:
                    short[key] = demand[key] - (free_tracks - blockage)
            self.demand[layer] = demand
            self.capacity[layer] = capacity
            self.overflow[layer] = overflow
            self.short[layer] = short

    def ratios(self, direction=None):
        """Demand over capacity of each gcell in one direction, or the worse
        of the two; None where no track is counted."""
        totals = {}
        for layer, demand in self.demand.items():
            side = self.directions[layer]
            if direction and side != direction:
                continue
            for key, value in demand.items():
                entry = totals.setdefault(key, {})
                used, tracks = entry.get(side, (0.0, 0.0))
                entry[side] = (used + value, tracks + self.capacity[layer][key])
        ratios = {}
        for key, entry in totals.items():
            worst = None
            for used, tracks in entry.values():
                if tracks > 0:
                    ratio = used / tracks
                elif used > 0:
                    ratio = float("inf")
                else:
                    continue
                worst = ratio if worst is None else max(worst, ratio)
            ratios[key] = worst
        return ratios

    def overflow_tracks(self):
        return int(sum(sum(cells.values()) for cells in self.overflow.values()))

    def overflow_edges(self):
        return sum(len(cells) for cells in self.overflow.values())

    def short_edges(self):
        return sum(len(cells) for cells in self.short.values())


def compare(gcells, router):
    lines = []
    faults = []
    for layer in sorted(gcells.demand):
        demand = round(sum(gcells.demand[layer].values()))
        overflow = round(sum(gcells.overflow[layer].values()))
        lines.append(f"{layer:8s} {gcells.directions[layer]:10s} demand {demand:9d}  "
                     f"capacity {int(sum(gcells.capacity[layer].values())):9d}  "
                     f"overflow {overflow:5d} tracks on {len(gcells.overflow[layer]):5d} edges")
        if layer not in router["layers"]:
            faults.append(f"{layer}: not in the router's final report")
        elif router["layers"][layer] != (demand, overflow):
            faults.append(f"{layer}: map demand {demand} and overflow {overflow}, router "
                          f"{router['layers'][layer][0]} and {router['layers'][layer][1]}")
    for layer in router["layers"]:
        if layer not in gcells.demand and router["layers"][layer] != (0, 0):
            faults.append(f"{layer}: routed by the router, not in the map")

    tracks, edges = gcells.overflow_tracks(), gcells.overflow_edges()
    if router["overflow"][0] != tracks:
        faults.append(f"overflow: map {tracks} tracks, router's final report {router['overflow'][0]}")
    if "edges" in router and router["edges"] != [edges, tracks]:
        faults.append(f"overflow: map {tracks} tracks on {edges} edges, router's final count "
                      f"{router['edges'][1]} on {router['edges'][0]}")
    short = gcells.short_edges()
    if router["iteration"][2] != short:
        faults.append(f"edges short of tracks: map {short}, router {router['iteration'][2]}")

    lines.append(f"overflow {tracks} tracks on {edges} gcell edges, {short} edges short of tracks")
    lines.append(f"router's last count during the route: {router['iteration'][0]} tracks on "
                 f"{router['iteration'][1]} edges, {router['iteration'][2]} edges short of tracks")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    if not faults:
        lines.append(f"PASS congestion: the map's overflow and demand agree with the router")
    return lines, not faults


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Upper bound of each colour band of demand over capacity
BANDS = [
    (0.30, 0xffffff), (0.50, 0xd4e6f4), (0.60, 0x9ecae1), (0.70, 0x6baed6),
    (0.80, 0xfee08b), (0.90, 0xfdae61), (1.00, 0xf46d43), (float("inf"), 0xa50026),
]
NO_TRACKS = 0xb4b4b4

# Drawn in this order, each over the ones before
LAYERS = {f"band{index}": (colour, colour, 0, 0) for index, (_, colour) in enumerate(BANDS)}
LAYERS.update({
    # name        fill      frame     pattern  width
    "no_tracks":  (NO_TRACKS, NO_TRACKS, 0, 0),
    "core":       (0xffffff, 0x404040, 1, 1),
    "region":     (0xffffff, 0x6a00a8, 1, 2),
    "keepout":    (0x606060, 0x000000, 5, 2),
    "macro":      (0xffffff, 0x000000, 1, 2),
    "legend":     (0xffffff, 0x000000, 1, 1),
    "label":      (0xffffff, 0x000000, 0, 1),
    "short":      (0x00b000, 0x00b000, 1, 3),
    "overflow":   (0x000000, 0x000000, 1, 2),
    "text":       (0x000000, 0x000000, 0, 1),
})


def band(ratio):
    if ratio is None:
        return "no_tracks"
    for index, (limit, _) in enumerate(BANDS):
        if ratio <= limit:
            return f"band{index}"
    return f"band{len(BANDS) - 1}"


def draw(gcells, plan, label, direction, png, pixels, overflow_line):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("CONGESTION")
    layer = {name: layout.layer(number + 1, 0) for number, name in enumerate(LAYERS)}

    def box(name, x1, y1, x2, y2):
        top.shapes(layer[name]).insert(db.DBox(x1, y1, x2, y2))

    generator = db.TextGenerator.default_generator()

    def text(string, x, y, height, background=False):
        region = generator.text(string, layout.dbu, height / 0.7)
        bbox = region.bbox()
        region.transform(db.Trans(int(x / layout.dbu), int(y / layout.dbu)))
        top.shapes(layer["text"]).insert(region)
        if background:
            margin = height * 0.3
            box("label", x - margin, y - margin, x + bbox.width() * layout.dbu + margin,
                y + bbox.height() * layout.dbu + margin)
        return bbox.width() * layout.dbu

    # Gcells
    columns, rows = plan["columns"], plan["rows"]
    x1, y1, x2, y2 = plan["die"]

    def extent(key):
        column, row = key
        right = columns[column + 1] if column + 1 < len(columns) else x2
        upper = rows[row + 1] if row + 1 < len(rows) else y2
        return columns[column], rows[row], right, upper

    regions = {}
    for key, ratio in gcells.ratios(direction).items():
        regions.setdefault(band(ratio), db.Region()).insert(
            db.Box(*[int(round(value / layout.dbu)) for value in extent(key)]))
    for name, region in regions.items():
        top.shapes(layer[name]).insert(region.merged())

    # Overflowed edges get a frame three gcells wide, and those with more
    # wires than free tracks a wider one, so that each shows at any size
    for name, cells, reach in (("overflow", gcells.overflow, 1), ("short", gcells.short, 3)):
        marks = set()
        for layer_cells in cells.values():
            marks.update(layer_cells)
        for key in marks:
            left, bottom, right, upper = extent(key)
            step = right - left
            box(name, left - reach * step, bottom - reach * step, right + reach * step, upper + reach * step)

    # Floorplan
    box("core", *plan["core"])
    for name, (left, bottom, right, upper) in plan["macro"]:
        box("macro", left, bottom, right, upper)
        text(name, left + 12, upper - 42, 28, True)
    for _, (left, bottom, right, upper) in plan["keepout"]:
        box("keepout", left, bottom, right, upper)
        text("keep-out", left + 12, bottom + 16, 28, True)
    for name, (left, bottom, right, upper) in plan["region"]:
        box("region", left, bottom, right, upper)
        text(name.replace("mac_region_", "MAC "), left + 8, bottom + 10, 24, True)

    # Caption and scale
    vertical = ", ".join(sorted(name for name, side in gcells.directions.items() if side == "vertical"))
    horizontal = ", ".join(sorted(name for name, side in gcells.directions.items() if side == "horizontal"))
    text(f"Sangay-TSN global-route congestion, {label}", x1, y2 + 200, 36)
    if direction:
        layers = vertical if direction == "vertical" else horizontal
        text(f"Colour: demand over capacity of each 7.2 um gcell on the {direction} layers ({layers}),",
             x1, y2 + 140, 26)
    else:
        text(f"Colour: demand over capacity of each 7.2 um gcell, the worse of the vertical ({vertical}) and "
             f"horizontal ({horizontal}) layers,", x1, y2 + 140, 26)
    text("capacity after the layer adjustments and blockages, as the router counts them. "
         "Black frames: gcells with an overflowed edge.", x1, y2 + 95, 26)
    text("Green frames: edges with more wires than the tracks that blockages leave free. "
         "Grey: no tracks. Drawn by scripts/congestion_map.py.", x1, y2 + 50, 26)
    text(overflow_line, x1, y2 + 5, 26)

    swatch = (x2 - x1) / (len(BANDS) + 1)
    lower = 0.0
    for index, (limit, _) in enumerate(BANDS):
        left = x1 + index * swatch
        box(f"band{index}", left, y1 - 110, left + swatch * 0.9, y1 - 40)
        box("legend", left, y1 - 110, left + swatch * 0.9, y1 - 40)
        name = f"over {lower:.0%}" if limit == float("inf") else f"{lower:.0%} to {limit:.0%}"
        text(name, left, y1 - 160, 30)
        lower = limit
    left = x1 + len(BANDS) * swatch
    box("no_tracks", left, y1 - 110, left + swatch * 0.9, y1 - 40)
    box("legend", left, y1 - 110, left + swatch * 0.9, y1 - 40)
    text("no tracks", left, y1 - 160, 30)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, (name, (fill, frame, pattern, width)) in enumerate(LAYERS.items()):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    height = pixels * (y2 - y1 + 480) / (x2 - x1 + 100)
    view.save_image_with_options(png, pixels, int(height), 0, 2, 0,
                                 db.DBox(x1 - 50, y1 - 200, x2 + 50, y2 + 280), False)


def main():
    parser = argparse.ArgumentParser(description="global-route congestion map and overflow check")
    parser.add_argument("--usage", required=True, help="gcell table of the route")
    parser.add_argument("--reserved", required=True, help="gcell table of the reserve, with adjustments")
    parser.add_argument("--blocked", required=True, help="gcell table of the reserve, without adjustments")
    parser.add_argument("--floorplan", required=True, help="floorplan table of the route")
    parser.add_argument("--router", required=True, help="the router's final figures")
    parser.add_argument("--label", required=True, help="run and stage, for the title")
    parser.add_argument("--direction", choices=("horizontal", "vertical"),
                        help="colour by the layers of one direction, not the worse of both")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--size", type=int, default=2400, help="picture width in pixels")
    parser.add_argument("--report", required=True, help="report to write")
    args = parser.parse_args()

    gcells = plan = None
    try:
        gcells = Gcells(read_gcells(args.usage), read_gcells(args.reserved), read_gcells(args.blocked))
        plan = read_floorplan(args.floorplan)
        lines, passed = compare(gcells, read_router(args.router))
    except MapError as error:
        lines, passed = [f"FAIL {error}"], False

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as output:
        output.write("# written by scripts/congestion_map.py\n" + "\n".join(lines) + "\n")
    if args.png and gcells is not None and plan is not None:
        overflow_line = (f"Overflow: {gcells.overflow_tracks()} tracks on {gcells.overflow_edges()} gcell edges, "
                         f"{gcells.short_edges()} edges short of tracks"
                         + ("; the router's final report agrees." if passed else
                            "; DOES NOT AGREE with the router's final report."))
        draw(gcells, plan, args.label, args.direction, args.png, args.size, overflow_line)
    for line in lines:
        print(line)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
