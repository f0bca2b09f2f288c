#!/usr/bin/env python3
# ============================================================================
# check_signal_layers.py   Signal wires of a DEF within the routing layers
# ============================================================================

import argparse
import re
import sys

LAYER_WORD = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description="signal wires of a DEF within its routing layers")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--layers", required=True, nargs="+", help="layers that signal wires may use")
    args = parser.parse_args()

    in_nets = False
    counts = {}
    places = {}
    net = None
    seen_nets = False
    with open(args.def_file) as layout:
        for line in layout:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
                seen_nets = True
                continue
            if stripped.startswith("END NETS"):
                in_nets = False
                continue
            if not in_nets:
                continue
            if stripped.startswith("- "):
                net = stripped.split()[1]
            for layer in LAYER_WORD.findall(stripped):
                counts[layer] = counts.get(layer, 0) + 1
                if layer not in args.layers and layer not in places:
                    places[layer] = net

    if not seen_nets:
        print(f"FAIL no NETS section in {args.def_file}")
        return 1
    if not counts:
        print(f"FAIL no routed signal wire in {args.def_file}")
        return 1
    for layer in sorted(counts):
        state = "ok  " if layer in args.layers else "FAIL"
        extra = "" if layer in args.layers else f", first on net {places[layer]}"
        print(f"{state} {layer:10s} {counts[layer]:9d} wire pieces{extra}")
    return 1 if places else 0


if __name__ == "__main__":
    sys.exit(main())
