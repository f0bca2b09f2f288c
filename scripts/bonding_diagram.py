#!/usr/bin/env python3
# ============================================================================
# bonding_diagram.py   Bonding diagram and wire rule check of the package
# ============================================================================

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pad_list  # noqa: E402

NORMALS = {"west": (-1.0, 0.0), "south": (0.0, -1.0), "east": (1.0, 0.0), "north": (0.0, 1.0)}


class Wire:
    def __init__(self, pad, lead, start, end):
        self.pad = pad
        self.lead = lead
        self.start = start
        self.end = end
        dx = end[0] - start[0]
        dy = end[1] - start[1]
        self.length = math.hypot(dx, dy)
        normal = NORMALS[pad.side]
        radial = dx * normal[0] + dy * normal[1]
        lateral = abs(dx * normal[1] - dy * normal[0])
        self.angle = math.degrees(math.atan2(lateral, radial))
        self.spacing = None
        self.faults = []

    @property
    def name(self):
        return f"lead {self.lead.number} ({self.pad.signal}, pad {self.pad.number})"


def segment_distance(a, b, c, d):
    """Least distance between segments ab and cd in the plane."""
    def cross(o, p, q):
        return (p[0] - o[0]) * (q[1] - o[1]) - (p[1] - o[1]) * (q[0] - o[0])

    def point_segment(p, s, t):
        dx, dy = t[0] - s[0], t[1] - s[1]
        span = dx * dx + dy * dy
        share = 0.0 if span == 0 else max(0.0, min(1.0, ((p[0] - s[0]) * dx + (p[1] - s[1]) * dy) / span))
        return math.hypot(p[0] - s[0] - share * dx, p[1] - s[1] - share * dy)

    d1, d2 = cross(a, b, c), cross(a, b, d)
    d3, d4 = cross(c, d, a), cross(c, d, b)
    if ((d1 > 0) != (d2 > 0)) and ((d3 > 0) != (d4 > 0)) and d1 and d2 and d3 and d4:
        return 0.0
    return min(point_segment(a, c, d), point_segment(b, c, d),
               point_segment(c, a, b), point_segment(d, a, b))


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def check(layout, package, leads):
    """Wires and their faults, and the faults of the package itself."""
    half = layout.die / 2
    wires = []
    for lead in leads:
        if lead.pad is None:
            continue
        start = (lead.pad.bond_x - half, lead.pad.bond_y - half)
        wires.append(Wire(lead.pad, lead, start, pad_list.lead_position(lead, package)))

    faults = []
    per_side = package["leads_per_side"]
    corner = (per_side - 1) / 2 * package["pitch"] + package["lead_width"] / 2
    if corner >= package["lead_tip"]:
        faults.append(f"corner leads of adjacent sides meet: outer edge at {corner:.0f} um, "
                      f"tips at {package['lead_tip']:.0f} um")
    if package["lead_tip"] + package["bond_inset"] >= package["body"] / 2:
        faults.append("wire ends lie outside the body")
    die_margin = (package["exposed_pad"] - layout.die) / 2
    if die_margin < package["die_margin"]:
        faults.append(f"die edge {die_margin:.0f} um inside the exposed pad, "
                      f"least {package['die_margin']:.0f} um")
    tip_clearance = package["lead_tip"] - package["exposed_pad"] / 2
    if tip_clearance < package["tip_clearance"]:
        faults.append(f"lead tips {tip_clearance:.0f} um from the exposed pad, "
                      f"least {package['tip_clearance']:.0f} um")

    for side in pad_list.SIDES:
        row = sorted((wire for wire in wires if wire.pad.side == side),
                     key=lambda wire: pad_list.counter_clockwise(wire.pad))
        for first, second in zip(row, row[1:]):
            pad_pitch = math.dist(first.start, second.start)
            if pad_pitch < package["min_pad_pitch"]:
                faults.append(f"bond pads of {first.name} and {second.name} {pad_pitch:.1f} um apart, "
                              f"least {package['min_pad_pitch']:.0f} um")
            lead_pitch = math.dist(first.end, second.end)
            if lead_pitch < package["min_lead_pitch"] - 1e-6:
                faults.append(f"wire ends of {first.name} and {second.name} {lead_pitch:.0f} um apart, "
                              f"least {package['min_lead_pitch']:.0f} um")

    for wire in wires:
        if wire.length > package["max_length"]:
            wire.faults.append(f"length {wire.length:.0f} um over {package['max_length']:.0f} um")
        if wire.angle > package["max_angle"]:
            wire.faults.append(f"angle {wire.angle:.1f} degrees over {package['max_angle']:.1f}")

    for index, wire in enumerate(wires):
        for other in wires[index + 1:]:
            distance = segment_distance(wire.start, wire.end, other.start, other.end)
            for one in (wire, other):
                if one.spacing is None or distance < one.spacing[0]:
                    one.spacing = (distance, other if one is wire else wire)
    for wire in wires:
        distance, other = wire.spacing
        if distance < package["min_wire_spacing"]:
            wire.faults.append(f"{distance:.1f} um from the wire of {other.name}, "
                               f"least {package['min_wire_spacing']:.0f} um")
    return wires, faults


