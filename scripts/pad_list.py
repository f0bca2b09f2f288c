#!/usr/bin/env python3
# ============================================================================
# pad_list.py   Pad list of the chip from its final layout
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from dataclasses import dataclass

SIDES = ("west", "south", "east", "north")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
DEFAULT_LEFS = [os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lef", name)
                for name in ("sg13g2_io.lef", "bondpad_70x70.lef")]
# Cells that pass one input on, as (input, output): buffers, delay cells and
# the inverter pairs that repair puts on long nets
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate|dlyb)"), ("A", "X")),
    (re.compile(r"sg13g2_inv_"), ("A", "Y")),
]


def pass_pins(master):
    for pattern, pins in PASS_CELLS:
        if pattern.match(master):
            return pins
    return None

BEGIN_MARK = ".. pad-list-begin"
END_MARK = ".. pad-list-end"

SUPPLY_NAMES = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
SUPPLY_USE = {"VDD": "supply", "VSS": "ground", "IOVDD": "supply", "IOVSS": "ground"}
SUPPLY_DOMAIN = {"VDD": "core 1.2 V", "VSS": "core 1.2 V", "IOVDD": "IO 3.3 V", "IOVSS": "IO 3.3 V"}
DRIVE = {
    "sg13g2_IOPadOut4mA": "4 mA",
    "sg13g2_IOPadOut16mA": "16 mA",
    "sg13g2_IOPadInOut16mA": "16 mA",
}

# Package table rows by their label in the pad list document
PACKAGE_ROWS = {
    "body": "Body size, square",
    "leads_per_side": "Leads per side",
    "pitch": "Lead pitch",
    "lead_width": "Lead width",
    "lead_tip": "Lead tip from the package centre",
    "bond_inset": "Wire end on the lead, from its tip",
    "exposed_pad": "Exposed die pad, square",
    "unbonded": "Unbonded leads",
    "wire_diameter": "Wire diameter",
    "max_length": "Longest wire",
    "max_angle": "Largest angle from the pad's normal",
    "min_wire_spacing": "Least wire spacing, centre to centre",
    "min_pad_pitch": "Least bond pad pitch",
    "min_lead_pitch": "Least pitch of wire ends on the leads",
    "die_margin": "Least die edge to exposed pad edge",
    "tip_clearance": "Least lead tip to exposed pad edge",
}
# Values in um, degrees or counts, whatever unit the table gives
UNIT_SCALE = {"mm": 1000.0, "um": 1.0, "degrees": 1.0, "": 1.0}


class PadListError(Exception):
    pass


@dataclass
class Pad:
    instance: str
    master: str
    orient: str
    x: float
    y: float
    width: float
    height: float
    side: str = ""
    signal: str = ""
    bond_x: float = 0.0
    bond_y: float = 0.0
    bond_size: float = 0.0
    scan: str = "--"
    direction: str = ""
    number: int = 0
    lead: int = 0
    chain_length: int = 0

    @property
    def supply(self):
        return self.master in SUPPLY_NAMES


@dataclass
class Lead:
    number: int
    side: str
    index: int
    pad: Pad = None


