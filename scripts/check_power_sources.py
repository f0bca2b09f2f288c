#!/usr/bin/env python3
# ============================================================================
# check_power_sources.py   Drop-analysis feed points against the layout's
# ============================================================================

import argparse
import sys
import tomllib


def read_flow(path):
    sources = {}
    with open(path) as feed:
        for number, line in enumerate(feed, 1):
            fields = line.split()
            if len(fields) != 6:
                raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
            net, _pad, layer, x, y, _distance = fields
            sources.setdefault(net, []).append([layer, float(x), float(y)])
    return sources


def read_config(path):
    with open(path, "rb") as config:
        power = tomllib.load(config).get("power", {})
    return power.get("sources", {})


def toml_lines(sources):
    lines = []
    for net in sorted(sources):
        points = ", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in sources[net])
        lines.append(f"sources.{net} = [{points}]")
    return lines


def main():
    parser = argparse.ArgumentParser(description="compare the configured feed points with the flow's")
    parser.add_argument("--flow", required=True, help="power_sources.txt of the power grid stage")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    config = read_config(args.config)
    if not flow:
        print(f"FAIL no feed points in {args.flow}")
        return 1

    faults = []
    for net in sorted(set(flow) | set(config)):
        want = sorted((layer, round(x, 2), round(y, 2)) for layer, x, y in flow.get(net, []))
        have = sorted((layer, round(float(x), 2), round(float(y), 2)) for layer, x, y in config.get(net, []))
        if want != have:
            faults.append(net)
    if faults:
        print(f"FAIL feed points of {', '.join(faults)} differ from the layout's; in [power]:")
        for line in toml_lines(flow):
            print(f"  {line}")
        return 1
    print(f"ok   {sum(len(points) for points in flow.values())} feed points as in the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
