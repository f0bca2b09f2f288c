#!/usr/bin/env python3
# ============================================================================
# read_latency.py   Probes and checks of the read-latency simulation
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
PINS = re.compile(r"\.(\w+)\s*\(")
FLOP = re.compile(r"sg13g2_s?df")


def instances(netlist):
    text = Path(netlist).read_text()
    found = {}
    masters = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        found[name.lstrip("\\")] = master
        if master not in masters:
            end = text.find(";", match.end())
            masters[master] = PINS.findall(text[match.end() - 1:end])
    return found, masters


def registers(found):
    """Flops by the register bit whose name their instance carries"""
    named = {}
    for instance, master in found.items():
        if "$_" in instance and FLOP.match(master):
            named.setdefault(instance.split("$_")[0], []).append(instance)
    return named


def register(named, name):
    hits = named.get(name, [])
    if len(hits) != 1:
        raise LookupError(f"{len(hits)} flops found for {name}")
    return hits[0]


def reference(instance, pin):
    return f"dut.\\{instance} .{pin}"


# ----------------------------------------------------------------------------
# Probes
# ----------------------------------------------------------------------------

def write_probes(arguments):
    found, masters = instances(arguments.netlist)
    named = registers(found)
    unit = f"u_core.u_port[{arguments.port}].u_egress"
    lines = [
        "// " + "=" * 76,
        "// read_latency_probes.svh   Written by scripts/read_latency.py",
        "// " + "=" * 76,
        "",
        f"// Egress unit of port {arguments.port}, bank {arguments.bank}",
    ]

    def bus(names, pin):
        return "{" + ", ".join(reference(register(named, name), pin) for name in reversed(names)) + "}"

    try:
        lines.append(f"assign core_clock    = {reference(register(named, unit + '.rd_req'), 'CLK')};")
        lines.append(f"assign request_clock = {reference(register(named, unit + '.rd_bank[0]'), 'CLK')};")
        lines.append("assign request_bank  = " + bus([f"{unit}.rd_bank[{bit}]" for bit in range(2)], "Q") + ";")
        lines.append("assign request_row   = " + bus([f"{unit}.rd_row[{bit}]" for bit in range(10)], "Q") + ";")
        for stage in range(2):
            data = [f"{unit}.g_stage[{stage}].data[{bit}]" for bit in range(64)]
            lines.append(f"assign stage_clock[{stage}] = {reference(register(named, data[0]), 'CLK')};")
            lines.append(f"assign stage_data[{stage}]  = " + bus(data, "Q") + ";")
        requests = [f"u_core.u_crossbar.bank_request[{arguments.bank * 16 + index}]" for index in range(16)]
        lines.append("assign bank_requests = " + bus(requests, "Q") + ";")
    except LookupError as fault:
        print(f"read_latency: FAIL {fault}")
        return 1
    Path(arguments.probes).write_text("\n".join(lines) + "\n")

    # Layout-only cells without a simulation model get an empty one
    defined = set()
    for model in arguments.models:
        defined.update(MODULE.findall(Path(model).read_text(errors="replace")))
    stubs = ["// Written by scripts/read_latency.py: layout-only cells without a model", ""]
    for master in sorted(set(masters) - defined):
        pins = masters[master]
        stubs.append(f"module {master} ({', '.join(pins)});")
        stubs.extend(f"  inout {pin};" for pin in pins)
        stubs.append("endmodule")
        stubs.append("")
    Path(arguments.stubs).write_text("\n".join(stubs))
    print(f"read_latency: probes of port {arguments.port} and bank {arguments.bank}, "
          f"{len(set(masters) - defined)} layout-only cells stubbed")
    return 0


# ----------------------------------------------------------------------------
# Timing checks
# ----------------------------------------------------------------------------

def check_violations(arguments):
    path = Path(arguments.table)
    if not path.exists():
        print(f"read_latency: FAIL no table of timing-check violations {path}")
        return 1
    rows = [row for row in path.read_text().splitlines() if row and not row.startswith("#")]

    # The read path: the pair's egress unit, the crossbar and the bank
    read_path = re.compile(r"\.u_core\.(u_port\[%d\]\.u_egress|u_crossbar)\." % arguments.port)
    after = arguments.after_ns * 1000
    late = []
    on_path = []
    for row in rows:
        fields = row.split("\t")
        if len(fields) != 4 or not fields[0].isdigit():
            print(f"read_latency: FAIL unparsed timing-check row: {row}")
            return 1
        if int(fields[0]) < after:
            continue
        late.append(fields)
        if read_path.search(fields[1]):
            on_path.append(fields)

    cells = {}
    for fields in late:
        cells.setdefault(re.sub(r"\[\d+\]", "[*]", fields[1]), []).append(fields)
    print(f"read_latency: {len(rows)} timing-check violations, {len(late)} after "
          f"{arguments.after_ns} ns, {len(on_path)} of them on the read path")
    for name, hits in sorted(cells.items()):
        print(f"read_latency:   {len(hits):4d} {hits[0][2]:10s} {name}")
    for fields in on_path[:10]:
        print(f"read_latency: FAIL {fields[2]} on the read path at {int(fields[0]) / 1000:.3f} ns, "
              f"{fields[1]}, short by {fields[3]} ps")
    return 1 if on_path else 0


