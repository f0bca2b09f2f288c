#!/usr/bin/env python3
# ============================================================================
# scan_chains.py   Scan chains traced through the layout netlist
# ============================================================================

import argparse
import re
import sys
import tomllib
from collections import defaultdict

SCAN_FLOP    = re.compile(r"sg13g2_sdf")
PLAIN_FLOP   = re.compile(r"sg13g2_df")
BUFFER       = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER     = re.compile(r"sg13g2_inv")
CLOCK_GATE   = re.compile(r"sg13g2_s?lgcp")
MULTIPLEXER  = re.compile(r"sg13g2_mux2")
INPUT_PAD    = re.compile(r"sg13g2_IOPad(In|InOut)")
OUTPUT_PAD   = re.compile(r"sg13g2_IOPad(Out|TriOut|InOut)")
CHAIN_INPUT  = re.compile(r"rmii(\d+)_rxd\[0\]$")
CHAIN_OUTPUT = re.compile(r"rmii(\d+)_txd\[0\]$")

# Depth at which a path through buffers is taken for a loop
MAX_DEPTH = 256


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def read_directions(paths):
    """Pin directions of every module in the simulation models"""
    directions = {}
    module = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[[^\]]*\])?\s*([\w\s,]+?)\s*[;)]")
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in module.finditer(text):
            pins = {}
            for kind, _, names in declaration.findall(match.group(2)):
                for name in names.split(","):
                    name = name.strip()
                    if re.fullmatch(r"\w+", name):
                        pins[name] = kind
            directions[match.group(1)] = pins
    return directions


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
      (?P<space>\s+|//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<symbol>[()\[\]{}.,;:=])
    """, re.S | re.X)


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name   = name
        self.pins   = {}
        self.spans  = {}


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.ports     = {}
        self.instances = {}
        self.spelling  = {}
        self.parse()

    def tokens(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "space":
                continue
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            yield kind, value, match.start(), match.end()

    def parse(self):
        stream  = list(self.tokens())
        index   = 0
        aliases = {}

        def take(expected=None):
            nonlocal index
            if index >= len(stream):
                raise NetlistError("netlist ends early")
            token = stream[index]
            if expected is not None and token[1] != expected:
                raise NetlistError("expected '%s' at offset %d, found '%s'" % (expected, token[2], token[1]))
            index += 1
            return token

        def peek():
            return stream[index][1] if index < len(stream) else None

        # One net, a bit of a bus or a constant, with the text it was written as
        def single():
            kind, value, start, end = take()
            if kind == "constant":
                return ["'" + value], start, end

            # An escaped name ends at a space, which its new places need too
            spelling = self.text[start:end] + (" " if kind == "escaped" else "")
            if peek() == "[":
                take("[")
                _, bit, _, _ = take()
                if peek() == ":":
                    raise NetlistError("part select at offset %d" % start)
                _, _, _, end = take("]")
                value = "%s[%s]" % (value, bit)
                spelling = self.text[start:end]
            self.spelling.setdefault(value, spelling)
            return [value], start, end

        def expression():
            if peek() == "{":
                _, _, start, _ = take("{")
                nets = []
                while True:
                    part, _, _ = single()
                    nets += part
                    if peek() == ",":
                        take(",")
                        continue
                    _, _, _, end = take("}")
                    return nets, start, end
            return single()

        take("module")
        take()
        while peek() != ";":
            take()
        take(";")

        while peek() != "endmodule":
            keyword = take()[1]
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take("[")
                    msb = int(take()[1])
                    take(":")
                    lsb = int(take()[1])
                    take("]")
                    width = (msb, lsb)
                while True:
                    name = take()[1]
                    if keyword != "wire":
                        self.ports[name] = (keyword, width)
                    if peek() == ",":
                        take(",")
                        continue
                    take(";")
                    break
            elif keyword == "assign":
                left, _, _ = expression()
                take("=")
                right, _, _ = expression()
                take(";")
                for target, source in zip(left, right):
                    aliases[target] = source
            else:
                instance = Instance(keyword, take()[1])
                take("(")
                while peek() == ".":
                    take(".")
                    pin = take()[1]
                    take("(")
                    if peek() == ")":
                        nets, start, end = [], stream[index][2], stream[index][2]
                    else:
                        nets, start, end = expression()
                    take(")")
                    instance.pins[pin]  = nets
                    instance.spans[pin] = (start, end)
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                if instance.name in self.instances:
                    raise NetlistError("instance %s appears twice" % instance.name)
                self.instances[instance.name] = instance

        # Assignments join their two sides into one net
        def root(net):
            seen = 0
            while net in aliases:
                net = aliases[net]
                seen += 1
                if seen > MAX_DEPTH:
                    raise NetlistError("assignment loop at %s" % net)
            return net

        for instance in self.instances.values():
            for pin, nets in instance.pins.items():
                instance.pins[pin] = [root(net) for net in nets]
        self.port_net = {}
        for name, (kind, width) in self.ports.items():
            bits = [name] if width is None else \
                ["%s[%d]" % (name, bit) for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                self.port_net[bit] = root(bit)

    def connect(self, directions):
        """Driver of every net"""
        self.driver = {}
        for port, net in self.port_net.items():
            if self.ports[re.sub(r"\[\d+\]$", "", port)][0] == "input":
                self.driver[net] = ("port", port)
        for instance in self.instances.values():
            pins = directions.get(instance.master)
            if pins is None:
                continue
            for pin, nets in instance.pins.items():
                if pin not in pins:
                    raise NetlistError("%s (%s) has no pin %s" % (instance.name, instance.master, pin))
                for net in nets:
                    if net.startswith("'"):
                        continue
                    if pins[pin] != "output":
                        continue
                    if net in self.driver:
                        raise NetlistError("net %s has two drivers" % net)
                    self.driver[net] = (instance, pin)

    def net_of(self, instance, pin):
        nets = instance.pins.get(pin, [])
        if len(nets) != 1:
            raise NetlistError("%s pin %s is not connected to one net" % (instance.name, pin))
        return nets[0]


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def pad_port(netlist, pad):
    """Chip port on the pad side of a pad cell"""
    for port, net in netlist.port_net.items():
        if net == netlist.net_of(pad, "pad"):
            return port
    raise NetlistError("pad %s reaches no chip port" % pad.name)


def trace_back(netlist, net, what):
    """Driver of a net through buffers and inverters: (kind, object, inversions),
    where the object of a cell is its instance and the output pin"""
    inversions = 0
    for _ in range(MAX_DEPTH):
        if net.startswith("'"):
            return "constant", net[1:], inversions
        driver = netlist.driver.get(net)
        if driver is None:
            return "undriven", net, inversions
        if driver[0] == "port":
            return "port", driver[1], inversions
        instance, pin = driver
        if BUFFER.match(instance.master) or INVERTER.match(instance.master):
            if INVERTER.match(instance.master):
                inversions += 1
            net = netlist.net_of(instance, "A")
            continue
        if INPUT_PAD.match(instance.master) and pin == "p2c":
            return "pad", pad_port(netlist, instance), inversions
        return "cell", (instance, pin), inversions
    raise NetlistError("%s: buffer loop" % what)


def describe(kind, source):
    if kind == "cell":
        return "%s pin %s (%s)" % (source[0].name, source[1], source[0].master)
    return "%s %s" % (kind, source)


def clock_polarity(netlist, flop, cache):
    """0 when the flop shifts on the rising edge of clk_core, 1 on the falling"""
    net   = netlist.net_of(flop, "CLK")
    path  = []
    polarity = 0
    for _ in range(MAX_DEPTH):
        if net in cache:
            polarity ^= cache[net]
            break
        path.append((net, polarity))
        kind, source, inversions = trace_back(netlist, net, "clock of " + flop.name)
        polarity ^= inversions & 1
        if kind == "pad" and source == "clk_core":
            break
        if kind != "cell":
            raise NetlistError("clock of %s comes from %s, not clk_core" % (flop.name, describe(kind, source)))
        source = source[0]
        if CLOCK_GATE.match(source.master):
            net = netlist.net_of(source, "CLK")
        elif MULTIPLEXER.match(source.master):
            select = trace_back(netlist, netlist.net_of(source, "S"), "clock select")
            if select[:2] != ("pad", "test_mode") or select[2] & 1:
                raise NetlistError("clock multiplexer %s is not selected by test_mode" % source.name)
            net = netlist.net_of(source, "A1")
        else:
            raise NetlistError("clock of %s passes %s (%s)" % (flop.name, source.name, source.master))
    else:
        raise NetlistError("clock of %s: loop" % flop.name)

    # Each net on the way takes the polarity from itself to the root
    for visited, before in path:
        cache[visited] = polarity ^ before
    return polarity


def shift_clocks(polarities):
    """Cycles from a bit driven a quarter period after a rising edge to the
    chain output, sampled late in a cycle, as the testbench drives and samples"""
    time = 1
    for polarity in polarities:
        edge = 2 if polarity else 0
        time = time + 1 + (edge - time - 1) % 4
    return time // 4


def trace_chains(netlist):
    """Chains in order of their input port, each a dict of its facts"""
    faults = []
    flops  = [instance for instance in netlist.instances.values() if SCAN_FLOP.match(instance.master)]
    plain  = [instance.name for instance in netlist.instances.values() if PLAIN_FLOP.match(instance.master)]
    if plain:
        faults.append("%d flops without scan, first %s" % (len(plain), plain[0]))
    if not flops:
        raise NetlistError("no scan flops")

    # Scan enable of every flop
    for flop in flops:
        kind, source, inversions = trace_back(netlist, netlist.net_of(flop, "SCE"), "scan enable")
        if (kind, source) != ("pad", "scan_en") or inversions & 1:
            faults.append("scan enable of %s comes from %s" % (flop.name, describe(kind, source)))

    # Predecessor of every flop
    successors = defaultdict(list)
    inversion  = {}
    heads      = {}
    for flop in flops:
        kind, source, inversions = trace_back(netlist, netlist.net_of(flop, "SCD"), "scan data")
        inversion[flop.name] = inversions & 1
        if kind == "cell" and SCAN_FLOP.match(source[0].master) and source[1] in ("Q", "Q_N"):
            inversion[flop.name] ^= source[1] == "Q_N"
            successors[source[0].name].append(flop)
        elif kind == "pad" and CHAIN_INPUT.match(source):
            number = int(CHAIN_INPUT.match(source).group(1))
            if number in heads:
                faults.append("%s starts two chains, at %s and %s" % (source, heads[number].name, flop.name))
            heads[number] = flop
        else:
            faults.append("scan data of %s comes from %s" % (flop.name, describe(kind, source)))
    for name, following in successors.items():
        if len(following) > 1:
            faults.append("%s feeds %d scan inputs: %s" % (name, len(following),
                          " ".join(flop.name for flop in following[:4])))

    # Output multiplexer in front of each scan output pad
    ends = {}
    for instance in netlist.instances.values():
        if not OUTPUT_PAD.match(instance.master):
            continue
        port = pad_port(netlist, instance)
        match = CHAIN_OUTPUT.match(port)
        if not match:
            continue
        number = int(match.group(1))
        kind, source, inversions = trace_back(netlist, netlist.net_of(instance, "c2p"), port)
        if kind != "cell" or not MULTIPLEXER.match(source[0].master):
            faults.append("%s is driven by %s, not a scan multiplexer" % (port, describe(kind, source)))
            continue
        mux = source[0]
        select = trace_back(netlist, netlist.net_of(mux, "S"), "scan output select")
        if select[:2] != ("pad", "test_mode") or select[2] & 1:
            faults.append("scan multiplexer %s is not selected by test_mode" % mux.name)
        kind, source, last_inversions = trace_back(netlist, netlist.net_of(mux, "A1"), mux.name)
        if kind != "cell" or not SCAN_FLOP.match(source[0].master) or source[1] not in ("Q", "Q_N"):
            faults.append("scan multiplexer %s takes %s, not a scan flop" % (mux.name, describe(kind, source)))
            continue
        last_inversions += source[1] == "Q_N"
        ends[number] = (source[0], mux, port, (inversions + last_inversions) & 1)

    # Walk each chain from its input pad
    chains  = []
    visited = set()
    ports   = sorted(int(m.group(1)) for m in map(CHAIN_INPUT.match, netlist.port_net) if m)
    cache   = {}
    for number in ports:
        if number not in heads:
            faults.append("chain %d: rmii%d_rxd[0] feeds no scan input" % (number, number))
            continue
        if number not in ends:
            faults.append("chain %d: no scan output at rmii%d_txd[0]" % (number, number))
            continue
        order   = [heads[number]]
        members = {order[0].name}
        invert  = inversion[order[0].name]
        while order[-1].name in successors:
            following = successors[order[-1].name][0]
            if following.name in visited or following.name in members:
                faults.append("chain %d runs into %s a second time" % (number, following.name))
                break
            order.append(following)
            members.add(following.name)
            invert ^= inversion[following.name]
        visited |= members
        last, mux, port, output_inversion = ends[number]
        if order[-1] is not last:
            faults.append("chain %d ends at %s, but %s takes %s" % (number, order[-1].name, mux.name, last.name))
        polarities = [clock_polarity(netlist, flop, cache) for flop in order]
        chains.append({
            "number":      number,
            "flops":       len(order),
            "falling":     sum(polarities),
            "shift":       shift_clocks(polarities),
            "invert":      invert ^ output_inversion,
            "first":       order[0].name,
            "last":        order[-1].name,
            "multiplexer": mux.name,
            "order":       order,
        })

    outside = [flop.name for flop in flops if flop.name not in visited]
    if outside:
        faults.append("%d scan flops in no chain, first %s" % (len(outside), outside[0]))
    return chains, len(flops), faults


# ----------------------------------------------------------------------------
# Damage for the self-test
# ----------------------------------------------------------------------------

def damage(netlist, chains, case):
    """Netlist text with one scan connection changed as the case file says"""
    by_number = {chain["number"]: chain for chain in chains}
    chain = by_number[case["chain"]]
    flop  = chain["order"][case["position"]]
    start, end = flop.spans[case.get("pin", "SCD")]
    action = case["action"]
    if action == "tie":
        replacement = "1'b%d" % case["value"]
    elif action == "reconnect":
        source = by_number[case["source_chain"]]["order"][case["source_position"]]
        replacement = netlist.spelling[netlist.net_of(source, "Q")]
    else:
        raise NetlistError("unknown damage %s" % action)
    return netlist.text[:start] + replacement + netlist.text[end:], \
        "%s of %s (chain %d, position %d) now %s" % (case.get("pin", "SCD"), flop.name,
                                                     chain["number"], case["position"], replacement.strip())


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def write_report(path, chains, total, faults):
    lines = ["Chain  Flops  Falling  Shift  Invert  First / last flop, multiplexer"]
    for chain in chains:
        lines.append("%5d  %5d  %7d  %5d  %6d  %s" % (chain["number"], chain["flops"], chain["falling"],
                                                     chain["shift"], chain["invert"], chain["first"]))
        lines.append("%41s%s" % ("", chain["last"]))
        lines.append("%41s%s" % ("", chain["multiplexer"]))
    lines.append("")
    lines.append("scan flops %d, in chains %d" % (total, sum(chain["flops"] for chain in chains)))
    lines += ["FAIL " + fault for fault in faults]
    lines.append("PASS" if not faults else "FAIL %d faults" % len(faults))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def write_plusargs(path, chains):
    lines = ["+scan_chains=%d" % len(chains)]
    for chain in chains:
        lines.append("+scan_shift_%d=%d" % (chain["number"], chain["shift"]))
        lines.append("+scan_invert_%d=%d" % (chain["number"], chain["invert"]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_stubs(path, netlist, directions):
    """Empty models for layout-only cells, such as bond pads, whose every pin
    is a chip port or a constant. Any other cell without a model is a fault."""
    stubs = {}
    for instance in netlist.instances.values():
        if instance.master in directions:
            continue
        for pin, nets in instance.pins.items():
            if not all(net.startswith("'") or net in netlist.port_net.values() for net in nets):
                raise NetlistError("%s (%s) has no simulation model" % (instance.name, instance.master))
            stubs.setdefault(instance.master, set()).add(pin)
    with open(path, "w") as handle:
        for master, pins in sorted(stubs.items()):
            handle.write("module %s (%s);\n" % (master, ", ".join(sorted(pins))))
            for pin in sorted(pins):
                handle.write("  input %s;\n" % pin)
            handle.write("endmodule\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a layout netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--report", help="chain table")
    parser.add_argument("--plusargs", help="expected shift per chain, for the testbench")
    parser.add_argument("--stubs", help="empty models of layout-only cells")
    parser.add_argument("--case", help="damage to make, from a case file")
    parser.add_argument("--damaged", help="netlist copy with the damage")
    arguments = parser.parse_args()

    try:
        directions = read_directions(arguments.models)
        netlist = Netlist(arguments.netlist)
        if arguments.stubs:
            write_stubs(arguments.stubs, netlist, directions)
        netlist.connect(directions)
        chains, total, faults = trace_chains(netlist)
        if arguments.case:
            if faults:
                raise NetlistError("the netlist to damage has faults already: " + faults[0])
            with open(arguments.case, "rb") as handle:
                case = tomllib.load(handle)
            text, description = damage(netlist, chains, case)
            with open(arguments.damaged, "w") as handle:
                handle.write(text)
            print("damaged: " + description)
            return 0
    except (NetlistError, OSError, KeyError, IndexError) as error:
        print("FAIL scan chains: %s" % error)
        return 1

    lines = write_report(arguments.report, chains, total, faults) if arguments.report else []
    if arguments.plusargs:
        write_plusargs(arguments.plusargs, chains)
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
