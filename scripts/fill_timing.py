# ============================================================================
# fill_timing.py   Setup and hold of the chip with its metal fill
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))

# Corners
# Capacitance is scaled from the nominal extraction as in the sign-off's
# own parasitics (C_UNIT 1.12 and 0.88 pF, resistance unscaled). The
# SRAMs' fast view is characterised at -55 C.
#                    capacitance  cells              pads                    memories
CORNERS = {
    "slow_1p08V_125C": (1.12, "slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "typ_1p20V_25C":   (1.00, "typ_1p20V_25C",   "typ_1p2V_3p3V_25C",    "typ_1p20V_25C"),
    "fast_1p32V_m40C": (0.88, "fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}

MODES = {"func": ["constraints/func.sdc"], "shift": ["constraints/shift.sdc"]}

MACROS = ["RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
          "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist",
          "RM_IHPSG13_2P_1024x32_c2_bm_bist"]

RESULT = re.compile(r"^fill_sta: setup (\S+) (\d+) hold (\S+) (\d+)$", re.M)


# ============================================================================
# Views
# ============================================================================

def platform_or_kit(platform, kit, name):
    # The platform's copy of a view where there is one, as the layout takes them
    path = os.path.join(platform, name)
    return path if os.path.exists(path) else os.path.join(kit, name)


def views(flow_home, pdk_root):
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
    kit = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(platform, "lef", name) for name in
            ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef"]]
    lefs += [platform_or_kit(os.path.join(platform, "lef"), os.path.join(kit, "sg13g2_sram", "lef"), macro + ".lef")
             for macro in MACROS]
    libs = {}
    for corner, (_, cells, pads, memories) in CORNERS.items():
        libs[corner] = [os.path.join(platform, "lib", f"sg13g2_stdcell_{cells}.lib"),
                        os.path.join(kit, "sg13g2_io", "lib", f"sg13g2_io_{pads}.lib")]
        libs[corner] += [platform_or_kit(os.path.join(platform, "lib"), os.path.join(kit, "sg13g2_sram", "lib"),
                                         f"{macro}_{memories}.lib") for macro in MACROS]
    missing = [path for path in lefs + sum(libs.values(), []) if not os.path.exists(path)]
    if missing:
        sys.exit("fill_timing: FAIL missing views: " + " ".join(missing))
    return lefs, libs


# ============================================================================
# Steps
# ============================================================================

def run(command, log, environment=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, **(environment or {})))
    return result.returncode


def openroad(script, log, environment):
    return run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script], log, environment)


def scale_spef(source, target, factor):
    # Only the header's capacitance unit changes
    with open(source) as inside, open(target, "w") as outside:
        for line in inside:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2] != "PF":
                    sys.exit(f"fill_timing: FAIL unexpected unit line in {source}: {line.strip()}")
                line = f"*C_UNIT {float(words[1]) * factor:g} PF\n"
                outside.write(line)
                break
            outside.write(line)
        else:
            sys.exit(f"fill_timing: FAIL no *C_UNIT line in {source}")
        while True:
            block = inside.read(1 << 24)
            if not block:
                break
            outside.write(block)


