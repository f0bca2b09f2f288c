#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py   Proves that one RTL change leaves a unit's outputs alone
# ============================================================================
#
# A case file names a unit, the RTL files that it is built from and one text
# change in one of them.
# The script builds a miter of the unit as written and the unit with the
# change, both started in reset and then driven by the same free inputs, and
# asks the model checker whether any output can differ in any cycle.
#
# Clock gates are replaced by a latch model of the same behaviour (the
# enable, or the test enable, latched while the clock is low), and every
# clock, reset and latch is turned into logic of one global step, so that
# the clock and the reset may change at any step.
#
# The result line is PASS when no output can differ. It is FAIL when one can,
# and also when the checker gives no answer within the time limit, crashes,
# or prints a line that is not understood.
#
#     mutant_proof.py --case tests/cases/mutant_proof_crc_gate_reset.txt --work DIR

import argparse
import json
import os
import re
import subprocess
import sys

CLOCK_SOURCE_MODEL = """\
// The unit's clock for the proof: one phase a global step
module mutant_clock (output reg clk);
  initial clk = 1'b0;
  always @($global_clock) clk <= !clk;
endmodule
"""

CLOCK_GATE_MODEL = """\
// Latch clock gate for the proof: the enable is taken while the clock is low
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);
  logic enable_latched;
  always_latch begin
    if (!clk) enable_latched = enable | test_enable;
  end
  assign gclk = clk & enable_latched;
endmodule
"""


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_case(path):
    keys = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            match = re.match(r"^(\w+):\s?(.*)$", text)
            if not match:
                fail(f"{path}:{number}: line not understood: {text}")
            key, value = match.groups()
            if key in ("file", "invariant"):
                keys.setdefault(key, []).append(value.strip())
            elif key in keys:
                fail(f"{path}:{number}: {key} given twice")
            else:
                keys[key] = value
    for key in ("unit", "file", "change", "find", "replace"):
        if key not in keys:
            fail(f"{path}: no {key}")
    return keys