@dataclass
class Layout:
    die: float
    pads: list


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Components, and the pins on each net, of a DEF."""
    units = None
    die = None
    instances = {}
    nets = {}
    section = None
    net = None
    header = ""
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                    die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                    section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(text)
                if match:
                    name, master, x, y, orient = match.groups()
                    instances[name] = (master, float(x), float(y), orient)
                continue

            # Net headers may run over several lines before the routing. The
            # ports' nets stand among the special nets, because of the bond pads.
            if text.startswith("- "):
                net = text.split()[1]
                header = text
            elif net is not None:
                header += " " + text
            else:
                continue
            cut = re.search(r"\s(\+|;)", header)
            if cut:
                nets[net] = CONNECTION.findall(header[:cut.start()])
                net = None
    if units is None or die is None:
        raise PadListError(f"{path}: no UNITS or DIEAREA line")
    if not instances or not nets:
        raise PadListError(f"{path}: no COMPONENTS or NETS section")
    scale = 1.0 / units
    instances = {name: (master, x * scale, y * scale, orient)
                 for name, (master, x, y, orient) in instances.items()}
    if abs(die[0] - die[1]) > 1e-6:
        raise PadListError(f"{path}: die is not square ({die[0]} x {die[1]})")
    return die[0] * scale, instances, nets


def placed_size(size, orient):
    width, height = size
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


def side_of(x, y, die):
    distances = {"west": x, "east": die - x, "south": y, "north": die - y}
    return min(distances, key=distances.get)


def read_layout(def_path, lef_paths):
    die, instances, nets = read_def(def_path)
    sizes = read_lef_sizes(lef_paths)

    pads = {}
    bonds = {}
    for name, (master, x, y, orient) in instances.items():
        if name.startswith("u_pad_"):
            pads[name] = (master, x, y, orient)
        elif name.startswith("IO_BOND_u_pad_"):
            bonds[name[len("IO_BOND_"):]] = (master, x, y, orient)
    if not pads:
        raise PadListError(f"{def_path}: no pad instance u_pad_*")

    result = []
    for name, (master, x, y, orient) in sorted(pads.items()):
        if master not in sizes:
            raise PadListError(f"{name}: no LEF size for {master}")
        width, height = placed_size(sizes[master], orient)
        pad = Pad(name, master, orient, x + width / 2, y + height / 2, width, height)
        pad.side = side_of(pad.x, pad.y, die)

        if name not in bonds:
            raise PadListError(f"{name}: no bond pad IO_BOND_{name}")
        bond_master, bx, by, bond_orient = bonds[name]
        if bond_master not in sizes:
            raise PadListError(f"{name}: no LEF size for {bond_master}")
        bond_width, bond_height = placed_size(sizes[bond_master], bond_orient)
        pad.bond_x = bx + bond_width / 2
        pad.bond_y = by + bond_height / 2
        pad.bond_size = min(bond_width, bond_height)
        if side_of(pad.bond_x, pad.bond_y, die) != pad.side:
            raise PadListError(f"{name}: bond pad on another side than its pad")
        along = (pad.bond_x - pad.x) if pad.side in ("north", "south") else (pad.bond_y - pad.y)
        if abs(along) > 1e-3:
            raise PadListError(f"{name}: bond pad off the pad's centre line by {along:.3f} um")
        result.append(pad)

    # Signal of each pad from the port on its pad pin
    pad_nets = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in pads and pin == "pad":
                pad_nets[instance] = (net, pins)
    for pad in result:
        if pad.supply:
            pad.signal = SUPPLY_NAMES[pad.master]
            continue
        if pad.instance not in pad_nets:
            raise PadListError(f"{pad.instance}: pad pin on no net")
        net, pins = pad_nets[pad.instance]
        ports = [pin for instance, pin in pins if instance == "PIN"]
        if len(ports) != 1:
            raise PadListError(f"{pad.instance}: net {net} has {len(ports)} ports")
        pad.signal = ports[0]

    trace_scan(result, instances, nets)
    return Layout(die, result)


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def trace_scan(pads, instances, nets):
    """Follow every scan chain from its input pad to its output pad."""
    net_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net

    def reach(net):
        # Scan sinks of a net and of the cells that pass it on
        found = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in nets.get(current, []):
                pins = pass_pins(instances.get(instance, ("",))[0])
                if pins and pin == pins[0]:
                    output = net_of.get((instance, pins[1]))
                    if output:
                        todo.append(output)
                elif pin == "SCD" or (instance.startswith("scan_out_mux_") and pin == "A1"):
                    found.append((instance, pin))
        return found

    def driver_chain(net):
        # Back from a pad's core pin to the cell that drives it
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = [(instance, pin) for instance, pin in nets.get(net, [])
                       if pin in ("X", "Q", "Y") and instance in instances]
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            pins = pass_pins(instances[instance][0])
            if pins and pin == pins[1]:
                net = net_of.get((instance, pins[0]))
                continue
            return instance
        return None

    by_instance = {pad.instance: pad for pad in pads}
    for pad in pads:
        if pad.master != "sg13g2_IOPadIn":
            continue
        start = net_of.get((pad.instance, "p2c"))
        if start is None:
            continue
        sinks = reach(start)
        if not sinks:
            continue
        if len(sinks) != 1 or sinks[0][1] != "SCD":
            raise PadListError(f"{pad.instance}: {len(sinks)} scan inputs on its net")

        flop = sinks[0][0]
        count = 1
        seen = {flop}
        while True:
            q_net = net_of.get((flop, "Q"))
            following = reach(q_net) if q_net else []
            if len(following) != 1:
                raise PadListError(f"scan from {pad.instance}: {len(following)} successors of {flop}")
            instance, pin = following[0]
            if pin == "A1":
                break
            if instance in seen:
                raise PadListError(f"scan from {pad.instance}: loop at {instance}")
            seen.add(instance)
            flop = instance
            count += 1

        mux = instance
        chain = int(mux.rsplit("_", 1)[1])
        outputs = [name for name, other in by_instance.items()
                   if other.master.startswith("sg13g2_IOPadOut")
                   and driver_chain(net_of.get((name, "c2p"), "")) == mux]
        if len(outputs) != 1:
            raise PadListError(f"scan chain {chain}: {len(outputs)} output pads")
        pad.scan = f"chain {chain} in"
        by_instance[outputs[0]].scan = f"chain {chain} out"
        pad.chain_length = count


# ----------------------------------------------------------------------------
# Settings and interface
# ----------------------------------------------------------------------------

def read_pad_order(settings):
    script = (f"source {{{settings}}}\n"
              "foreach side {north east south west} {\n"
              "    foreach name [set pads_$side] { puts \"$side $name\" }\n"
              "}\n"
              "puts \"chains $scan_chains\"\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise PadListError(f"{settings}: {result.stderr.strip()}")
    order = {side: [] for side in SIDES}
    for line in result.stdout.splitlines():
        side, name = line.split(None, 1)
        if side == "chains":
            order[side] = int(name)
        elif name != "GAP":
            order[side].append(name)
    return order


def instance_name(entry, side):
    if entry in SUPPLY_USE:
        return f"u_pad_{entry.lower()}_{side}"
    return "u_pad_" + entry.replace("[", "").replace("]", "")


def along(pad):
    return pad.x if pad.side in ("north", "south") else pad.y


def check_order(pads, order):
    for side in SIDES:
        placed = sorted((pad for pad in pads if pad.side == side), key=along)
        expected = [instance_name(entry, side) for entry in order[side]]
        found = [pad.instance for pad in placed]
        if found != expected:
            index = next((i for i, (one, other) in enumerate(zip(found, expected)) if one != other),
                         min(len(found), len(expected)))
            layout_name = found[index] if index < len(found) else "none"
            settings_name = expected[index] if index < len(expected) else "none"
            raise PadListError(f"{side} side: layout order differs from the settings at pad {index + 1} "
                               f"({layout_name} in the layout, {settings_name} in the settings)")


def check_scan(pads, chains):
    """Chain N enters on rmiiN_rxd[0] and leaves on rmiiN_txd[0]."""
    found = {}
    for pad in pads:
        if pad.scan == "--":
            continue
        chain, way = int(pad.scan.split()[1]), pad.scan.split()[2]
        expected = f"rmii{chain}_rxd[0]" if way == "in" else f"rmii{chain}_txd[0]"
        if pad.signal != expected:
            raise PadListError(f"scan chain {chain} {way} on {pad.signal}, not on {expected}")
        found.setdefault(chain, set()).add(way)
    complete = [chain for chain, ways in found.items() if ways == {"in", "out"}]
    if sorted(complete) != list(range(chains)):
        raise PadListError(f"scan chains traced from pad to pad: {sorted(complete)}, expected {chains}")


def literal(text):
    match = re.search(r"``([^`]+)``", text)
    return match.group(1) if match else text.strip()


def read_interface(path):
    """Direction, pad cell and side of every pin from the interface's section 2."""
    with open(path) as document:
        lines = document.read().splitlines()
    start = next((i for i, line in enumerate(lines) if re.match(r"^2 Pins\s*$", line)), None)
    if start is None:
        raise PadListError(f"{path}: no section 2 Pins")
    end = next((i for i in range(start + 2, len(lines)) if re.match(r"^3 \S", lines[i])), len(lines))
    section = lines[start:end]

    # List tables: one row starts with '* -', each cell with '-'
    rows = []
    for line in section:
        if re.match(r"^\s+\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif rows and re.match(r"^\s+- ", line):
            rows[-1].append(line.split("- ", 1)[1].strip())
    pins = {}
    for row in rows:
        if row[0] == "Pin" or len(row) < 3:
            continue
        side = literal(row[3]).lower() if len(row) >= 5 else None
        pins[literal(row[0])] = {"direction": row[1], "cell": literal(row[2]), "side": side}

    # Port sides and supply pads from the simple tables
    port_side = {}
    supplies = {}
    for line in section:
        words = line.split()
        if len(words) >= 2 and words[0].isdigit() and words[1].lower() in SIDES:
            port_side[int(words[0])] = words[1].lower()
        elif words and words[0] in SUPPLY_USE and len(words) >= 3:
            supplies[words[0]] = {"cell": literal(words[1]),
                                  "sides": [word.strip(",").lower() for word in words[2:]]}

    expanded = {}
    for name, entry in pins.items():
        if "rmiiN" in name:
            for port in range(8):
                if port not in port_side:
                    raise PadListError(f"{path}: no side for port {port}")
                base = name.replace("rmiiN", f"rmii{port}")
                bus = re.match(r"(.*)\[(\d+):(\d+)\]$", base)
                bits = [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(3)), int(bus.group(2)) + 1)] \
                    if bus else [base]
                for bit in bits:
                    expanded[bit] = dict(entry, side=port_side[port])
        else:
            expanded[name] = entry
    if not expanded or len(supplies) != 4:
        raise PadListError(f"{path}: pin or supply tables not found in section 2")
    return expanded, supplies