# ----------------------------------------------------------------------------
# Layout of the sign-off's parasitics
# ----------------------------------------------------------------------------

def check_layout(arguments):
    path = Path(arguments.report)
    try:
        recorded = json.loads(path.read_text())["inputs"].get(arguments.def_file)
    except (OSError, ValueError, KeyError) as fault:
        print(f"read_latency: FAIL no record of the sign-off's inputs in {path}: {fault}")
        return 1
    digest = hashlib.sha256(Path(arguments.def_file).read_bytes()).hexdigest()
    if recorded != digest:
        print(f"read_latency: FAIL the sign-off's parasitics are not of {arguments.def_file} "
              f"(recorded {recorded}, now {digest[:16]}...)")
        return 1
    print(f"read_latency: the sign-off read {arguments.def_file} as it stands ({digest[:16]}...)")
    return 0


# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

def check_annotation(arguments):
    path = Path(arguments.table)
    figures = {}
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                figures[words[0]] = words[1:]
    shapes = {"cells": 2, "cell_arcs": 2, "wires": 2, "parse_errors": 1, "instances": 3}
    for name, count in shapes.items():
        values = figures.get(name, [])
        if len(values) != count or not all(value.isdigit() for value in values):
            print(f"read_latency: FAIL no annotation figure '{name}' in {path}")
            return 1
    cells, matched = (int(value) for value in figures["cells"])
    paths, paths_applied = (int(value) for value in figures["cell_arcs"])
    wires, wires_applied = (int(value) for value in figures["wires"])
    errors = int(figures["parse_errors"][0])
    instances, whole, bare = (int(value) for value in figures["instances"])
    print(f"read_latency: SDF cells {matched} of {cells}, cell arcs {paths_applied} of {paths}, "
          f"wires {wires_applied} of {wires}, instances {whole} of {instances} whole, {bare} bare")

    # The wires to the bond pads end on cells without a model, so a few
    # entries cannot apply; a larger share means the annotation failed
    faults = []
    if matched != cells or errors or bare:
        faults.append("cells unmatched, parse errors or instances without delays")
    if paths_applied < paths * (1 - arguments.spare) or wires_applied < wires * (1 - arguments.spare):
        faults.append(f"over {arguments.spare:.1%} of the cell arcs or wires not applied")
    for fault in faults:
        print(f"read_latency: FAIL {fault}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Probes and timing checks of the read-latency simulation")
    commands = parser.add_subparsers(dest="command", required=True)

    probes = commands.add_parser("probes", help="probe assignments and layout-only cell stubs")
    probes.add_argument("--netlist", required=True)
    probes.add_argument("--port", type=int, required=True)
    probes.add_argument("--bank", type=int, required=True)
    probes.add_argument("--models", nargs="+", required=True)
    probes.add_argument("--probes", required=True)
    probes.add_argument("--stubs", required=True)

    violations = commands.add_parser("violations", help="timing-check violations after reset")
    violations.add_argument("--table", required=True)
    violations.add_argument("--port", type=int, required=True)
    violations.add_argument("--after-ns", type=int, required=True)

    layout = commands.add_parser("layout", help="the sign-off read this DEF")
    layout.add_argument("--def", dest="def_file", required=True)
    layout.add_argument("--report", required=True)

    annotation = commands.add_parser("annotation", help="share of the SDF that the simulator applied")
    annotation.add_argument("--table", required=True)
    annotation.add_argument("--spare", type=float, default=0.001,
                            help="share of entries that may stay unapplied")

    arguments = parser.parse_args()
    if arguments.command == "probes":
        return write_probes(arguments)
    if arguments.command == "annotation":
        return check_annotation(arguments)
    if arguments.command == "layout":
        return check_layout(arguments)
    return check_violations(arguments)


if __name__ == "__main__":
    sys.exit(main())