def sign_off_figures(path):
    if not path:
        return {}
    with open(path) as handle:
        return json.load(handle).get("figures", {})


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Setup and hold of the chip with its metal fill")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--gds", required=True, help="filled GDS of the same layout")
    parser.add_argument("--work", required=True)
    parser.add_argument("--rules", required=True, help="extraction rules")
    parser.add_argument("--modes", nargs="+", default=list(MODES), help="MODE or MODE=SDC[,SDC]")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--no-fill", action="store_true", help="extract the DEF as it is, for comparison")
    parser.add_argument("--parasitics", default=None,
                        help="folder of an earlier run whose extraction is taken again")
    parser.add_argument("--reference", default=None, help="sign-off report.json, printed alongside")
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()
    start = time.time()
    os.makedirs(options.work, exist_ok=True)

    def log(text):
        print(f"fill_timing: {text} ({time.time() - start:.0f} s)", flush=True)

    lefs, libs = views(os.environ["FLOW_HOME"], os.environ["PDK_ROOT"])
    modes = {}
    for entry in options.modes:
        name, _, files = entry.partition("=")
        if name not in MODES:
            sys.exit(f"fill_timing: FAIL unknown mode {name}")
        modes[name] = files.split(",") if files else MODES[name]

    # Extraction with the fill
    parasitics = options.parasitics or options.work
    nominal = os.path.join(parasitics, "nominal.spef")
    database = os.path.join(parasitics, "fill.odb")
    if options.parasitics is None:
        filled = os.path.join(options.work, "fill.def")
        if options.no_fill:
            filled = options.def_path
        else:
            status = run([sys.executable, os.path.join(SCRIPTS, "fill_def.py"), "--gds", options.gds,
                          "--def", options.def_path, "--output", filled, "--style", "ground",
                          "--report", os.path.join(options.work, "fill_def.txt")],
                         os.path.join(options.work, "fill_def.log"))
            if status:
                sys.exit(f"fill_timing: FAIL the fill was not written into the DEF, "
                         f"see {options.work}/fill_def.log")
            log("fill written into the DEF")
        status = openroad(os.path.join(SCRIPTS, "fill_parasitics.tcl"), os.path.join(options.work, "extract.log"),
                          {"FILL_LEFS": " ".join(lefs), "FILL_DEF": filled, "FILL_RULES": options.rules,
                           "FILL_NET": "none" if options.no_fill else "ground", "FILL_DB": database,
                           "FILL_SPEF": nominal, "FILL_CAPS": os.path.join(options.work, "caps.txt")})
        if status or not os.path.exists(nominal):
            sys.exit(f"fill_timing: FAIL extraction, see {options.work}/extract.log")
        if not options.no_fill:
            os.remove(filled)
        log("extracted")
    elif not (os.path.exists(nominal) and os.path.exists(database)):
        sys.exit(f"fill_timing: FAIL no extraction in {parasitics}")

    for corner in options.corners:
        scale_spef(nominal, os.path.join(options.work, f"{corner}.spef"), CORNERS[corner][0])

    # Timing of each mode and corner
    def session(mode, corner):
        name = f"{mode}_{corner}"
        status = openroad(os.path.join(SCRIPTS, "fill_sta.tcl"), os.path.join(options.work, f"{name}.log"),
                          {"FILL_LIBS": " ".join(libs[corner]), "FILL_DB": database,
                           "FILL_SPEF": os.path.join(options.work, f"{corner}.spef"),
                           "FILL_SDC": " ".join(modes[mode]),
                           "FILL_REPORTS": os.path.join(options.work, name)})
        with open(os.path.join(options.work, f"{name}.log")) as handle:
            found = RESULT.findall(handle.read())
        return mode, corner, status, found

    results = {}
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        for mode, corner, status, found in pool.map(lambda pair: session(*pair),
                                                    [(m, c) for m in modes for c in options.corners]):
            results[(mode, corner)] = (status, found)
    for corner in options.corners:
        os.remove(os.path.join(options.work, f"{corner}.spef"))
    log("timed")

    # Report
    figures = sign_off_figures(options.reference)
    title = "without fill" if options.no_fill else "with the metal fill as grounded metal"
    lines = [f"Worst slack (ns) of {options.def_path} {title}, extracted by {options.rules}",
             f"{'Mode':<6} {'Corner':<16} {'Setup':>8} {'Failing':>7} {'Hold':>8} {'Failing':>7}"
             + (f" {'Setup ref':>9} {'Hold ref':>9}" if figures else "") + "  Result"]
    failures = 0
    for (mode, corner), (status, found) in results.items():
        if status or len(found) != 1:
            lines.append(f"{mode:<6} {corner:<16} {'none':>8} {'':>7} {'none':>8} {'':>7}  FAIL (session "
                         f"exit {status}, see {mode}_{corner}.log)")
            failures += 1
            continue
        setup, late, hold, early = found[0]
        passed = float(setup) >= 0 and float(hold) >= 0 and late == "0" and early == "0"
        failures += 0 if passed else 1
        line = f"{mode:<6} {corner:<16} {float(setup):8.3f} {late:>7} {float(hold):8.3f} {early:>7}"
        if figures:
            reference = [figures.get(f"{kind}_slack_{mode}_{corner}_ns") for kind in ("setup", "hold")]
            line += "".join(f" {value:9.3f}" if value is not None else f" {'none':>9}" for value in reference)
        lines.append(line + ("  pass" if passed else "  FAIL"))
    text = "\n".join(lines) + "\n"
    with open(os.path.join(options.work, "report.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    if failures:
        print(f"fill_timing: FAIL {failures} of {len(results)} mode and corner pairs")
        return 1
    print(f"fill_timing: ok, setup and hold met in {len(results)} mode and corner pairs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
