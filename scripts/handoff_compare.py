#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py   Timing model's port slack against flat timing
# ============================================================================

import argparse
import re
import sys

BOUND = re.compile(r"set_max_delay\s.*-ignore_clock_latency", re.S)
PORT = re.compile(r"get_ports \{([^}]*)\}")


def read_slacks(path):
    rows = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["port", "side", "setup_ns", "hold_ns"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path} line {number}: {line.strip()}")
            port, side, setup, hold = fields
            rows[(port, side)] = {"setup": parse(setup), "hold": parse(hold)}
    if not rows:
        raise ValueError(f"{path}: no ports")
    return rows


def parse(text):
    return None if text == "none" else float(text)


# Ports under a bound that ignores clock latency. The model carries the
# clock tree inside each arc, so such a bound reads later by the tree's
# delay on the model than on the flat netlist.
def latency_bounded_ports(sdc):
    with open(sdc) as constraints:
        text = constraints.read().replace("\\\n", " ")
    ports = set()
    for line in text.splitlines():
        if BOUND.search(line) and "-from [get_clocks" not in line:
            ports.update(PORT.findall(line))
    return ports


def show(value):
    return "none" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="model port slack against flat port slack")
    parser.add_argument("--model", required=True, help="port slack table of the timing model")
    parser.add_argument("--flat", required=True, help="port slack table of the flat netlist")
    parser.add_argument("--sdc", required=True, help="constraints that both were timed with")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference, ns")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    model = read_slacks(args.model)
    flat = read_slacks(args.flat)
    bounded = latency_bounded_ports(args.sdc)

    lines = [f"{'port':<16}{'side':<6}{'check':<7}{'model ns':>10}{'flat ns':>10}{'diff ns':>10}  result"]
    faults = 0
    compared = 0
    worst = 0.0
    for key in sorted(set(model) | set(flat)):
        port, side = key
        if key not in model or key not in flat:
            lines.append(f"{port:<16}{side:<6}{'':<7}{'':>10}{'':>10}{'':>10}  FAIL "
                         f"only in the {'model' if key in model else 'flat netlist'}")
            faults += 1
            continue
        for check in ("setup", "hold"):
            ours, theirs = model[key][check], flat[key][check]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                result, difference = "FAIL timed in one only", None
                faults += 1
            else:
                difference = ours - theirs
                if port in bounded:
                    result = "latency bound, not compared"
                elif abs(difference) > args.tolerance:
                    result = "FAIL"
                    faults += 1
                else:
                    result = "ok"
                if port not in bounded:
                    compared += 1
                    worst = max(worst, abs(difference))
            lines.append(f"{port:<16}{side:<6}{check:<7}{show(ours):>10}{show(theirs):>10}"
                         f"{show(difference):>10}  {result}")

    summary = (f"{'FAIL' if faults or not compared else 'ok'}: {compared} port checks compared, "
               f"largest difference {worst * 1000:.1f} ps against {args.tolerance * 1000:.0f} ps, "
               f"{faults} faults, {len(bounded)} ports under latency-free bounds shown only")
    lines.append(summary)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(summary)
    return 1 if faults or not compared else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
