#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py   Placed design against the floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys
import tkinter

# Utilization may miss the target by this many points. The outline is sized
# from the swapped netlist itself, so only row and site rounding and the
# eight scan multiplexers move it: a wider miss means that the least flanks,
# channels and bands force a core that the cells do not need, and the
# floorplan must change.
UTILIZATION_TOLERANCE = 1.0
ROW_HEIGHT = 3.78
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MX": "FS", "MY": "FN", "MXR90": "FE", "MYR90": "FW"}

# Side that a drawn edge faces in each orientation that keeps the width
TURNED = {"N": {}, "FS": {"south": "north", "north": "south"},
          "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
          "FN": {"west": "east", "east": "west"}}

# Macros may be placed this far off an exact relation, and boxes that are
# closer than the rounding of their sums only touch, in um
SLACK = 0.01
EPSILON = 1e-6
BANKS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")
NOT_COUNTED = re.compile(r"sg13g2_(fill|decap|antenna)")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_settings(path, case):
    tcl = tkinter.Tcl()
    tcl.eval("source {%s}" % path)
    if case:
        tcl.eval("source {%s}" % case)

    def get(name):
        return tcl.eval("set %s" % name)

    def words(text):
        return list(tcl.splitlist(text))

    settings = {
        "utilization_target": float(get("utilization_target")),
        "core_outline": [float(value) for value in words(get("core_outline"))],
        "die_side": float(get("die_side")),
        "macro_halo": float(get("macro_halo")),
        "keepout_size": float(get("keepout_size")),
        "flank_min": float(get("flank_min")),
        "channel_min": float(get("channel_min")),
        "east_flank_trim": float(get("east_flank_trim")),
        "macro_facing": words(get("macro_facing")),
        "spine_min": float(get("spine_min")),
        "region_limit": 100.0 * float(get("region_limit")),
        "mac_reach": float(get("mac_reach")),
        "rmii_pins": words(get("rmii_pins")),
        "signal_layers": words(get("signal_layers")),
        "keepout_layers": words(get("keepout_layers")),
        "scan_chains": int(get("scan_chains")),
        "scan_balance": int(get("scan_balance")),
        "scan_flops": words(get("scan_flops")),
        "scan_mux": get("scan_mux"),
        "pads": {side: words(get("pads_" + side)) for side in ("north", "east", "south", "west")},
    }
    edits = {}
    for name in ("case_move", "case_orient", "case_shift", "case_cut_chain", "case_swap_pads", "case_wire"):
        if tcl.eval("info exists %s" % name) == "1":
            edits[name] = words(get(name))
    return settings, edits


