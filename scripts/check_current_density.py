#!/usr/bin/env python3
# ============================================================================
# check_current_density.py   Supply grid current density against the LEF
# ============================================================================

import argparse
import os
import re
import sys
import time
from collections import defaultdict

LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"]+')
CSV_HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
              "Node1 Layer,Node1 X location,Node1 Y location,Current")
DEF_SECTIONS = ("VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS",
                "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                "SCANCHAINS", "GROUPS", "PROPERTYDEFINITIONS", "BEGINEXT")
READ_SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")

# Node positions are printed to 0.1 nm and lie on the layout's grid, so a
# node counts as inside a shape up to one database unit beyond its edge
TOLERANCE = 1
BUCKET_UM = 10.0

# The solver joins a via's cuts to nodes of the shapes that the via touches,
# and those nodes may lie a few microns beyond its pads (along a wide ring,
# for one). A via line is given to the nearest via of its cut layer within
# this distance whose pads touch the shapes that hold both of its nodes.
VIA_REACH_UM = 20.0

# Cell classes whose supply pins are looked up cell by cell, not indexed
CELL_CLASSES = ("CORE",)


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def orient_point(orient, x, y, width, height):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    raise SystemExit(f"FAIL unknown orientation {orient}")


def orient_rect(orient, rect, width=0, height=0):
    x0, y0 = orient_point(orient, rect[0], rect[1], width, height)
    x1, y1 = orient_point(orient, rect[2], rect[3], width, height)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def shift(rect, x, y):
    return (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


def contains(rect, x, y):
    return (rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE
            and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE)


def touches(first, second):
    return (first[0] <= second[2] + TOLERANCE and second[0] <= first[2] + TOLERANCE
            and first[1] <= second[3] + TOLERANCE and second[1] <= first[3] + TOLERANCE)


def distance(rect, x, y):
    dx = max(rect[0] - x, 0, x - rect[2])
    dy = max(rect[1] - y, 0, y - rect[3])
    return (dx * dx + dy * dy) ** 0.5


def narrow_side(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


# The pad ring's supply bus is drawn in every pad and filler cell, some of
# them 1 um long. Shapes of equal width that abut end to end are joined, so
# that a piece of the bus is as wide as the bus and not as one cell.
def merge_runs(rects):
    merged = []
    for axis in (0, 1):
        runs = defaultdict(list)
        for rect in rects:
            runs[(rect[1 - axis], rect[3 - axis])].append(rect)
        for (low, high), run in runs.items():
            if len(run) < 2:
                continue
            run.sort(key=lambda rect: rect[axis])
            start, end, count = run[0][axis], run[0][axis + 2], 1
            for rect in run[1:] + [None]:
                if rect is not None and rect[axis] <= end + TOLERANCE:
                    end = max(end, rect[axis + 2])
                    count += 1
                    continue
                if count > 1:
                    merged.append((start, low, end, high) if axis == 0 else (low, start, high, end))
                if rect is not None:
                    start, end, count = rect[axis], rect[axis + 2], 1
    return merged


# Items found by the bucket that holds a point
class Grid:
    def __init__(self, step):
        self.step = step
        self.buckets = defaultdict(lambda: defaultdict(list))

    def add(self, layer, rect, item, margin=TOLERANCE):
        step = self.step
        cells = self.buckets[layer]
        for bx in range(int((rect[0] - margin) // step), int((rect[2] + margin) // step) + 1):
            for by in range(int((rect[1] - margin) // step), int((rect[3] + margin) // step) + 1):
                cells[(bx, by)].append(item)

    def near(self, layer, x, y):
        cells = self.buckets.get(layer)
        if cells is None:
            return ()
        return cells.get((int(x // self.step), int(y // self.step)), ())


# ----------------------------------------------------------------------------
# Technology and cell views
# ----------------------------------------------------------------------------

class Layer:
    def __init__(self, name, index):
        self.name = name
        self.index = index
        self.kind = None
        self.limit = None
        self.problem = None


class Via:
    def __init__(self, name, cut, cuts, metal):
        self.name = name
        self.cut = cut
        self.cuts = cuts
        self.metal = metal


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = (0, 0)
        self.origin = (0, 0)
        self.pins = {}


class Library:
    def __init__(self, dbu):
        self.dbu = dbu
        self.layers = {}
        self.order = []
        self.vias = {}
        self.macros = {}

    def layer(self, name):
        if name not in self.layers:
            raise SystemExit(f"FAIL layer {name} is not in the technology LEF")
        return self.layers[name]

    def cut_between(self, lower, upper):
        low, high = self.layer(lower).index, self.layer(upper).index
        if low > high:
            low, high = high, low
        between = [name for name in self.order[low + 1:high] if self.layers[name].kind == "CUT"]
        routing = [name for name in self.order[low + 1:high] if self.layers[name].kind == "ROUTING"]
        return between[0] if len(between) == 1 and not routing else None


def block_end(words, at, name):
    while not (words[at].upper() == "END" and words[at + 1] == name):
        at += 1
    return at


def statements(words):
    found, current = [], []
    for word in words:
        if word == ";":
            if current:
                found.append(current)
            current = []
        else:
            current.append(word)
    if current:
        found.append(current)
    return found


def rect_numbers(words, dbu):
    if words[0].upper() == "MASK":
        words = words[2:]
    if words[0].upper() == "ITERATE":
        return None
    x0, y0, x1, y1 = (round(float(word) * dbu) for word in words[:4])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def via_from_rule(name, rule, library, scale):
    if "PATTERN" in rule:
        raise SystemExit(f"FAIL via {name} leaves cuts out by a PATTERN, which this check does not count")
    bottom, cut, top = rule["LAYERS"]
    cut_width, cut_height = (float(word) * scale for word in rule["CUTSIZE"])
    space_x, space_y = (float(word) * scale for word in rule["CUTSPACING"])
    below_x, below_y, above_x, above_y = (float(word) * scale for word in rule["ENCLOSURE"])
    rows, columns = (int(word) for word in rule.get("ROWCOL", ("1", "1")))
    origin_x, origin_y = (float(word) * scale for word in rule.get("ORIGIN", ("0", "0")))
    offsets = [float(word) * scale for word in rule.get("OFFSET", ("0", "0", "0", "0"))]
    half_x = (columns * cut_width + (columns - 1) * space_x) / 2
    half_y = (rows * cut_height + (rows - 1) * space_y) / 2
    metal = {}
    for layer, enclose_x, enclose_y, off_x, off_y in ((bottom, below_x, below_y, offsets[0], offsets[1]),
                                                      (top, above_x, above_y, offsets[2], offsets[3])):
        x, y = origin_x + off_x, origin_y + off_y
        metal[layer] = (round(x - half_x - enclose_x), round(y - half_y - enclose_y),
                        round(x + half_x + enclose_x), round(y + half_y + enclose_y))
    library.layer(cut)
    return Via(name, cut, rows * columns, metal)


def via_from_shapes(name, shapes, library):
    cuts, metal, cut = 0, {}, None
    for layer, rect in shapes:
        if library.layer(layer).kind == "CUT":
            cut = layer
            cuts += 1
        elif layer in metal:
            old = metal[layer]
            metal[layer] = (min(old[0], rect[0]), min(old[1], rect[1]), max(old[2], rect[2]), max(old[3], rect[3]))
        else:
            metal[layer] = rect
    if cut is None or len(metal) != 2:
        raise SystemExit(f"FAIL via {name} has no cut layer between two metals")
    return Via(name, cut, cuts, metal)


def lef_layer(words, at, library, path):
    name = words[at + 1]
    end = block_end(words, at + 2, name)
    if name not in library.layers:
        layer = Layer(name, len(library.order))
        library.layers[name] = layer
        library.order.append(name)
        for statement in statements(words[at + 2:end]):
            key = statement[0].upper()
            if key == "TYPE":
                layer.kind = statement[1].upper()
            elif key == "DCCURRENTDENSITY":
                if len(statement) == 3 and statement[1].upper() == "AVERAGE":
                    layer.limit = float(statement[2])
                else:
                    layer.problem = f"its DCCURRENTDENSITY in {os.path.basename(path)} is a table"
    return end + 2


def lef_via(words, at, library):
    name = words[at + 1]
    end = block_end(words, at + 2, name)
    shapes, rule, layer = [], {}, None
    for statement in statements(words[at + 2:end]):
        key = statement[0].upper()
        if key == "LAYER":
            layer = statement[1]
        elif key == "RECT":
            rect = rect_numbers(statement[1:], library.dbu)
            if rect is None:
                raise SystemExit(f"FAIL via {name}: RECT ITERATE is not read")
            shapes.append((layer, rect))
        elif key == "POLYGON":
            raise SystemExit(f"FAIL via {name}: polygons in vias are not read")
        elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN",
                     "OFFSET", "PATTERN"):
            rule[key] = statement[1:]
    if rule:
        library.vias[name] = via_from_rule(name, rule, library, library.dbu)
    else:
        library.vias[name] = via_from_shapes(name, shapes, library)
    return end + 2


def lef_pin(words, at, macro, library):
    name = words[at + 1]
    at += 2
    shapes, problem = [], None
    while not (words[at].upper() == "END" and words[at + 1] == name):
        if words[at].upper() != "PORT":
            at = words.index(";", at) + 1
            continue
        at += 1
        layer = None
        while words[at].upper() != "END":
            stop = words.index(";", at)
            statement = words[at:stop]
            at = stop + 1
            key = statement[0].upper()
            if key == "LAYER":
                layer = statement[1]
            elif key == "RECT":
                rect = rect_numbers(statement[1:], library.dbu)
                if rect is None:
                    problem = "RECT ITERATE"
                else:
                    shapes.append((layer, rect))
            elif key in ("POLYGON", "PATH"):
                problem = key
            elif key == "VIA":
                values = [word for word in statement[1:] if word.upper() not in ("ITERATE", "MASK")]
                via = library.vias.get(values[-1])
                if via is None:
                    problem = f"via {values[-1]}"
                    continue
                x, y = (round(float(word) * library.dbu) for word in values[:2])
                for metal, rect in via.metal.items():
                    shapes.append((metal, shift(rect, x, y)))
        at += 1
    macro.pins[name] = (shapes, problem)
    return at + 2


def lef_macro(words, at, library):
    name = words[at + 1]
    macro = Macro(name)
    library.macros[name] = macro
    at += 2
    while not (words[at].upper() == "END" and words[at + 1] == name):
        key = words[at].upper()
        if key == "PIN":
            at = lef_pin(words, at, macro, library)
        elif key in ("OBS", "DENSITY"):
            at += 1
            while words[at].upper() != "END":
                at = words.index(";", at) + 1
            at += 1
        else:
            stop = words.index(";", at)
            if key == "CLASS":
                macro.kind = words[at + 1].upper()
            elif key == "SIZE":
                macro.size = (round(float(words[at + 1]) * library.dbu), round(float(words[at + 3]) * library.dbu))
            elif key == "ORIGIN":
                macro.origin = (round(float(words[at + 1]) * library.dbu), round(float(words[at + 2]) * library.dbu))
            at = stop + 1
    return at + 2


def read_lef(path, library):
    with open(path) as handle:
        words = [word for word in LEF_TOKEN.findall(handle.read()) if word[0] != "#"]
    at = 0
    while at < len(words):
        key = words[at].upper()
        if key == "LAYER":
            at = lef_layer(words, at, library, path)
        elif key == "VIA":
            at = lef_via(words, at, library)
        elif key == "MACRO":
            at = lef_macro(words, at, library)
        elif key in ("VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY"):
            at = block_end(words, at + 2, words[at + 1]) + 2
        elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            at = block_end(words, at + 1, words[at]) + 2
        elif key == "BEGINEXT":
            at = words.index("ENDEXT", at) + 1
        elif key == "END":
            at += 2
        else:
            at = words.index(";", at) + 1


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.shapes = []
        self.vias = []


class Layout:
    def __init__(self):
        self.components = {}
        self.pins = []
        self.nets = {}
        self.vias = {}
        self.supplies = set()


def def_units(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words and words[0] in DEF_SECTIONS:
                break
    raise SystemExit(f"FAIL {path} gives no UNITS DISTANCE MICRONS ahead of its sections")


def def_words(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def def_point(words, at, last):
    x = last[0] if words[at + 1] == "*" else int(words[at + 1])
    y = last[1] if words[at + 2] == "*" else int(words[at + 2])
    at += 3
    extension = None
    if words[at] != ")":
        extension = int(words[at])
        at += 1
    return (x, y), extension, at + 1


def def_via(words, library, layout):
    name = words[1]
    rule, shapes, at = {}, [], 2
    while at < len(words) and words[at] != ";":
        if words[at] != "+":
            at += 1
            continue
        key = words[at + 1].upper()
        at += 2
        if key == "RECT":
            layer = words[at]
            at += 1
            if words[at] == "+":
                at += 3
            (x0, y0), _, at = def_point(words, at, (0, 0))
            (x1, y1), _, at = def_point(words, at, (0, 0))
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif key == "POLYGON":
            raise SystemExit(f"FAIL via {name}: polygons in vias are not read")
        else:
            values = []
            while at < len(words) and words[at] not in ("+", ";"):
                values.append(words[at])
                at += 1
            rule[key] = values
    if rule:
        layout.vias[name] = via_from_rule(name, rule, library, 1)
    else:
        layout.vias[name] = via_from_shapes(name, shapes, library)


def def_component(words, layout):
    for at in range(3, len(words) - 1):
        if words[at] == "+" and words[at + 1] in ("PLACED", "FIXED", "COVER"):
            layout.components[words[1]] = (words[2], int(words[at + 3]), int(words[at + 4]), words[at + 6])
            return


def def_pin(words, layout):
    net, ports = None, []
    at = 2
    while at < len(words):
        if words[at] != "+":
            at += 1
            continue
        key = words[at + 1]
        at += 2
        if key == "NET":
            net = words[at]
            continue
        if key == "PORT" or (not ports and key in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")):
            ports.append({"shapes": [], "place": None, "problem": None})
        port = ports[-1] if ports else None
        if key == "LAYER":
            layer = words[at]
            at += 1
            while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            (x0, y0), _, at = def_point(words, at, (0, 0))
            (x1, y1), _, at = def_point(words, at, (0, 0))
            port["shapes"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif key in ("POLYGON", "VIA"):
            port["problem"] = key
        elif key in ("PLACED", "FIXED", "COVER"):
            port["place"] = (int(words[at + 1]), int(words[at + 2]), words[at + 4])
    for port in ports:
        if port["place"] is None:
            continue
        x, y, orient = port["place"]
        shapes = [(layer, shift(orient_rect(orient, rect), x, y)) for layer, rect in port["shapes"]]
        layout.pins.append((words[1], net, shapes, port["problem"]))


def def_wiring(words, at, net, library, layout):
    layer = words[at]
    half = int(words[at + 1]) // 2
    at += 2
    while words[at] == "+" and words[at + 1] in ("SHAPE", "STYLE", "MASK"):
        at += 3
    last, last_extension = None, 0
    while words[at] not in ("NEW", "+", ";"):
        word = words[at]
        if word == "(":
            # special wires end flush with their points unless a point gives an extension
            point, extension, at = def_point(words, at, last or (0, 0))
            extension = extension or 0
            if last is not None and point != last and half > 0:
                if point[0] != last[0] and point[1] != last[1]:
                    raise SystemExit(f"FAIL net {net.name}: a diagonal wire on {layer} is not read")
                (start, start_extension), (end, end_extension) = sorted(((last, last_extension), (point, extension)))
                if start[1] == end[1]:
                    rect = (start[0] - start_extension, start[1] - half, end[0] + end_extension, end[1] + half)
                else:
                    rect = (start[0] - half, start[1] - start_extension, end[0] + half, end[1] + end_extension)
                net.shapes.append((layer, rect))
            last, last_extension = point, extension
        elif word == "MASK":
            at += 2
        else:
            via = layout.vias.get(word) or library.vias.get(word)
            if via is None:
                raise SystemExit(f"FAIL net {net.name}: via {word} is in neither the DEF nor the LEF")
            at += 1
            orient = "N"
            if words[at] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                orient = words[at]
                at += 1
            columns, rows, step_x, step_y = 1, 1, 0, 0
            if words[at] == "DO":
                columns, rows = int(words[at + 1]), int(words[at + 3])
                step_x, step_y = int(words[at + 5]), int(words[at + 6])
                at += 7
            for column in range(columns):
                for row in range(rows):
                    x, y = last[0] + column * step_x, last[1] + row * step_y
                    pads = {metal: shift(orient_rect(orient, rect), x, y) for metal, rect in via.metal.items()}
                    net.vias.append((via, x, y, pads))
            if layer in via.metal:
                layer = next(metal for metal in via.metal if metal != layer)
    return at


def def_special_net(words, library, layout, wanted):
    name = words[1]
    for at in range(2, len(words) - 2):
        if words[at] == "+" and words[at + 1] == "USE" and words[at + 2] in ("POWER", "GROUND"):
            if any(words[other] == "+" and words[other + 1] in ("ROUTED", "FIXED", "COVER")
                   for other in range(2, len(words) - 1)):
                layout.supplies.add(name)
    if wanted is not None and name not in wanted:
        return
    net = layout.nets.setdefault(name, Net(name))
    at = 2
    while at < len(words) and words[at] == "(":
        stop = words.index(")", at)
        net.connections.append((words[at + 1], words[at + 2]))
        at = stop + 1
    while at < len(words) and words[at] != ";":
        if words[at] != "+":
            if words[at] == "NEW":
                at = def_wiring(words, at + 1, net, library, layout)
            else:
                at += 1
            continue
        key = words[at + 1]
        at += 2
        if key in ("ROUTED", "FIXED", "COVER"):
            at = def_wiring(words, at, net, library, layout)
        elif key == "SHIELD":
            at = def_wiring(words, at + 1, net, library, layout)
        elif key == "RECT":
            layer = words[at]
            at += 1
            if words[at] == "+":
                at += 3
            (x0, y0), _, at = def_point(words, at, (0, 0))
            (x1, y1), _, at = def_point(words, at, (0, 0))
            net.shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif key == "POLYGON":
            raise SystemExit(f"FAIL net {name}: polygons in special wiring are not read")
        elif key == "VIA":
            via = layout.vias.get(words[at]) or library.vias.get(words[at])
            if via is None:
                raise SystemExit(f"FAIL net {name}: via {words[at]} is in neither the DEF nor the LEF")
            at += 1
            if words[at] == "+":
                at += 3
            orient = "N"
            if words[at] != "(":
                orient = words[at]
                at += 1
            while words[at] == "(":
                (x, y), _, at = def_point(words, at, (0, 0))
                pads = {metal: shift(orient_rect(orient, rect), x, y) for metal, rect in via.metal.items()}
                net.vias.append((via, x, y, pads))


def read_def(path, library, wanted):
    layout = Layout()
    handlers = {"VIAS": lambda words: def_via(words, library, layout),
                "COMPONENTS": lambda words: def_component(words, layout),
                "PINS": lambda words: def_pin(words, layout),
                "SPECIALNETS": lambda words: def_special_net(words, library, layout, wanted)}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] not in DEF_SECTIONS:
                continue
            section = words[0]
            stop = "ENDEXT" if section == "BEGINEXT" else "END " + section
            if section not in READ_SECTIONS:
                for line in handle:
                    if line.lstrip().startswith(stop):
                        break
                continue
            handler = handlers[section]
            statement = []
            for line in handle:
                text = line.strip()
                if text.startswith(stop):
                    break
                if text.startswith("-") or statement:
                    statement.append(text)
                    if text.endswith(";"):
                        handler(def_words(" ".join(statement)))
                        statement = []
    return layout


# ----------------------------------------------------------------------------
# Conductors of one net
# ----------------------------------------------------------------------------

# Shapes of one net. Standard cells, half a million of them, are indexed by
# their outlines, and their pins are drawn only when a node falls inside.
class Conductors:
    def __init__(self, net, library, layout):
        dbu = library.dbu
        self.library = library
        self.net = net
        self.shapes = Grid(round(BUCKET_UM * dbu))
        self.rects = []
        self.via_grid = Grid(round(BUCKET_UM * dbu))
        self.vias = net.vias
        self.cells = Grid(round(BUCKET_UM * dbu))
        self.cell_rects = {}
        self.problems = []

        # special wiring and via pads
        for layer, rect in net.shapes:
            self.add(layer, rect)
        reach = round(VIA_REACH_UM * dbu)
        for number, (via, _x, _y, pads) in enumerate(net.vias):
            for layer, rect in pads.items():
                self.add(layer, rect)
            box = [min(rect[i] for rect in pads.values()) for i in (0, 1)] + \
                  [max(rect[i] for rect in pads.values()) for i in (2, 3)]
            self.via_grid.add(via.cut, box, number, margin=reach)

        # block pins
        pin_names = {pin for component, pin in net.connections if component == "PIN"}
        for name, pin_net, shapes, problem in layout.pins:
            if pin_net == net.name or name in pin_names:
                if problem:
                    self.problems.append(f"block pin {name} has a {problem}, which is not read")
                for layer, rect in shapes:
                    self.add(layer, rect)

        # instance pins
        wildcard = {pin for component, pin in net.connections if component == "*"}
        named = defaultdict(set)
        for component, pin in net.connections:
            if component not in ("*", "PIN"):
                named[component].add(pin)
        for component in named:
            if component not in layout.components:
                self.problems.append(f"component {component} is connected but not placed")
        missing = defaultdict(int)
        for name, (master_name, x, y, orient) in layout.components.items():
            master = library.macros.get(master_name)
            if master is None:
                missing[master_name] += 1
                continue
            pins = tuple(pin for pin in master.pins if pin in wildcard or pin in named.get(name, ()))
            if not pins:
                continue
            if master.kind in CELL_CLASSES and name not in named:
                width, height = master.size
                box = shift(orient_rect(orient, (0, 0, width, height), width, height), x, y)
                self.cells.add("cell", box, (master_name, x, y, orient, pins))
                continue
            for layer, rect in self.pin_rects(master, orient, pins):
                self.add(layer, shift(rect, x, y))
        for master_name, count in sorted(missing.items()):
            self.problems.append(f"{count} components of {master_name}, whose view is in no LEF given")

        # runs of abutting shapes
        by_layer = defaultdict(list)
        for layer, rect in self.rects:
            by_layer[layer].append(rect)
        for layer, rects in by_layer.items():
            for rect in merge_runs(rects):
                self.add(layer, rect)

    def add(self, layer, rect):
        if rect[2] > rect[0] and rect[3] > rect[1]:
            self.shapes.add(layer, rect, len(self.rects))
            self.rects.append((layer, rect))

    def pin_rects(self, master, orient, pins):
        key = (master.name, orient, pins)
        if key not in self.cell_rects:
            width, height = master.size
            rects = []
            for pin in pins:
                shapes, problem = master.pins[pin]
                if problem:
                    self.problems.append(f"pin {pin} of {master.name} has a {problem}, which is not read")
                for layer, rect in shapes:
                    rects.append((layer, orient_rect(orient, shift(rect, *master.origin), width, height)))
            self.cell_rects[key] = rects
        return self.cell_rects[key]

    # shapes that hold a point
    def holding(self, layer, x, y):
        found = [self.rects[item][1] for item in self.shapes.near(layer, x, y)
                 if contains(self.rects[item][1], x, y)]
        for master_name, cx, cy, orient, pins in self.cells.near("cell", x, y):
            master = self.library.macros[master_name]
            for pin_layer, rect in self.pin_rects(master, orient, pins):
                if pin_layer == layer and contains(shift(rect, cx, cy), x, y):
                    found.append(shift(rect, cx, cy))
        return found

    # A piece is as wide as the narrow side of the widest shape that holds
    # both its ends. A piece from a rail into a cell's pin ends in two
    # touching shapes, and is given the narrower of the two.
    def wire_width(self, layer, x0, y0, x1, y1):
        best = 0
        for item in self.shapes.near(layer, x0, y0):
            rect = self.rects[item][1]
            if contains(rect, x0, y0) and contains(rect, x1, y1):
                best = max(best, narrow_side(rect))
        if best:
            return best, "one"
        first = self.holding(layer, x0, y0)
        second = self.holding(layer, x1, y1)
        for rect in first:
            if contains(rect, x1, y1):
                best = max(best, narrow_side(rect))
        if best:
            return best, "one"
        for one in first:
            for other in second:
                if touches(one, other):
                    best = max(best, min(narrow_side(one), narrow_side(other)))
        return best, "two" if best else None

    # via array that a via line belongs to
    def via_of(self, cut, lower, x0, y0, upper, x1, y1):
        best, chosen = None, None
        below = above = None
        for number in set(self.via_grid.near(cut, x0, y0)) | set(self.via_grid.near(cut, x1, y1)):
            via, _x, _y, pads = self.vias[number]
            if via.cut != cut or lower not in pads or upper not in pads:
                continue
            gap = distance(pads[lower], x0, y0) + distance(pads[upper], x1, y1)
            if best is not None and gap >= best:
                continue
            if below is None:
                below = self.holding(lower, x0, y0)
                above = self.holding(upper, x1, y1)
            if any(touches(rect, pads[lower]) for rect in below) and \
               any(touches(rect, pads[upper]) for rect in above):
                best, chosen = gap, number
        return chosen


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

class Worst:
    def __init__(self):
        self.pieces = 0
        self.density = -1.0
        self.place = None
        self.over = 0
        self.largest_line = 0.0

    def take(self, density, limit, place):
        self.pieces += 1
        if limit is not None and density > limit:
            self.over += 1
        if density > self.density:
            self.density = density
            self.place = place


def current_files(arguments):
    files = []
    for item in arguments:
        if os.path.isdir(item):
            found = sorted(name for name in os.listdir(item) if name.endswith(".current.csv"))
            if not found:
                raise SystemExit(f"FAIL no NET.current.csv in {item}")
            files += [os.path.join(item, name) for name in found]
        elif os.path.isfile(item):
            files.append(item)
        else:
            raise SystemExit(f"FAIL {item} does not exist")
    nets = {}
    for path in files:
        name = os.path.basename(path)
        if not name.endswith(".current.csv"):
            raise SystemExit(f"FAIL {path} is not named NET.current.csv")
        nets[name[:-len(".current.csv")]] = path
    return nets


def judge_net(name, path, library, layout, scale, lines, rows, failures):
    dbu = library.dbu
    net = layout.nets.get(name)
    if net is None or not (net.shapes or net.vias):
        failures.append(f"FAIL {name} wiring: the DEF has no special wiring for this net")
        return
    conductors = Conductors(net, library, layout)

    layers = defaultdict(Worst)
    counts = defaultdict(int)
    unmatched = defaultdict(list)
    via_current = defaultdict(float)
    with open(path) as handle:
        if handle.readline().strip() != CSV_HEADER:
            failures.append(f"FAIL {name} currents: {path} does not start with the expected header")
            return
        for text in handle:
            fields = text.split(",")
            if len(fields) != 7:
                unmatched["unreadable"].append(text.strip())
                continue
            layer0, layer1 = fields[0], fields[3]
            x0, y0 = round(float(fields[1]) * dbu), round(float(fields[2]) * dbu)
            x1, y1 = round(float(fields[4]) * dbu), round(float(fields[5]) * dbu)
            milliamps = abs(float(fields[6])) * 1000.0 * scale
            counts["lines"] += 1

            # piece of wire
            if layer0 == layer1:
                width, how = conductors.wire_width(layer0, x0, y0, x1, y1)
                if how is None:
                    unmatched[layer0].append(text.strip())
                    continue
                counts[how] += 1
                layers[layer0].take(milliamps * dbu / width, library.layer(layer0).limit, (x0, y0, x1, y1, width))
                continue

            # line of a via
            if library.layer(layer0).index > library.layer(layer1).index:
                layer0, x0, y0, layer1, x1, y1 = layer1, x1, y1, layer0, x0, y0
            cut = library.cut_between(layer0, layer1)
            number = None if cut is None else conductors.via_of(cut, layer0, x0, y0, layer1, x1, y1)
            if number is None:
                unmatched[f"{layer0}-{layer1}"].append(text.strip())
                continue
            counts["via lines"] += 1
            via_current[number] += milliamps
            worst = layers[cut]
            worst.largest_line = max(worst.largest_line, milliamps)

    # The solver splits an array into groups of cuts between pairs of nodes,
    # and gives each line's current as a magnitude. The sum over the array's
    # lines, divided by its cuts, is the mean current of one cut.
    for number, milliamps in via_current.items():
        via, x, y, _pads = conductors.vias[number]
        layers[via.cut].take(milliamps / via.cuts, library.layer(via.cut).limit, (x, y, via.name, via.cuts))

    # rows of the report
    failures += [f"FAIL {name} views: {problem}" for problem in sorted(set(conductors.problems))]
    if not counts["lines"]:
        failures.append(f"FAIL {name} currents: {path} holds no line")
    matched = counts["one"] + counts["two"] + counts["via lines"]
    lines.append(f"net {name}: {counts['lines']} lines of {path}, {matched} matched to the layout")
    lines.append(f"  {counts['one']:>9} wire pieces inside one shape or run of abutting shapes")
    lines.append(f"  {counts['two']:>9} wire pieces across two touching shapes (rail into a cell pin)")
    lines.append(f"  {counts['via lines']:>9} via lines on {len(via_current)} of the net's "
                 f"{len(conductors.vias)} via arrays")
    for kind, texts in sorted(unmatched.items()):
        failures.append(f"FAIL {name} {kind}: {len(texts)} lines match no shape of the net, first {texts[0]}")
    for layer_name in library.order:
        if layer_name not in layers:
            continue
        worst = layers[layer_name]
        layer = library.layer(layer_name)
        unit = "mA/cut" if layer.kind == "CUT" else "mA/um"
        if layer.limit is None:
            failures.append(f"FAIL {name} {layer_name}: no limit, because "
                            f"{layer.problem or 'the LEF gives the layer no DCCURRENTDENSITY AVERAGE'}")
            limit_text, ratio = "none", float("inf")
        else:
            limit_text, ratio = f"{layer.limit:g}", worst.density / layer.limit
        if layer.kind == "CUT":
            x, y, via_name, cuts = worst.place
            place = f"({x / dbu:.3f}, {y / dbu:.3f}) {via_name}, {cuts} cuts"
        else:
            x0, y0, x1, y1, width = worst.place
            place = f"({x0 / dbu:.3f}, {y0 / dbu:.3f}) to ({x1 / dbu:.3f}, {y1 / dbu:.3f}), {width / dbu:g} um wide"
        status = "FAIL" if worst.over or layer.limit is None else "ok"
        rows.append(f"{status:<4} {name:<5} {layer_name:<10} {worst.pieces:>8} {worst.density:>9.4f} "
                    f"{limit_text:>6} {unit:<6} {ratio:>6.3f} {worst.over:>6}   {place}")
        if worst.over:
            failures.append(f"FAIL {name} {layer_name}: {worst.over} over {limit_text} {unit}, "
                            f"worst {worst.density:.4f} at {place}")
        if layer.kind == "CUT":
            lines.append(f"  {layer_name:<9} largest via line {worst.largest_line:.4f} mA, "
                         f"{worst.largest_line / layer.limit if layer.limit else float('inf'):.3f}"
                         f" times the limit of one cut")


def main():
    parser = argparse.ArgumentParser(description="current density of the supply grid against the technology LEF")
    parser.add_argument("--lef", nargs="+", action="extend", required=True,
                        help="technology LEF first, then the views of the cells, pads and macros")
    parser.add_argument("--def", dest="def_file", required=True, help="layout that the drop analysis solved")
    parser.add_argument("--currents", nargs="+", required=True,
                        help="folder of NET.current.csv files, or the files")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every current")
    parser.add_argument("--report", help="file for the report as well")
    arguments = parser.parse_args()

    start = time.time()
    nets = current_files(arguments.currents)
    library = Library(def_units(arguments.def_file))
    for path in arguments.lef:
        read_lef(path, library)
    layout = read_def(arguments.def_file, library, set(nets))

    lines = ["Current density of the supply grid against DCCURRENTDENSITY AVERAGE",
             f"technology  {arguments.lef[0]}",
             f"layout      {arguments.def_file}",
             f"scale       {arguments.scale:g}", ""]
    failures = [f"FAIL {name} currents: the net is wired in the DEF and has no NET.current.csv"
                for name in sorted(layout.supplies - set(nets))]
    if os.path.getmtime(arguments.def_file) > max(os.path.getmtime(path) for path in nets.values()):
        lines += ["The DEF is newer than the currents, which may come from another layout.", ""]
    rows = []
    for name in sorted(nets):
        judge_net(name, nets[name], library, layout, arguments.scale, lines, rows, failures)

    header = (f"{'':<4} {'net':<5} {'layer':<10} {'pieces':>8} {'worst':>9} {'limit':>6} {'unit':<6} "
              f"{'ratio':>6} {'over':>6}   place of the worst")
    lines += ["", header] + rows + [""] + failures
    lines.append(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} failed, "
                 f"{len(nets)} nets in {time.time() - start:.0f} s")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as output:
            output.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