def report(wires, faults, package, label):
    lines = [f"Bonding of {label}", ""]
    lines.append(f"{'Lead':>4}  {'Pad':>3}  {'Side':<5}  {'Signal':<14}  {'Length um':>9}  "
                 f"{'Angle deg':>9}  {'Spacing um':>10}  Result")
    for wire in wires:
        result = "ok" if not wire.faults else "FAIL"
        lines.append(f"{wire.lead.number:>4}  {wire.pad.number:>3}  {wire.pad.side:<5}  {wire.pad.signal:<14}  "
                     f"{wire.length:>9.0f}  {wire.angle:>9.1f}  {wire.spacing[0]:>10.1f}  {result}")
    lines.append("")

    lengths = [wire.length for wire in wires]
    angles = [wire.angle for wire in wires]
    spacings = [wire.spacing[0] for wire in wires]
    lines.append(f"wires    {len(wires)}, unbonded leads {', '.join(map(str, package['unbonded']))}")
    lines.append(f"length   {min(lengths):.0f} to {max(lengths):.0f} um "
                 f"(rule at most {package['max_length']:.0f} um)")
    lines.append(f"angle    {min(angles):.1f} to {max(angles):.1f} degrees "
                 f"(rule at most {package['max_angle']:.1f})")
    lines.append(f"spacing  {min(spacings):.1f} um least, centre to centre "
                 f"(rule at least {package['min_wire_spacing']:.0f} um)")
    for side in pad_list.SIDES:
        row = [wire for wire in wires if wire.pad.side == side]
        lines.append(f"{side:<5}    {len(row)} wires, length {min(wire.length for wire in row):.0f} to "
                     f"{max(wire.length for wire in row):.0f} um, angle up to {max(wire.angle for wire in row):.1f} degrees")
    lines.append("")

    failures = [f"FAIL package: {fault}" for fault in faults]
    failures += [f"FAIL wire {wire.name}: {fault}" for wire in wires for fault in wire.faults]
    lines += failures
    if failures:
        lines.append(f"FAIL bonding: {len(failures)} faults")
    else:
        lines.append(f"PASS bonding: {len(wires)} wires within the package rules")
    return lines, not failures


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

LAYERS = {
    # name       layer  fill      frame     pattern
    "body":      (1,  0xf4f4f4, 0x404040, 0),
    "exposed":   (2,  0xd8d8d8, 0x808080, 0),
    "lead":      (3,  0xb08d57, 0x705020, 0),
    "die":       (4,  0xc9d6e8, 0x36507a, 0),
    "pad":       (5,  0x9fb3d1, 0x36507a, 0),
    "bond":      (6,  0xd4a017, 0x8a6a00, 0),
    "wire":      (7,  0x1f6f3f, 0x1f6f3f, 0),
    "fault":     (8,  0xd01010, 0xd01010, 0),
    "unbonded":  (9,  0xffffff, 0x705020, 1),
    "text":      (10, 0x202020, 0x202020, 0),
    "mark":      (11, 0x202020, 0x202020, 0),
}