def read_lefs(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name = fields[1]
                    masters[name] = {"class": None, "size": (0.0, 0.0), "pins": {}}
                    pin = None
                elif name and fields[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = fields[1]
                elif name and fields[0] == "SIZE":
                    masters[name]["size"] = (float(fields[1]), float(fields[3]))
                elif name and fields[0] == "PIN":
                    pin = fields[1]
                    masters[name]["pins"][pin] = {"use": "SIGNAL", "rects": []}
                elif name and pin and fields[0] == "USE":
                    masters[name]["pins"][pin]["use"] = fields[1]
                elif name and pin and fields[0] == "RECT":
                    numbers = [float(value) for value in fields[1:] if re.match(r"^-?[\d.]+$", value)]
                    masters[name]["pins"][pin]["rects"].append(numbers[-4:])
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                    name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "nets": {}, "rows": [], "blockages": [], "pins": {}}
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                design["die"] = numbers
            elif text.startswith("ROW "):
                fields = text.split()
                x, y = int(fields[3]), int(fields[4])
                count_x, step_x = int(fields[7]), int(fields[11])
                design["rows"].append((x, y, x + count_x * step_x))
            elif re.match(r"^(COMPONENTS|NETS|BLOCKAGES|PINS|SPECIALNETS) ", text):
                section = text.split()[0]
            elif text.startswith("END ") and text.split()[1] == section:
                section = None
            elif section in ("COMPONENTS", "NETS", "BLOCKAGES", "PINS", "SPECIALNETS"):
                statement += " " + text
                if text.endswith(";"):
                    parse_statement(design, section, statement.strip())
                    statement = ""
    return design


def parse_statement(design, section, text):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, status, x, y, orient = match.groups()
            halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", text)
            design["components"][unescape(name)] = {
                "master": master, "status": status, "x": int(x), "y": int(y), "orient": orient,
                "halo": [int(value) for value in halo.groups()] if halo else None}
        else:
            match = re.match(r"- (\S+) (\S+)", text)
            design["components"][unescape(match.group(1))] = {
                "master": match.group(2), "status": "UNPLACED", "x": 0, "y": 0, "orient": "N"}
    elif section == "SPECIALNETS":
        # Supply wiring is the grid's; only the connections count here
        name = unescape(text.split()[1])
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])]
        if name in design["nets"]:
            design["nets"][name]["pins"] += pins
        else:
            design["nets"][name] = {"pins": pins, "wires": []}
    elif section == "NETS":
        name = unescape(text.split()[1])
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])]
        wires = []
        for layer, points in re.findall(r"(?:ROUTED|NEW) (\S+) (?:\d+ )?((?:\( [-\d* ]+ \) ?)+)", text):
            coordinates = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
            wires.append((layer, coordinates))
        if name in design["nets"]:
            design["nets"][name]["pins"] += pins
            design["nets"][name]["wires"] += wires
        else:
            design["nets"][name] = {"pins": pins, "wires": wires}
    elif section == "BLOCKAGES":
        corners = re.findall(r"\( (-?\d+) (-?\d+) \)", text)
        box = [int(number) for corner in corners for number in corner]
        layer = re.search(r"LAYER (\S+)", text)
        design["blockages"].append({
            "layer": layer.group(1) if layer else None,
            "placement": "PLACEMENT" in text,
            "soft": "SOFT" in text,
            "box": box})
    elif section == "PINS":
        name = unescape(text.split()[1])
        net = re.search(r"\+ NET (\S+)", text)
        design["pins"][name] = unescape(net.group(1)) if net else name


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def footprint(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x = component["x"] / dbu
    y = component["y"] / dbu
    return (x, y, x + width, y + height)


def union_area(boxes, clip):
    cx1, cy1, cx2, cy2 = clip
    boxes = [(max(a, cx1), max(b, cy1), min(c, cx2), min(d, cy2)) for a, b, c, d in boxes]
    boxes = [box for box in boxes if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({cx1, cx2, *[v for box in boxes for v in (box[0], box[2])]})
    ys = sorted({cy1, cy2, *[v for box in boxes for v in (box[1], box[3])]})
    area = 0.0
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            mx, my = (xa + xb) / 2, (ya + yb) / 2
            if any(a < mx < c and b < my < d for a, b, c, d in boxes):
                area += (xb - xa) * (yb - ya)
    return area


def overlaps(first, second):
    """Shared area, edges that only touch aside"""
    return (first[0] < second[2] - EPSILON and second[0] < first[2] - EPSILON
            and first[1] < second[3] - EPSILON and second[1] < first[3] - EPSILON)


# ----------------------------------------------------------------------------
# Case edits
# ----------------------------------------------------------------------------

def apply_edits(design, edits, masters, core, keepout, dbu):
    """Spoils the design as a self-test case asks, in memory only"""
    components = design["components"]
    centre = ((keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2)
    if "case_move" in edits:
        # A cell into the keep-out, or to a place in the core
        pattern = edits["case_move"][0]
        name = next(name for name, item in components.items()
                    if re.search(pattern, name) and masters[item["master"]]["class"] == "CORE")
        place = centre
        if len(edits["case_move"]) == 3:
            place = (core[0] + float(edits["case_move"][1]), core[1] + float(edits["case_move"][2]))
        components[name]["x"] = round(place[0] * dbu)
        components[name]["y"] = round(place[1] * dbu)
    if "case_orient" in edits:
        macro, orient = edits["case_orient"]
        name = next(name for name, item in components.items()
                    if masters[item["master"]]["class"] == "BLOCK" and re.search(r"(^|[./])%s[./]" % macro, name))
        components[name]["orient"] = ORIENTATIONS[orient]
    if "case_shift" in edits:
        macro, dx, dy = edits["case_shift"]
        name = next(name for name, item in components.items()
                    if masters[item["master"]]["class"] == "BLOCK" and re.search(r"(^|[./])%s[./]" % macro, name))
        components[name]["x"] += round(float(dx) * dbu)
        components[name]["y"] += round(float(dy) * dbu)
    if "case_swap_pads" in edits:
        first, second = edits["case_swap_pads"]
        for key in ("x", "y", "orient"):
            components[first][key], components[second][key] = components[second][key], components[first][key]
    if "case_cut_chain" in edits:
        chain = int(edits["case_cut_chain"][0])
        scan_in = pad_net(design, "rmii%d_rxd[0]" % chain, "p2c")
        net = design["nets"][scan_in]
        net["pins"] = [pin for pin in net["pins"] if pin[1] != "SCD"]
    if "case_wire" in edits:
        layer = edits["case_wire"][0]
        points = [(str(round(keepout[0] * dbu - 5000)), str(round(centre[1] * dbu))),
                  (str(round(keepout[2] * dbu + 5000)), str(round(centre[1] * dbu)))]
        next(iter(design["nets"].values()))["wires"].append((layer, points))


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

def pad_net(design, port, pin):
    """Core-side net of the pad on a port"""
    port_net = design["pins"].get(port, port)
    pad = next(inst for inst, name in design["nets"][port_net]["pins"] if name == "pad"
               and inst != "PIN" and not inst.startswith("IO_BOND"))
    return design["pin_nets"].get((pad, pin))


def pad_of_port(design, port):
    port_net = design["pins"].get(port, port)
    return next(inst for inst, name in design["nets"][port_net]["pins"] if name == "pad"
                and inst != "PIN" and not inst.startswith("IO_BOND"))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def item(self, passed, text):
        self.lines.append(("PASS " if passed else "FAIL ") + text)
        self.failed += 0 if passed else 1

    def note(self, text):
        self.lines.append("     " + text)


def core_area(design):
    """Box of the rows, which fill the core before they are cut"""
    dbu = design["dbu"]
    rows = design["rows"]
    return (min(row[0] for row in rows) / dbu, min(row[1] for row in rows) / dbu,
            max(row[2] for row in rows) / dbu, max(row[1] for row in rows) / dbu + ROW_HEIGHT)


def pin_side(master, orient):
    """Side that most of a macro's signal pins face once placed"""
    width, height = master["size"]
    counts = {}
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        x1 = min(rect[0] for rect in pin["rects"])
        y1 = min(rect[1] for rect in pin["rects"])
        x2 = max(rect[2] for rect in pin["rects"])
        y2 = max(rect[3] for rect in pin["rects"])
        gaps = {"south": y1, "north": height - y2, "west": x1, "east": width - x2}
        edge = min(gaps, key=gaps.get)
        counts[edge] = counts.get(edge, 0) + 1
    if not counts:
        return "none"
    edge = max(counts, key=counts.get)
    if orient not in TURNED:
        return "%s turned %s" % (edge, orient)
    return TURNED[orient].get(edge, edge)


def check_relations(boxes, core, keepout, settings, report):
    """The floorplan's relations between macros, edges and channels"""
    bank0, bank1, bank2, bank3 = (boxes[name] for name in BANKS)
    halo = settings["macro_halo"]

    # Bank columns and rows
    report.item(abs(bank0[0] - bank2[0]) < SLACK and abs(bank1[0] - bank3[0]) < SLACK
                and abs(bank0[1] - bank1[1]) < SLACK and abs(bank2[1] - bank3[1]) < SLACK,
                "banks in columns at x %.2f and %.2f, rows at y %.2f and %.2f"
                % (bank0[0] - core[0], bank1[0] - core[0], bank2[1] - core[1], bank0[1] - core[1]))

    # Spine
    spine_low = max(bank2[3], bank3[3])
    spine_high = min(bank0[1], bank1[1])
    report.item(spine_high - spine_low >= settings["spine_min"],
                "spine %.2f um high between the bank rows, least %.0f um"
                % (spine_high - spine_low, settings["spine_min"]))

    # Flanks and channels
    west = min(bank0[0], bank2[0])
    east = max(bank1[2], bank3[2])
    flank_west, flank_east = west - core[0], core[2] - east
    trim = settings["east_flank_trim"]
    report.item(abs(flank_west - flank_east - trim) < SLACK and min(flank_west, flank_east) >= settings["flank_min"],
                "flanks %.2f and %.2f um wide, the east one %.2f um narrower, least %.0f um"
                % (flank_west, flank_east, trim, settings["flank_min"]))
    north, south = bank1[0] - bank0[2], bank3[0] - bank2[2]
    report.item(min(north, south) >= settings["channel_min"],
                "channels %.2f um north and %.2f um south, least %.0f um"
                % (north, south, settings["channel_min"]))

    # Flanks and channels open from end to end
    passages = {
        "west flank": (core[0], core[1], west, core[3]),
        "east flank": (east, core[1], core[2], core[3]),
        "north channel": (bank0[2], spine_high, bank1[0], core[3]),
        "south channel": (bank2[2], core[1], bank3[0], spine_low),
    }
    blocking = ["%s in the %s" % (name, passage) for passage, area in passages.items()
                for name, box in boxes.items() if overlaps(box, area)]
    report.item(not blocking, "flanks and channels open to the core edges"
                + ("" if not blocking else ": " + ", ".join(blocking)))

    # North edge
    gate_list = boxes["u_gate_list"]
    report.item(abs(gate_list[3] - core[3]) < SLACK and gate_list[0] >= bank0[0] - SLACK
                and gate_list[2] <= bank0[2] + SLACK and gate_list[1] >= bank0[3],
                "gate lists on the north edge above bank 0, %.2f um over it" % (gate_list[1] - bank0[3]))

    # Behind bank 1
    behind = [boxes["u_copy_desc"], boxes["u_cell_link"]]
    report.item(all(bank1[3] <= box[1] <= bank1[3] + 2 * halo + SLACK
                    and box[0] >= bank1[0] - SLACK and box[2] <= bank1[2] + SLACK for box in behind),
                "copy descriptors and cell links back to back with bank 1, %s um over it"
                % " and ".join("%.2f" % (box[1] - bank1[3]) for box in behind))

    # South edge, either side of the south channel
    history, stream_table = boxes["u_history"], boxes["u_stream_table"]
    middle = (bank2[2] + bank3[0]) / 2
    report.item(all(abs(box[1] - core[1]) < SLACK and box[3] <= spine_low for box in (history, stream_table))
                and (history[0] + history[2]) / 2 < middle < (stream_table[0] + stream_table[2]) / 2,
                "history and stream table on the south edge, west and east of the south channel")

    # Keep-out
    inside = [name for name, box in boxes.items() if overlaps(box, keepout)]
    report.item(not inside, "keep-out holds no macro" + ("" if not inside else ": " + ", ".join(inside)))


def check_macs(design, settings, masters, report):
    """Each MAC's registers near the pads of its port"""
    dbu = design["dbu"]
    components = design["components"]
    flop_masters = set(settings["scan_flops"])
    reach = settings["mac_reach"]
    for port in range(8):
        try:
            pads = [footprint(components[pad_of_port(design, "rmii%d_%s" % (port, pin))], masters, dbu)
                    for pin in settings["rmii_pins"]]
        except (KeyError, StopIteration):
            report.item(False, "MAC %d: its pads are missing" % port)
            continue
        tag = ".u_port[%d].u_mac." % port
        distances = []
        for inst, item in components.items():
            if tag not in inst or item["master"] not in flop_masters:
                continue
            box = footprint(item, masters, dbu)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            distances.append(min(max(pad[0] - x, 0.0, x - pad[2]) + max(pad[1] - y, 0.0, y - pad[3])
                                 for pad in pads))
        if not distances:
            report.item(False, "MAC %d: no registers found" % port)
            continue
        distances.sort()
        report.item(distances[-1] <= reach,
                    "MAC %d: %d registers, median %.0f um and farthest %.0f um from its pads, limit %.0f um"
                    % (port, len(distances), distances[len(distances) // 2], distances[-1], reach))


def cell_area(design, masters):
    """Area of the standard cells that count towards utilization (um2)"""
    dbu = design["dbu"]
    area = 0.0
    for item in design["components"].values():
        master = masters.get(item["master"])
        if master is None or master["class"] != "CORE" or NOT_COUNTED.match(item["master"]):
            continue
        box = footprint(item, masters, dbu)
        area += (box[2] - box[0]) * (box[3] - box[1])
    return area


def check(design, settings, masters, report, scan_area=None):
    dbu = design["dbu"]
    components = design["components"]
    core = core_area(design)
    width, height = core[2] - core[0], core[3] - core[1]
    # Frozen outline
    x, y, frozen_width, frozen_height = settings["core_outline"]
    side = settings["die_side"]
    die = [value / dbu for value in design["die"]]
    report.item(all(abs(a - b) < SLACK for a, b in zip(core, (x, y, x + frozen_width, y + frozen_height))),
                "core %.2f x %.2f um at (%.2f, %.2f), frozen %.2f x %.2f um at (%.2f, %.2f)"
                % (width, height, core[0], core[1], frozen_width, frozen_height, x, y))
    report.item(all(abs(a - b) < SLACK for a, b in zip(die, (0.0, 0.0, side, side))),
                "die %.2f x %.2f um, frozen %.0f um" % (die[2] - die[0], die[3] - die[1], side))

    # Macros
    facing = dict(zip(settings["macro_facing"][0::2], settings["macro_facing"][1::2]))
    halo = settings["macro_halo"]
    macro_boxes = {}
    for name, side in facing.items():
        found = [inst for inst, item in components.items()
                 if masters[item["master"]]["class"] == "BLOCK" and re.search(r"(^|[./])%s[./]" % name, inst)]
        if len(found) != 1:
            report.item(False, "macro %s found %d times" % (name, len(found)))
            continue
        item = components[found[0]]
        box = footprint(item, masters, dbu)
        macro_boxes[name] = box
        faces = pin_side(masters[item["master"]], item["orient"])
        halos = [value / dbu for value in item["halo"]] if item["halo"] else []
        report.item(faces == side and item["status"] in ("FIXED", "FIRM")
                    and len(halos) == 4 and all(abs(value - halo) < SLACK for value in halos),
                    "macro %-15s %-2s at (%.2f, %.2f), pins face %s (plan %s), halo %s, %s"
                    % (name, item["orient"], box[0] - core[0], box[1] - core[1], faces, side,
                       "/".join("%g" % value for value in halos) or "none", item["status"]))

    # Keep-out
    size = settings["keepout_size"]
    keepout = (core[2] - size, core[3] - size, core[2], core[3])

    if len(macro_boxes) == len(facing):
        check_relations(macro_boxes, core, keepout, settings, report)

    # Blocked area
    blocked = [(a - halo, b - halo, c + halo, d + halo) for a, b, c, d in macro_boxes.values()]
    blocked.append(keepout)
    free = width * height - union_area(blocked, core)

    # Cells
    cells = []
    for inst, item in components.items():
        master = masters.get(item["master"])
        if master is None:
            report.item(False, "cell %s of unknown master %s" % (inst, item["master"]))
            continue
        if master["class"] != "CORE" or NOT_COUNTED.match(item["master"]):
            continue
        cells.append((inst, item, footprint(item, masters, dbu)))
    unplaced = [inst for inst, item, box in cells if item["status"] == "UNPLACED"]
    report.item(not unplaced, "%d standard cells, %d unplaced" % (len(cells), len(unplaced)))

    # Utilization of the scan netlist, by which the outline is defined, and
    # of the optimized placement for reading
    placed_area = sum((box[2] - box[0]) * (box[3] - box[1]) for inst, item, box in cells)
    area = placed_area if scan_area is None else scan_area
    utilization = 100.0 * area / free
    target = 100.0 * settings["utilization_target"]
    report.item(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                "utilization %.1f%% of the scan netlist (%.0f um2 of %.0f um2 free), target %.0f%% +- %.1f"
                % (utilization, area, free, target, UTILIZATION_TOLERANCE))
    if scan_area is not None:
        report.note("utilization %.1f%% after placement optimization (%.0f um2)"
                    % (100.0 * placed_area / free, placed_area))

    # Regions: three bands across the core, split at the bank rows, and the
    # two flanks beside the bank columns
    if all(name in macro_boxes for name in BANKS):
        banks = [macro_boxes[name] for name in BANKS]
        spine_low = max(macro_boxes[name][3] for name in ("u_bank2", "u_bank3"))
        spine_high = min(macro_boxes[name][1] for name in ("u_bank0", "u_bank1"))
        regions = {
            "north": (core[0], spine_high, core[2], core[3]),
            "spine": (core[0], spine_low, core[2], spine_high),
            "south": (core[0], core[1], core[2], spine_low),
            "west flank": (core[0], core[1], min(box[0] for box in banks), core[3]),
            "east flank": (max(box[2] for box in banks), core[1], core[2], core[3]),
        }
        limit = settings["region_limit"]
        for region, box in regions.items():
            region_free = (box[2] - box[0]) * (box[3] - box[1]) - union_area(blocked, box)
            region_area = sum((c[2] - c[0]) * (c[3] - c[1]) for inst, item, c in cells
                              if box[0] <= (c[0] + c[2]) / 2 < box[2] and box[1] <= (c[1] + c[3]) / 2 < box[3])
            share = 100.0 * region_area / region_free if region_free > 0 else 100.0
            report.item(share <= limit, "region %-10s %5.1f%% (%.0f of %.0f um2), limit %.0f%%"
                        % (region, share, region_area, region_free, limit))

    # MACs beside their pads
    check_macs(design, settings, masters, report)

    # Keep-out contents
    inside = [inst for inst, item, box in cells if overlaps(box, keepout)]
    report.item(not inside, "keep-out holds %d cells" % len(inside))
    block = [round(value * dbu) for value in keepout]
    placement = [b for b in design["blockages"] if b["placement"] and not b["soft"]
                 and b["box"][0] <= block[0] and b["box"][1] <= block[1]
                 and b["box"][2] >= block[2] and b["box"][3] >= block[3]]
    report.item(bool(placement), "keep-out has a hard placement blockage over it")
    for layer in settings["keepout_layers"]:
        routing = [b for b in design["blockages"] if b["layer"] == layer and b["box"] == block]
        report.item(bool(routing), "keep-out has a routing blockage on %s" % layer)
    crossing = 0
    for net, data in design["nets"].items():
        for layer, points in data["wires"]:
            numbers = [(float(x) / dbu, float(y) / dbu) for x, y in points if x != "*" and y != "*"]
            for (x1, y1), (x2, y2) in zip(numbers, numbers[1:] or numbers):
                if overlaps((min(x1, x2), min(y1, y2), max(x1, x2) + 1e-3, max(y1, y2) + 1e-3), keepout):
                    crossing += 1
    report.item(crossing == 0, "keep-out crossed by %d signal wire segments" % crossing)

    # Routing layers
    layers = settings["signal_layers"]
    top = SIGNAL_LAYER_ORDER.index(TOP_SIGNAL_LAYER)
    report.item(all(layer in SIGNAL_LAYER_ORDER[:top + 1] for layer in layers),
                "signal layers %s within Metal1 to %s" % ("-".join(layers), TOP_SIGNAL_LAYER))
    above = sum(1 for data in design["nets"].values() for layer, points in data["wires"]
                if layer in SIGNAL_LAYER_ORDER[top + 1:])
    report.item(above == 0, "%d signal wires above %s" % (above, TOP_SIGNAL_LAYER))

    # Pad sides
    die = [value / dbu for value in design["die"]]
    wrong = []
    for side, pads in settings["pads"].items():
        for port in pads:
            if port in ("GAP", "VDD", "VSS", "IOVDD", "IOVSS"):
                continue
            try:
                box = footprint(components[pad_of_port(design, port)], masters, dbu)
            except (KeyError, StopIteration):
                wrong.append("%s has no pad" % port)
                continue
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            if min(distances, key=distances.get) != side:
                wrong.append("%s on the %s side" % (port, min(distances, key=distances.get)))
    report.item(not wrong, "pads on their plan's sides" + ("" if not wrong else ": " + ", ".join(wrong[:8])))

    # Scan chains
    check_chains(design, settings, masters, report)


def check_chains(design, settings, masters, report):
    components = design["components"]
    flop_masters = set(settings["scan_flops"][1::2])
    flops = {inst for inst, item in components.items() if item["master"] in flop_masters}
    plain = [inst for inst, item in components.items() if item["master"] in settings["scan_flops"][0::2]]
    report.item(not plain, "%d scan flops, %d flops left unswapped" % (len(flops), len(plain)))

    loads = {}
    for net, data in design["nets"].items():
        for inst, pin in data["pins"]:
            loads.setdefault(net, []).append((inst, pin))

    def drivers_of(net):
        return [(inst, pin) for inst, pin in loads.get(net, [])
                if pin in ("Q", "Q_N", "X", "Y", "p2c") and inst in components]

    scan_en = pad_net(design, "scan_en", "p2c")
    test_mode = pad_net(design, "test_mode", "p2c")

    def follow(net, pin_name):
        """Loads of a pin name on a net, through buffers and inverters"""
        found = []
        for inst, pin in loads.get(net, []):
            if pin == pin_name:
                found.append(inst)
            elif inst in components and PASS_THROUGH.match(components[inst]["master"]) and pin == "A":
                found += follow(design["pin_nets"].get((inst, "X"), design["pin_nets"].get((inst, "Y"))), pin_name)
        return found

    def reaches_pad(net, pad):
        """A net drives the pad's c2p pin, directly or through buffers that
        repair may have added"""
        for depth in range(8):
            users = [(inst, pin) for inst, pin in loads.get(net, []) if pin not in ("X", "Y", "Q", "Q_N", "p2c")]
            if (pad, "c2p") in users:
                return True
            buffers = [inst for inst, pin in users if pin == "A" and inst in components
                       and re.match(r"sg13g2_(buf|dlygate)", components[inst]["master"])]
            if len(users) != 1 or len(buffers) != 1:
                return False
            net = design["pin_nets"].get((buffers[0], "X"))
        return False

    enabled = set(follow(scan_en, "SCE"))
    missing = [flop for flop in flops if flop not in enabled]
    report.item(not missing, "SCE of every scan flop on scan_en (%d not)" % len(missing))

    seen = set()
    lengths = []
    for chain in range(settings["scan_chains"]):
        net = pad_net(design, "rmii%d_rxd[0]" % chain, "p2c")
        target = pad_of_port(design, "rmii%d_txd[0]" % chain)
        order = []
        problem = ""
        while True:
            heads = [inst for inst in follow(net, "SCD") if inst in flops]
            if len(heads) != 1:
                problem = "%d scan inputs on one link after %d flops" % (len(heads), len(order))
                break
            flop = heads[0]
            if flop in seen:
                problem = "flop %s twice" % flop
                break
            seen.add(flop)
            order.append(flop)
            net = design["pin_nets"].get((flop, "Q"))
            muxes = [inst for inst in follow(net, "A1") if components[inst]["master"].startswith("sg13g2_mux2")
                     and reaches_pad(design["pin_nets"].get((inst, "X")), target)]
            if muxes:
                break
        if not problem:
            mux = muxes[0]
            if mux not in follow(test_mode, "S"):
                problem = "its output multiplexer is not selected by test_mode"
            else:
                last = order[-1]
                source = data_source(design, components, drivers_of, last)
                if source != "logic":
                    problem = "ends on %s, whose D comes from a %s" % (last, source)
        lengths.append(len(order))
        report.item(not problem, "chain %d: %d flops%s" % (chain, len(order), ", " + problem if problem else ""))
    report.item(len(seen) == len(flops), "chains hold %d of %d scan flops" % (len(seen), len(flops)))
    if lengths:
        spread = max(lengths) - min(lengths)
        report.item(spread <= settings["scan_balance"], "chains balanced within %d flops (limit %d)"
                    % (spread, settings["scan_balance"]))


def data_source(design, components, drivers_of, flop):
    """What drives a flop's D pin, through buffers and inverters"""
    net = design["pin_nets"].get((flop, "D"))
    for depth in range(8):
        drivers = drivers_of(net)
        if not drivers:
            return "port"
        inst, pin = drivers[0]
        master = components[inst]["master"]
        if pin == "p2c" or pin in ("Q", "Q_N") or "dfrbp" in master or "slgcp" in master:
            return "register"
        if not PASS_THROUGH.match(master):
            return "logic"
        net = design["pin_nets"].get((inst, "A"))
    return "logic"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    macros = ["RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
              "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist",
              "RM_IHPSG13_2P_1024x32_c2_bm_bist"]
    views = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(views, name) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    for macro in macros:
        view = os.path.join(views, macro + ".lef")
        lefs.append(view if os.path.exists(view) else os.path.join(kit, "sg13g2_sram", "lef", macro + ".lef"))

    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the placed chip")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--scan-def", help="placed scan netlist before optimization, whose cell area "
                        "the utilization target holds")
    parser.add_argument("--case", help="Tcl file that spoils one target, for the self-test")
    parser.add_argument("--report", help="file for the report as well")
    arguments = parser.parse_args()

    settings, edits = read_settings(arguments.settings, arguments.case)
    masters = read_lefs(lefs)
    design = read_def(arguments.def_file)
    design["pin_nets"] = {(inst, pin): net for net, data in design["nets"].items() for inst, pin in data["pins"]}
    if edits:
        dbu = design["dbu"]
        core = core_area(design)
        size = settings["keepout_size"]
        apply_edits(design, edits, masters, core, (core[2] - size, core[3] - size, core[2], core[3]), dbu)

    report = Report()
    scan_area = cell_area(read_def(arguments.scan_def), masters) if arguments.scan_def else None
    check(design, settings, masters, report, scan_area)
    text = "\n".join(report.lines) + "\n%s: %d failed\n" % ("FAILED" if report.failed else "PASSED", report.failed)
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as output:
            output.write(text)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