def check_interface(pads, pins, supplies):
    for pad in pads:
        if pad.supply:
            entry = supplies.get(pad.signal)
            if entry is None or entry["cell"] != pad.master or pad.side not in entry["sides"]:
                raise PadListError(f"{pad.instance}: {pad.master} on the {pad.side} side "
                                   f"is not a {pad.signal} pad of the interface")
            pad.direction = SUPPLY_USE[pad.signal]
            continue
        entry = pins.get(pad.signal)
        if entry is None:
            raise PadListError(f"{pad.instance}: pin {pad.signal} not in the interface")
        if entry["cell"] != pad.master:
            raise PadListError(f"{pad.instance}: {pad.master}, the interface gives {entry['cell']}")
        if entry["side"] and entry["side"] != pad.side:
            raise PadListError(f"{pad.instance}: on the {pad.side} side, the interface gives {entry['side']}")
        pad.direction = entry["direction"]
    missing = set(pins) - {pad.signal for pad in pads}
    if missing:
        raise PadListError(f"pins of the interface without a pad: {sorted(missing)}")


# ----------------------------------------------------------------------------
# Package and leads
# ----------------------------------------------------------------------------

def read_package(path):
    """Rows of the package and wire tables, by label."""
    rows = {}
    with open(path) as document:
        lines = document.read().splitlines()
    for index, line in enumerate(lines):
        if not re.match(r"^=+( +=+)+\s*$", line):
            continue
        columns = [(match.start(), match.end()) for match in re.finditer(r"=+", line)]
        for row in lines[index + 1:]:
            if not row.strip() or re.match(r"^=+( +=+)+\s*$", row):
                break
            label = row[:columns[1][0]].strip()
            value = row[columns[1][0]:columns[2][0] if len(columns) > 2 else None].strip()
            unit = row[columns[2][0]:].strip() if len(columns) > 2 else ""
            rows[label] = (value, unit)

    package = {}
    for key, label in PACKAGE_ROWS.items():
        if label not in rows:
            raise PadListError(f"{path}: no row '{label}'")
        value, unit = rows[label]
        try:
            if key == "unbonded":
                package[key] = sorted(int(word) for word in re.findall(r"\d+", value))
            elif key == "leads_per_side":
                package[key] = int(value)
            else:
                if unit not in UNIT_SCALE:
                    raise PadListError(f"{path}: unit '{unit}' of '{label}'")
                package[key] = float(value.replace(",", "")) * UNIT_SCALE[unit]
        except ValueError:
            raise PadListError(f"{path}: value '{value}' of '{label}'")
    return package