def draw(layout, package, leads, wires, label, png, pixels):
    import klayout.db as db
    import klayout.lay as lay

    chip = db.Layout()
    chip.dbu = 0.001
    top = chip.create_cell("BONDING")
    layer = {name: chip.layer(number, 0) for name, (number, *_rest) in LAYERS.items()}

    def box(name, x1, y1, x2, y2):
        top.shapes(layer[name]).insert(db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    generator = db.TextGenerator.default_generator()

    def text(string, x, y, height, rotate=False, anchor="left"):
        region = generator.text(string, chip.dbu, height / 0.7)
        bbox = region.bbox()
        shift_x = {"left": 0, "right": -bbox.width(), "centre": -bbox.width() / 2}[anchor]
        region.transform(db.Trans(int(shift_x), int(-bbox.height() / 2)))
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
        region.transform(db.Trans(int(x / chip.dbu), int(y / chip.dbu)))
        top.shapes(layer["text"]).insert(region)

    # Package
    body = package["body"] / 2
    box("body", -body, -body, body, body)
    exposed = package["exposed_pad"] / 2
    box("exposed", -exposed, -exposed, exposed, exposed)
    width = package["lead_width"] / 2
    for lead in leads:
        tip = pad_list.lead_position(lead, package, package["lead_tip"])
        outer = pad_list.lead_position(lead, package, body)
        kind = "lead" if lead.pad else "unbonded"
        if lead.side in ("north", "south"):
            box(kind, tip[0] - width, tip[1], outer[0] + width, outer[1])
        else:
            box(kind, tip[0], tip[1] - width, outer[0], outer[1] + width)

        number = pad_list.lead_position(lead, package, body + 150)
        names = pad_list.lead_position(lead, package, body + 420)
        name = lead.pad.signal if lead.pad else "unbonded"
        vertical = lead.side in ("north", "south")
        outward = lead.side in ("north", "east")
        text(str(lead.number), number[0], number[1], 130, vertical, "left" if outward else "right")
        text(name, names[0], names[1], 130, vertical, "left" if outward else "right")

    # Pin 1 mark in the package corner beside lead 1
    mark = body - 500
    top.shapes(layer["mark"]).insert(db.DPolygon([db.DPoint(-mark, mark), db.DPoint(-mark + 300, mark),
                                                  db.DPoint(-mark, mark - 300)]))

    # Die, pad cells and bond pads
    half = layout.die / 2
    box("die", -half, -half, half, half)
    for pad in layout.pads:
        box("pad", pad.x - half - pad.width / 2, pad.y - half - pad.height / 2,
            pad.x - half + pad.width / 2, pad.y - half + pad.height / 2)
        bond = pad.bond_size / 2
        box("bond", pad.bond_x - half - bond, pad.bond_y - half - bond,
            pad.bond_x - half + bond, pad.bond_y - half + bond)

    for wire in wires:
        path = db.DPath([db.DPoint(*wire.start), db.DPoint(*wire.end)], package["wire_diameter"])
        top.shapes(layer["fault" if wire.faults else "wire"]).insert(path)

    text(f"Sangay-TSN bonding diagram, top view, {label}", -body, body + 2500, 220)
    per_side = package["leads_per_side"]
    text(f"{4 * per_side}-lead QFN, {package['body'] / 1000:g} mm body, {package['pitch'] / 1000:g} mm pitch, "
         f"exposed pad {package['exposed_pad'] / 1000:g} mm, die {layout.die / 1000:g} mm",
         -body, body + 2150, 160)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(chip, False)
    view.clear_layers()
    for name, (number, fill, frame, pattern) in LAYERS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    extent = body + 2300
    view.save_image_with_options(png, pixels, pixels, 0, 2, 0,
                                 db.DBox(-extent - 400, -extent - 400, extent + 400, extent + 400), False)


def main():
    parser = argparse.ArgumentParser(description="bonding diagram and wire rule check")
    pad_list.add_inputs(parser)
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--size", type=int, default=2400, help="picture width and height in pixels")
    parser.add_argument("--report", required=True, help="report to write")
    args = parser.parse_args()

    try:
        layout, package, leads = pad_list.build(args)
        wires, faults = check(layout, package, leads)
        lines, passed = report(wires, faults, package, args.label)
    except (pad_list.PadListError, OSError) as error:
        lines, passed = [f"FAIL {error}"], False
        wires = None

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as output:
        output.write("\n".join(lines) + "\n")
    if args.png and wires is not None:
        draw(layout, package, leads, wires, args.label, args.png, args.size)

    for line in lines:
        if line.startswith(("FAIL", "PASS", "length", "angle", "spacing", "wires")):
            print(line)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
