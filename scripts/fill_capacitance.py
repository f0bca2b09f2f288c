# ============================================================================
# fill_capacitance.py   Signal capacitance added by each layer's fill
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, SCRIPTS)
from fill_timing import views  # noqa: E402

GROUPS = {"Metal1": ["Metal1"], "Metal2": ["Metal2"], "Metal3": ["Metal3"], "Metal4": ["Metal4"],
          "Metal5": ["Metal5"], "TopMetal": ["TopMetal1", "TopMetal2"],
          "all": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]}

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
LAYER = re.compile(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s+(\S+)\s+(.*)")


def wire_lengths(path):
    # Signal wire length per layer (um) from the routed paths of NETS
    lengths = {}
    units = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                match = LAYER.search(line)
                if not match:
                    continue
                body = match.group(2).split("RECT")[0]
                previous = None
                total = 0
                for x, y in POINT.findall(body):
                    if previous is not None:
                        x = previous[0] if x == "*" else int(x)
                        y = previous[1] if y == "*" else int(y)
                        total += abs(x - previous[0]) + abs(y - previous[1])
                    else:
                        x, y = int(x), int(y)
                    previous = (x, y)
                lengths[match.group(1)] = lengths.get(match.group(1), 0) + total
    if units is None or not lengths:
        sys.exit(f"fill_capacitance: no routed nets in {path}")
    return {layer: value / units for layer, value in lengths.items()}


def read_caps(path):
    caps = {}
    with open(path) as handle:
        for line in handle:
            name, ground, coupling = line.split()
            caps[name] = (float(ground), float(coupling))
    if not caps:
        sys.exit(f"fill_capacitance: {path} is empty")
    return caps


def extract(options, lefs, group):
    work = os.path.join(options.work, group)
    os.makedirs(work, exist_ok=True)
    source = options.def_path
    if group != "none":
        source = os.path.join(work, "fill.def")
        with open(os.path.join(work, "fill_def.log"), "w") as log:
            if subprocess.run([sys.executable, os.path.join(SCRIPTS, "fill_def.py"), "--gds", options.gds,
                               "--def", options.def_path, "--output", source, "--style", "ground",
                               "--layers"] + GROUPS[group], stdout=log, stderr=subprocess.STDOUT).returncode:
                return group, None
    environment = dict(os.environ, FILL_LEFS=" ".join(lefs), FILL_DEF=source, FILL_RULES=options.rules,
                       FILL_NET="none" if group == "none" else "ground", FILL_CAPS=os.path.join(work, "caps.txt"))
    with open(os.path.join(work, "extract.log"), "w") as log:
        status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                                 os.path.join(SCRIPTS, "fill_parasitics.tcl")],
                                stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    if source != options.def_path:
        os.remove(source)
    return group, None if status else read_caps(os.path.join(work, "caps.txt"))


def main():
    parser = argparse.ArgumentParser(description="Signal capacitance added by each layer's fill")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()
    lefs, _ = views(os.environ["FLOW_HOME"], os.environ["PDK_ROOT"])

    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        caps = dict(pool.map(lambda group: extract(options, lefs, group), ["none"] + list(GROUPS)))
    failed = [group for group, values in caps.items() if values is None]
    if failed:
        sys.exit(f"fill_capacitance: FAIL extraction of {' '.join(failed)}, see its folder in {options.work}")
    lengths = wire_lengths(options.def_path)

    base = caps["none"]
    total = sum(ground + coupling for ground, coupling in base.values())
    lines = [f"Signal capacitance added by the fill of {options.gds}, extracted by {options.rules} at its "
             f"nominal corner with the fill grounded",
             f"Signal nets {len(base)}, total {total / 1000:.1f} pF without fill",
             "",
             f"{'Fill':<9} {'Added pF':>9} {'Share':>7} {'Nets':>7} {'Wire mm':>8} {'fF/mm':>7}"]
    for group in GROUPS:
        added = 0.0
        changed = 0
        for name, (ground, coupling) in caps[group].items():
            before = base.get(name)
            if before is None:
                sys.exit(f"fill_capacitance: FAIL net {name} only in the {group} extraction")
            delta = ground + coupling - sum(before)
            added += delta
            changed += abs(delta) > 1e-6
        wire = sum(lengths.get(layer, 0.0) for layer in GROUPS[group]) / 1000
        per_mm = f"{added / wire:7.2f}" if wire and group != "all" and not group.startswith("Top") else f"{'':>7}"
        lines.append(f"{group:<9} {added / 1000:9.2f} {100 * added / total:6.2f}% {changed:7d} "
                     f"{wire:8.0f} {per_mm}")
    lines += ["", "fF/mm is the added capacitance over the signal wire on the fill's own layer; fill also adds "
                  "to the wires on the layers above and below it."]
    text = "\n".join(lines) + "\n"
    with open(os.path.join(options.work, "report.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