def make_leads(package):
    """Leads counter-clockwise from lead 1 at the top of the west side, top view."""
    per_side = package["leads_per_side"]
    leads = []
    for side_index, side in enumerate(SIDES):
        for index in range(per_side):
            leads.append(Lead(side_index * per_side + index + 1, side, index))
    return leads


def lead_position(lead, package, distance=None):
    """Point of a lead at a distance from the package centre, in um."""
    per_side = package["leads_per_side"]
    offset = (lead.index - (per_side - 1) / 2) * package["pitch"]
    if distance is None:
        distance = package["lead_tip"] + package["bond_inset"]
    return {
        "west": (-distance, -offset),
        "south": (offset, -distance),
        "east": (distance, offset),
        "north": (-offset, distance),
    }[lead.side]


def counter_clockwise(pad):
    return {"west": -pad.y, "south": pad.x, "east": pad.y, "north": -pad.x}[pad.side]


def assign_leads(pads, package):
    leads = make_leads(package)
    unbonded = set(package["unbonded"])
    unknown = unbonded - {lead.number for lead in leads}
    if unknown:
        raise PadListError(f"unbonded leads {sorted(unknown)} do not exist")

    number = 0
    mismatches = []
    pairs = []
    for side in SIDES:
        side_pads = sorted((pad for pad in pads if pad.side == side), key=counter_clockwise)
        side_leads = [lead for lead in leads if lead.side == side and lead.number not in unbonded]
        if len(side_pads) != len(side_leads):
            mismatches.append(f"{side} side: {len(side_pads)} pads for {len(side_leads)} bonded leads")
        pairs += zip(side_pads, side_leads)
    if mismatches:
        raise PadListError(", ".join(mismatches))
    for pad, lead in pairs:
        number += 1
        pad.number = number
        pad.lead = lead.number
        lead.pad = pad
    return leads


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def pad_table(leads, label):
    header = ["Lead", "Pad", "Side", "x (um)", "y (um)", "Signal", "Pad cell", "Direction",
              "Drive", "Supply domain", "Scan"]
    rows = []
    for lead in leads:
        pad = lead.pad
        if pad is None:
            rows.append([str(lead.number), "--", lead.side.capitalize(), "--", "--", "unbonded",
                         "--", "--", "--", "--", "--"])
            continue
        signal = pad.signal if pad.supply else f"``{pad.signal}``"
        domain = SUPPLY_DOMAIN[pad.signal] if pad.supply else "IO 3.3 V"
        rows.append([str(lead.number), str(pad.number), pad.side.capitalize(),
                     f"{pad.bond_x:.1f}", f"{pad.bond_y:.1f}", signal, f"``{pad.master}``",
                     pad.direction, DRIVE.get(pad.master, "--"), domain, pad.scan])
    lines = [BEGIN_MARK,
             f"   Generated by scripts/pad_list.py from the {label}; do not edit.",
             ""]
    lines += rst_table(header, rows)
    lines += ["", END_MARK]
    return lines


