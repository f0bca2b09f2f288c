# ============================================================================
# fill_def.py   Metal fill of the streamed chip as DEF shapes
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fill import METAL_NAMES, read_layer_map  # noqa: E402

FILL_CELL_PREFIX = "sangay_fill_"
NET_NAME         = "sangay_fill"

# DEF statements per FILLS entry, to keep each entry readable by any parser
FILL_RECTS_PER_ENTRY = 10000


# ============================================================================
# Fill shapes
# ============================================================================

def read_fill(path, layers, units):
    # Boxes of the fill cells in the top cell, per metal layer, in DEF units
    layout = db.Layout()
    layout.read(path)
    scale = layout.dbu * units
    top = layout.top_cell()
    if top is None:
        sys.exit(f"fill_def: {path} has no single top cell")
    layer_map = read_layer_map()
    cells = [instance for instance in top.each_inst() if instance.cell.name.startswith(FILL_CELL_PREFIX)]
    if not cells:
        sys.exit(f"fill_def: {path} holds no fill cell ({FILL_CELL_PREFIX}*)")

    boxes = {}
    for name in layers:
        index = layout.find_layer(*layer_map[name + ".filler"])
        found = []
        if index is not None:
            for instance in cells:
                shapes = instance.cell.begin_shapes_rec(index)
                while not shapes.at_end():
                    shape = shapes.shape()
                    if not shape.is_box():
                        sys.exit(f"fill_def: a {name} fill shape in {shapes.cell().name} is no box")
                    box = shape.box.transformed(shapes.trans()).transformed(instance.cplx_trans)
                    found.append(tuple(to_def(value, scale) for value in
                                       (box.left, box.bottom, box.right, box.top)))
                    shapes.next()
        boxes[name] = found
    return boxes


def to_def(value, scale):
    # GDS database units to DEF units; fill lies on the manufacturing grid,
    # which both units divide
    converted = value * scale
    if abs(converted - round(converted)) > 1e-6:
        sys.exit(f"fill_def: coordinate {value} falls between DEF units")
    return int(round(converted))


def def_units(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words[:1] == ["COMPONENTS"]:
                break
    sys.exit(f"fill_def: {path} gives no UNITS DISTANCE MICRONS")


# ============================================================================
# DEF sections
# ============================================================================

def fills_section(boxes):
    entries = []
    for name, found in boxes.items():
        for start in range(0, len(found), FILL_RECTS_PER_ENTRY):
            rects = " ".join(f"RECT ( {x1} {y1} ) ( {x2} {y2} )"
                             for x1, y1, x2, y2 in found[start:start + FILL_RECTS_PER_ENTRY])
            entries.append(f"    - LAYER {name} {rects} ;\n")
    return [f"FILLS {len(entries)} ;\n"] + entries + ["END FILLS\n"]


def ground_net(boxes):
    # Each box is a path along its longer side, as special wiring has no
    # extension at its ends
    lines = [f"    - {NET_NAME}\n"]
    first = True
    for name, found in boxes.items():
        for x1, y1, x2, y2 in found:
            if x2 - x1 >= y2 - y1:
                width, middle = y2 - y1, (y1 + y2) // 2
                path = f"( {x1} {middle} ) ( {x2} {middle} )"
            else:
                width, middle = x2 - x1, (x1 + x2) // 2
                path = f"( {middle} {y1} ) ( {middle} {y2} )"
            if width % 2:
                sys.exit(f"fill_def: {name} fill of odd width {width} has no centre line")
            keyword = "+ ROUTED" if first else "NEW"
            lines.append(f"      {keyword} {name} {width} + SHAPE FILLWIRE {path}\n")
            first = False
    lines.append("      + USE GROUND ;\n")
    return lines


def splice(source, output, style, section):
    # Copy the DEF with the fill added: a FILLS section ahead of the special
    # nets, or one more special net
    seen = False
    with open(source) as handle, open(output, "w") as out:
        for line in handle:
            words = line.split()
            if words[:1] == ["FILLS"]:
                sys.exit(f"fill_def: {source} already has a FILLS section")
            if words[:1] == ["SPECIALNETS"]:
                seen = True
                if style == "fills":
                    out.writelines(section)
                    out.write(line)
                else:
                    out.write(f"SPECIALNETS {int(words[1]) + 1} ;\n")
                continue
            if words[:2] == ["END", "SPECIALNETS"] and style == "ground":
                out.writelines(section)
            out.write(line)
    if not seen:
        sys.exit(f"fill_def: {source} has no SPECIALNETS section")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Metal fill of the streamed chip as DEF shapes")
    parser.add_argument("--gds", required=True, help="filled GDS")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same layout")
    parser.add_argument("--output", required=True)
    parser.add_argument("--style", choices=["fills", "ground"], required=True,
                        help="FILLS section, or a special ground net that extraction counts")
    parser.add_argument("--layers", nargs="+", default=METAL_NAMES, choices=METAL_NAMES)
    parser.add_argument("--report", default=None)
    options = parser.parse_args()

    units = def_units(options.def_path)
    boxes = read_fill(options.gds, options.layers, units)
    if not any(boxes.values()):
        sys.exit(f"fill_def: no fill on {' '.join(options.layers)} in {options.gds}")

    section = fills_section(boxes) if options.style == "fills" else ground_net(boxes)
    splice(options.def_path, options.output, options.style, section)

    lines = [f"Fill of {options.gds} added to {options.output} as "
             f"{'a FILLS section' if options.style == 'fills' else 'the ground net ' + NET_NAME}",
             f"{'Layer':<10} {'Shapes':>9} {'Area um2':>12}"]
    for name, found in boxes.items():
        area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in found) / units ** 2
        lines.append(f"{name:<10} {len(found):>9} {area:>12.0f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
