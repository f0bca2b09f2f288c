#!/usr/bin/env python3
# ============================================================================
# crossing_nets.py   Routed nets across a line, by unit
# ============================================================================

import argparse
import collections
import re
import sys


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF pin directions
# ----------------------------------------------------------------------------

def read_directions(paths):
    """{master: {pin: direction}} of the LEF files."""
    directions = {}
    for path in paths:
        master = None
        pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) > 1:
                master = fields[1]
                directions[master] = {}
            elif fields[0] == "PIN" and master and len(fields) > 1:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and master and pin and len(fields) > 1:
                directions[master][pin] = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == master:
                master = None
                pin = None
    return directions


# ----------------------------------------------------------------------------
# DEF components, nets and wires
# ----------------------------------------------------------------------------

def statements(lines, start, end):
    """Statements between the section lines, each from '-' to ';'."""
    inside = False
    text = []
    for line in lines:
        if line.startswith(start):
            inside = True
            continue
        if line.startswith(end):
            if text:
                raise InputError(f"statement not ended before '{end}'")
            return
        if not inside:
            continue
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if inside:
        raise InputError(f"'{start}' section not ended")
    raise InputError(f"no '{start}' section")


def read_def(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    units = 1000
    for line in lines:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
            break

    masters = {}
    for text in statements(lines, "COMPONENTS", "END COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)", text)
        if not match:
            raise InputError(f"unread component: {text[:80]}")
        masters[match.group(1)] = match.group(2)

    nets = {}
    for text in statements(lines, "NETS", "END NETS"):
        match = re.match(r"- (\S+)", text)
        if not match:
            raise InputError(f"unread net: {text[:80]}")
        name = match.group(1)
        head = re.split(r"\+ (?:ROUTED|FIXED|COVER|USE|SOURCE|WEIGHT|NONDEFAULTRULE)", text)[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        segments = []
        for part in re.split(r"\+ ROUTED|NEW", text)[1:]:
            part = part.split("+")[0]
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) < 2:
                        raise InputError(f"unread point in net {name}")
                    x_text, y_text = values[0], values[1]
                    last_x, last_y = points[-1] if points else (None, None)
                    if (x_text == "*" or y_text == "*") and not points:
                        raise InputError(f"'*' without a point before it in net {name}")
                    x = last_x if x_text == "*" else int(x_text)
                    y = last_y if y_text == "*" else int(y_text)
                    points.append((x, y))
                    index = close + 1
                else:
                    index += 1
            for first, second in zip(points, points[1:]):
                segments.append((layer, first, second))
        nets[name] = (pins, segments)
    return units, masters, nets


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def unit_of(instance):
    """Unit below the core of a named cell, or None for an unnamed one."""
    path = instance.replace("\\", "").split(".")
    if len(path) < 2 or path[0] != "u_core":
        return None
    levels = path[1:-1]
    if not levels:
        return None
    if re.fullmatch(r"u_port\[\d+\]", levels[0]) and len(levels) > 1:
        return f"{levels[0]}.{levels[1]}"
    return levels[0]


def general(unit):
    return re.sub(r"\[\d+\]", "[n]", unit)


def build_graph(masters, nets, directions):
    """Drivers and loads of each net, inputs and outputs of each cell."""
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    undirected = collections.Counter()
    for net, (pins, _) in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master = masters.get(instance)
            if master is None:
                raise InputError(f"net {net} names an unknown cell {instance}")
            if master not in directions:
                raise InputError(f"no LEF view of {master}")
            direction = directions[master].get(pin)
            if direction is None:
                undirected[(master, pin)] += 1
            if direction == "OUTPUT":
                drivers[net].append(instance)
                outputs[instance].append(net)
            elif direction == "INPUT":
                loads[net].append(instance)
                inputs[instance].append(net)
            else:
                drivers[net].append(instance)
                loads[net].append(instance)
    return (drivers, loads, inputs, outputs), undirected


def reach(net, side, graph, depth):
    """Units of the named cells nearest to a net on one side, within depth cells."""
    drivers, loads, inputs, outputs = graph
    found = set()
    seen = set()
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            cells = drivers[current] if side == "in" else loads[current]
            for instance in cells:
                if instance in seen:
                    continue
                seen.add(instance)
                unit = unit_of(instance)
                if unit:
                    found.add(unit)
                    continue
                following.extend(inputs[instance] if side == "in" else outputs[instance])
        frontier = following
        if not frontier:
            break
    return found


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--y", type=float, required=True, help="line, um")
    parser.add_argument("--x", type=float, nargs=2, required=True, help="span of the line, um")
    parser.add_argument("--layers", default="Metal2,Metal4")
    parser.add_argument("--depth", type=int, default=5)
    parser.add_argument("--top", type=int, default=12)
    arguments = parser.parse_args()

    try:
        directions = read_directions(arguments.lef)
        units, masters, nets = read_def(arguments.def_path)
        graph, undirected = build_graph(masters, nets, directions)
    except InputError as error:
        print(f"FAIL crossing-nets: {error}")
        return 1

    layers = set(arguments.layers.split(","))
    line_y = round(arguments.y * units)
    low = round(min(arguments.x) * units)
    high = round(max(arguments.x) * units)
    crossing = []
    for net, (_, segments) in nets.items():
        for layer, first, second in segments:
            if layer in layers and first[0] == second[0] and low <= first[0] <= high \
                    and min(first[1], second[1]) <= line_y <= max(first[1], second[1]):
                crossing.append(net)
                break
    if not crossing:
        print("FAIL crossing-nets: no wire crosses the line")
        return 1

    sources = collections.Counter()
    sinks = collections.Counter()
    pairs = collections.Counter()
    for net in crossing:
        source = ", ".join(sorted(general(unit) for unit in reach(net, "in", graph, arguments.depth)))
        sink = ", ".join(sorted({general(unit) for unit in reach(net, "out", graph, arguments.depth)}))
        sources[source or "(none named)"] += 1
        for unit in sink.split(", ") if sink else ["(none named)"]:
            sinks[unit] += 1
        pairs[(source or "(none named)", sink or "(none named)")] += 1

    for (master, pin), count in sorted(undirected.items()):
        print(f"note: {count} pins {pin} of {master} have no direction in the LEF and count as both")
    print(f"{len(crossing)} nets cross y = {arguments.y} um between x = {low / units} and "
          f"{high / units} um on {', '.join(sorted(layers))}")
    print("\nNets by the units that drive them")
    for name, count in sources.most_common(arguments.top):
        print(f"{count:6d}  {name}")
    print("\nNets by the units that they reach")
    for name, count in sinks.most_common(arguments.top):
        print(f"{count:6d}  {name}")
    print("\nNets by driving and reached units")
    for (source, sink), count in pairs.most_common(arguments.top):
        print(f"{count:6d}  {source} -> {sink}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