def replace_block(path, block):
    with open(path) as document:
        text = document.read().splitlines()
    try:
        begin = text.index(BEGIN_MARK)
        end = text.index(END_MARK)
    except ValueError:
        raise PadListError(f"{path}: no '{BEGIN_MARK}' and '{END_MARK}' lines")
    return text, text[:begin] + block + text[end + 1:]


def build(args):
    layout = read_layout(args.def_file, args.lef)
    order = read_pad_order(args.settings)
    check_order(layout.pads, order)
    check_scan(layout.pads, order["chains"])
    pins, supplies = read_interface(args.interface)
    check_interface(layout.pads, pins, supplies)
    package = read_package(args.package)
    leads = assign_leads(layout.pads, package)
    return layout, package, leads


def add_inputs(parser):
    parser.add_argument("--def", dest="def_file", default="build/chip/layout/final.def")
    parser.add_argument("--lef", nargs="+", default=DEFAULT_LEFS, help="LEFs of the pad and bond pad cells")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--package", default="doc/pads.rst", help="document holding the package table")
    parser.add_argument("--label", default="final layout", help="layout named in the outputs")


def main():
    parser = argparse.ArgumentParser(description="pad list of the chip from its final layout")
    add_inputs(parser)
    parser.add_argument("--update", metavar="RST", help="rewrite the generated table in this document")
    parser.add_argument("--check", metavar="RST", help="fail if the table in this document is not current")
    args = parser.parse_args()

    try:
        layout, package, leads = build(args)
        block = pad_table(leads, args.label)
        if args.update or args.check:
            old, new = replace_block(args.update or args.check, block)
            if args.check:
                if old != new:
                    print(f"FAIL pad list in {args.check} differs from the layout")
                    return 1
                print(f"PASS pad list in {args.check} matches the layout")
                return 0
            with open(args.update, "w") as document:
                document.write("\n".join(new) + "\n")
        else:
            print("\n".join(block))
    except (PadListError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    lengths = [pad.chain_length for pad in sorted(layout.pads, key=lambda pad: pad.scan) if pad.scan.endswith(" in")]
    print(f"pads {len(layout.pads)}, leads {len(leads)}, unbonded {package['unbonded']}, "
          f"scan chains {len(lengths)} of {min(lengths)} to {max(lengths)} flops", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
