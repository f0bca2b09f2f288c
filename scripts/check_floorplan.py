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
# eight scan multiplexers move it: a wider miss means the macro table forces
# a core that the cells do not need, and the floorplan must change.
UTILIZATION_TOLERANCE = 1.0
REGION_LIMIT = 60.0
ROW_HEIGHT = 3.78
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MX": "FS", "MY": "FN", "MXR90": "FE", "MYR90": "FW"}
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
        "macro_halo": float(get("macro_halo")),
        "keepout_size": float(get("keepout_size")),
        "flank_min": float(get("flank_min")),
        "channel_min": float(get("channel_min")),
        "macro_places": words(get("macro_places")),
        "signal_layers": words(get("signal_layers")),
        "keepout_layers": words(get("keepout_layers")),
        "scan_chains": int(get("scan_chains")),
        "scan_balance": int(get("scan_balance")),
        "scan_flops": words(get("scan_flops")),
        "scan_mux": get("scan_mux"),
        "pads": {side: words(get("pads_" + side)) for side in ("north", "east", "south", "west")},
    }
    edits = {}
    for name in ("case_move", "case_orient", "case_cut_chain", "case_swap_pads", "case_wire"):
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
                    masters[name] = {"class": None, "size": (0.0, 0.0)}
                elif name and fields[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = fields[1]
                elif name and fields[0] == "SIZE":
                    masters[name]["size"] = (float(fields[1]), float(fields[3]))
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
            design["components"][unescape(name)] = {
                "master": master, "status": status, "x": int(x), "y": int(y), "orient": orient}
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
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# ----------------------------------------------------------------------------
# Case edits
# ----------------------------------------------------------------------------

def apply_edits(design, edits, masters, core, keepout, dbu):
    """Spoils the design as a self-test case asks, in memory only"""
    components = design["components"]
    centre = ((keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2)
    if "case_move" in edits:
        pattern = edits["case_move"][0]
        name = next(name for name, item in components.items()
                    if re.search(pattern, name) and masters[item["master"]]["class"] == "CORE")
        components[name]["x"] = round(centre[0] * dbu)
        components[name]["y"] = round(centre[1] * dbu)
    if "case_orient" in edits:
        macro, orient = edits["case_orient"]
        name = next(name for name, item in components.items()
                    if masters[item["master"]]["class"] == "BLOCK" and re.search(r"(^|[./])%s[./]" % macro, name))
        components[name]["orient"] = ORIENTATIONS[orient]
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


def check(design, settings, masters, report):
    dbu = design["dbu"]
    components = design["components"]
    core = core_area(design)
    width, height = core[2] - core[0], core[3] - core[1]
    report.note("core %.2f x %.2f um at (%.2f, %.2f)" % (width, height, core[0], core[1]))

    # Macros
    places = settings["macro_places"]
    macro_boxes = {}
    for index in range(0, len(places), 4):
        name, orient, x, y = places[index:index + 4]
        found = [inst for inst, item in components.items()
                 if masters[item["master"]]["class"] == "BLOCK" and re.search(r"(^|[./])%s[./]" % name, inst)]
        if len(found) != 1:
            report.item(False, "macro %s found %d times" % (name, len(found)))
            continue
        item = components[found[0]]
        box = footprint(item, masters, dbu)
        macro_boxes[name] = box
        dx, dy = box[0] - core[0] - float(x), box[1] - core[1] - float(y)
        report.item(item["orient"] == ORIENTATIONS[orient] and abs(dx) < 0.01 and abs(dy) < 0.01
                    and item["status"] in ("FIXED", "FIRM"),
                    "macro %-15s %s at (%.2f, %.2f), plan %s at (%s, %s)"
                    % (name, item["orient"], box[0] - core[0], box[1] - core[1],
                       ORIENTATIONS[orient], x, y))

    # Blocked area
    halo = settings["macro_halo"]
    size = settings["keepout_size"]
    keepout = (core[2] - size, core[3] - size, core[2], core[3])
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

    # Utilization
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for inst, item, box in cells)
    utilization = 100.0 * area / free
    target = 100.0 * settings["utilization_target"]
    report.item(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                "utilization %.1f%% (%.0f um2 of %.0f um2 free), target %.0f%% +- %.1f"
                % (utilization, area, free, target, UTILIZATION_TOLERANCE))

    # Regions between the banks
    banks = [macro_boxes[name] for name in ("u_bank0", "u_bank1", "u_bank2", "u_bank3") if name in macro_boxes]
    if len(banks) == 4:
        west = min(box[0] for box in banks)
        east = max(box[2] for box in banks)
        spine_low = max(macro_boxes[name][3] for name in ("u_bank2", "u_bank3"))
        spine_high = min(macro_boxes[name][1] for name in ("u_bank0", "u_bank1"))
        widths = {
            "west flank": (west - core[0], settings["flank_min"]),
            "east flank": (core[2] - east, settings["flank_min"]),
            "north channel": (macro_boxes["u_bank1"][0] - macro_boxes["u_bank0"][2], settings["channel_min"]),
            "south channel": (macro_boxes["u_bank3"][0] - macro_boxes["u_bank2"][2], settings["channel_min"]),
        }
        for passage, (size, least) in widths.items():
            report.item(size >= least, "%-13s %.1f um wide, least %.0f um" % (passage, size, least))
        regions = {
            "west flank": (core[0], core[1], west, core[3]),
            "east flank": (east, core[1], core[2], core[3]),
            "south": (west, core[1], east, spine_low),
            "spine": (west, spine_low, east, spine_high),
            "north": (west, spine_high, east, core[3]),
        }
        for region, box in regions.items():
            region_free = (box[2] - box[0]) * (box[3] - box[1]) - union_area(blocked, box)
            region_area = sum((c[2] - c[0]) * (c[3] - c[1]) for inst, item, c in cells
                              if box[0] <= (c[0] + c[2]) / 2 < box[2] and box[1] <= (c[1] + c[3]) / 2 < box[3])
            share = 100.0 * region_area / region_free if region_free > 0 else 100.0
            report.item(share <= REGION_LIMIT, "region %-10s %5.1f%% (%.0f of %.0f um2), limit %.0f%%"
                        % (region, share, region_area, region_free, REGION_LIMIT))

    # Keep-out
    inside = [inst for inst, item, box in cells if overlaps(box, keepout)]
    report.item(not inside, "keep-out holds %d cells" % len(inside))
    block = [round(value * dbu) for value in keepout]
    placement = [b for b in design["blockages"] if b["placement"] and not b["soft"] and b["box"] == block]
    report.item(bool(placement), "keep-out has a hard placement blockage")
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
                     and (target, "c2p") in loads.get(design["pin_nets"].get((inst, "X")), [])]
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
    check(design, settings, masters, report)
    text = "\n".join(report.lines) + "\n%s: %d failed\n" % ("FAILED" if report.failed else "PASSED", report.failed)
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as output:
            output.write(text)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