def unit_ports(files, unit, work):
    """Reads the unit's ports from the elaborated design as yosys lists them"""
    script = os.path.join(work, "ports.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang {' '.join(files)} --top {unit}\n")
        handle.write("proc\n")
        handle.write(f"write_json -noscopeinfo {work}/ports.json\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True,
                            timeout=600)
    if result.returncode != 0:
        fail(f"yosys could not read {unit}: {result.stderr.strip()[-400:]}")
    with open(os.path.join(work, "ports.json")) as handle:
        design = json.load(handle)
    if unit not in design["modules"]:
        fail(f"yosys wrote no module {unit}")
    ports = design["modules"][unit]["ports"]
    inputs = [(name, len(info["bits"])) for name, info in ports.items() if info["direction"] == "input"]
    outputs = [(name, len(info["bits"])) for name, info in ports.items() if info["direction"] == "output"]
    if not outputs:
        fail(f"{unit} has no outputs")
    return inputs, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("--frames", type=int, default=120)
    args = parser.parse_args()

    case = read_case(args.case)
    name = os.path.splitext(os.path.basename(args.case))[0]
    work = os.path.abspath(os.path.join(args.work, name))
    os.makedirs(work, exist_ok=True)
    unit = case["unit"]
    changed_file = case["change"].strip()
    if changed_file not in case["file"]:
        fail(f"{name}: the changed file {changed_file} is not among the unit's files")

    # The unit as written, and a copy of every file with the change and with
    # each module renamed, so that both copies live in one design
    originals = []
    modules = set()
    for path in case["file"]:
        if not os.path.isfile(path):
            fail(f"{name}: no file {path}")
        text = open(path).read()
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        originals.append((path, text))
    modules.discard("clock_gate")

    mutated_files = []
    for path, text in originals:
        if path == changed_file:
            count = text.count(case["find"])
            if count != 1:
                fail(f"{name}: the text to change is found {count} times in {path}, not once")
            text = text.replace(case["find"], case["replace"])
        for module in modules:
            text = re.sub(rf"\b{module}\b", f"{module}_changed", text)
        copy = os.path.join(work, "changed_" + os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        mutated_files.append(copy)

    gate_model = os.path.join(work, "clock_gate_model.sv")
    with open(gate_model, "w") as handle:
        handle.write(CLOCK_GATE_MODEL)
    clock_model = os.path.join(work, "mutant_clock.v")
    with open(clock_model, "w") as handle:
        handle.write(CLOCK_SOURCE_MODEL)

    inputs, outputs = unit_ports(case["file"] + [gate_model], unit, work)
    clock = case.get("clock", "clk")
    reset = case.get("reset", "rst_n")
    names = [n for n, _ in inputs]
    if clock not in names or reset not in names:
        fail(f"{name}: {unit} has no input {clock} or {reset}")

    # Miter: the clock changes at every step, the reset is held low until
    # the first rising clock edge has passed and high after it (every
    # register of the unit has a reset, so a later reset returns both copies
    # to that same state), and the other inputs are free at every step
    lines = ["module mutant_miter ("]
    ports = [f"  input  logic [{w - 1}:0] {n}" for n, w in inputs if n not in (reset, clock)]
    ports.append("  output logic differ")
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append(f"  logic {clock};")
    lines.append(f"  mutant_clock u_clock (.clk ({clock}));")
    lines.append("  logic started = 1'b0;")
    lines.append(f"  always_ff @(posedge {clock}) started <= 1'b1;")
    for n, w in outputs:
        lines.append(f"  logic [{w - 1}:0] {n}_written, {n}_changed;")
    for tag, module in (("written", unit), ("changed", unit + "_changed")):
        connections = []
        for n, _ in inputs:
            connections.append(f"    .{n} ({'started' if n == reset else n})")
        for n, _ in outputs:
            connections.append(f"    .{n} ({n}_{tag})")
        lines.append(f"  {module} u_{tag} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
    terms = [f"(|({n}_written ^ {n}_changed))" for n, _ in outputs]
    # Invariants that the case states to help the proof are proved with it:
    # the miter fails where one of them does not hold
    for invariant in case.get("invariant", []):
        text = re.sub(r"\b(written|changed)\.", r"u_\1.", invariant)
        terms.append(f"!({text})")
    lines.append(f"  assign differ = {' | '.join(terms)};")
    lines.append("endmodule")
    miter = os.path.join(work, "mutant_miter.sv")
    with open(miter, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    aig = os.path.join(work, "miter.aig")
    script = os.path.join(work, "miter.ys")
    with open(script, "w") as handle:
        files = " ".join(case["file"] + mutated_files + [gate_model, miter])
        handle.write(f"read_verilog -formal {clock_model}\n")
        handle.write(f"read_slang {files} --top mutant_miter\n")
        handle.write("hierarchy -top mutant_miter\n")
        handle.write("proc\n")
        handle.write("flatten\n")
        handle.write("opt_clean\n")
        handle.write("clk2fflogic\n")
        handle.write("opt -fast\n")
        handle.write("setundef -undriven -anyseq\n")
        handle.write("techmap\n")
        handle.write("opt -fast\n")
        handle.write("dffunmap\n")
        handle.write("abc -g AND\n")
        handle.write("opt_clean\n")
        handle.write("stat\n")
        handle.write(f"write_aiger -zinit {aig}\n")
    log = os.path.join(work, "miter.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-s", script], stdout=handle, stderr=subprocess.STDOUT,
                                timeout=1200)
    if result.returncode != 0 or not os.path.isfile(aig):
        fail(f"{name}: yosys could not build the miter (see {log})")

    # A bounded search for a difference first, then the proof
    def checker(tag, command):
        log_path = os.path.join(work, f"{tag}.log")
        try:
            with open(log_path, "w") as handle:
                result = subprocess.run(["yosys-abc", "-c", f"read_aiger {aig}; strash; {command}"],
                                        stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=args.seconds)
        except subprocess.TimeoutExpired:
            fail(f"{name}: no answer from the model checker's {tag} within {args.seconds} s")
        if result.returncode != 0:
            fail(f"{name}: the model checker's {tag} stopped with status {result.returncode} "
                 f"(see {log_path})")
        return open(log_path).read(), log_path

    text, log_path = checker("bmc", f"bmc3 -F {args.frames}")
    refuted = re.search(r"Output \d+ of miter .* was asserted in frame (\d+)", text)
    bounded = re.search(r"No output asserted in (\d+) frames", text)
    if refuted:
        outcome = "different"
        detail = f"an output differs in step {refuted.group(1)} (two steps a clock cycle)"
    elif bounded:
        text, log_path = checker("pdr", "pdr")
        proved = re.search(r"Property proved", text)
        refuted = re.search(r"Output \d+ of miter .* was asserted in frame (\d+)", text)
        if proved and not refuted:
            outcome = "equivalent"
            detail = "no output of the changed unit can differ from the unit as written"
        elif refuted and not proved:
            outcome = "different"
            detail = f"an output differs in step {refuted.group(1)} (two steps a clock cycle)"
        else:
            fail(f"{name}: the model checker's answer is not understood (see {log_path})")
    else:
        fail(f"{name}: the bounded search's answer is not understood (see {log_path})")

    line = f"{name}: {unit} with {changed_file} changed: {outcome}; {detail}"
    if outcome == "equivalent":
        print(f"PASS {line}")
        return 0
    fail(line)


if __name__ == "__main__":
    sys.exit(main())
