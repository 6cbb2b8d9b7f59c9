#!/usr/bin/env python3
"""Mutant proof against the frozen RTL."""

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "mutants"
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"

# Kit cells and macros, read from their Liberty as black boxes
BOXES = [
    KIT / "sky130_fd_sc_hd" / "lib" / "sky130_fd_sc_hd__tt_025C_1v80.lib",
    KIT / "sky130_sram_macros" / "lib" / "sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib",
    KIT / "sky130_sram_macros" / "lib" / "sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
]

CLOCK_GATE = "sky130_fd_sc_hd__sdlclkp_2"
WITH_ENABLE = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre", "$sdff": "$sdffe"}


def run(command, log, cwd):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        sys.exit(f"prove_mutant: {command[0]} failed, see {log}")


def rename_modules(text):
    return re.sub(r"\b(pcc_[a-z0-9_]+|[a-z]+_env)\b", r"mutant_\1", text)


def write_mutant(case, config, work):
    mutant = work / "mutant"
    shutil.rmtree(mutant, ignore_errors=True)
    (mutant / "rtl").mkdir(parents=True)
    for name in config["rtl"]:
        shutil.copy(ROOT / name, mutant / name)

    # Apply the patch to the copy, never to rtl/
    patch = case / config["patch"]
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-i", str(patch)], cwd=mutant,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"prove_mutant: {patch} does not apply to the RTL:\n{result.stdout}{result.stderr}")

    # Give the copy's modules names of their own, so that both designs stand in one run
    environment = ROOT / config["environment"]
    files = [mutant / name for name in config["rtl"]] + [mutant / environment.name]
    shutil.copy(environment, mutant / environment.name)
    for path in files:
        path.write_text(rename_modules(path.read_text()))
    return files


def port_name(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def write_harness(ports, config, path):
    top = config["top"]
    constants = config.get("constants", {})
    inputs = [(name, port) for name, port in ports.items() if port["direction"] == "input"]
    outputs = [(name, port) for name, port in ports.items() if port["direction"] == "output"]
    lines = ["module proof ("]
    lines += [f"  input [{len(port['bits']) - 1}:0] {port_name(name)}," for name, port in inputs
              if name not in constants]
    lines[-1] = lines[-1].rstrip(",")
    lines.append(");")

    # Hold the inputs of the mode that the proof claims
    for name, value in constants.items():
        if name not in ports or ports[name]["direction"] != "input":
            sys.exit(f"prove_mutant: constant {name} is no input of {top}")
        lines.append(f"  wire [{len(ports[name]['bits']) - 1}:0] {port_name(name)} = {value};")
    for side in ("original", "mutant"):
        for name, port in outputs:
            lines.append(f"  wire [{len(port['bits']) - 1}:0] {side}_{port_name(name)};")
    for side, module in (("original", top), ("mutant", "mutant_" + top)):
        connections = [f"    .\\{name} ({port_name(name)})" for name, _ in inputs]
        connections += [f"    .\\{name} ({side}_{port_name(name)})" for name, _ in outputs]
        lines.append(f"  {module} {side} (")
        lines.append(",\n".join(connections))
        lines.append("  );")

    # Compare every output in every cycle, and the relation that carries the proof
    # An exposed signal is read by the relation alone.
    for name, _ in outputs:
        if name in config.get("expose", []):
            continue
        lines.append(f"  always @* assert (original_{port_name(name)} == mutant_{port_name(name)});")
    relation = config.get("relation")
    if relation:
        width = relation["width"]
        lines.append(f"  wire [{width - 1}:0] relation_original = {relation['original']};")
        lines.append(f"  wire [{width - 1}:0] relation_mutant = {relation['mutant']};")
        lines.append("  always @* assert (relation_original == relation_mutant);")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return len(inputs) - len(constants), len(outputs)


def gates_to_enables(path_in, path_out):
    design = json.loads(path_in.read_text())
    module = design["modules"]["proof"]
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    # Read each clock gate as the enable of the registers on its output
    enables = {}
    for name, cell in list(cells.items()):
        if cell["type"] != CLOCK_GATE:
            continue
        pins = cell["connections"]
        enable = next_bit
        next_bit += 1
        cells[f"$enable${name}"] = {
            "hide_name": 1, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["GATE"], "B": pins["SCE"], "Y": [enable]},
        }
        enables[pins["GCLK"][0]] = (pins["CLK"][0], enable)
        del cells[name]
    for clock, _ in enables.values():
        if clock in enables:
            sys.exit("prove_mutant: a clock gate is clocked by another gate")

    registers = 0
    for name, cell in cells.items():
        pins = cell.get("connections", {})
        if "CLK" not in pins or pins["CLK"][0] not in enables:
            continue
        if cell["type"] not in WITH_ENABLE:
            sys.exit(f"prove_mutant: {name} ({cell['type']}) on a gated clock is not handled")
        clock, enable = enables[pins["CLK"][0]]
        pins["CLK"] = [clock]
        pins["EN"] = [enable]
        cell["type"] = WITH_ENABLE[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        registers += 1

    # Compare an everted SRAM's gated clock pin as its gate's enable
    # The macro takes its inputs only at an edge that its gate lets through, so two designs whose enables
    # agree in every cycle clock it alike. Any other reader of a gated clock is refused.
    compared = 0
    for name, cell in cells.items():
        for pin, bits in cell.get("connections", {}).items():
            if cell["port_directions"].get(pin) != "input" or not any(bit in enables for bit in bits):
                continue
            if cell["type"] not in ("$eq", "$ne", "$eqx", "$nex"):
                sys.exit(f"prove_mutant: gated clock read by {name} pin {pin}")
            cell["connections"][pin] = [enables[bit][1] if bit in enables else bit for bit in bits]
            compared += 1
    if compared:
        print(f"prove_mutant: {compared} comparisons of gated SRAM clock pins read as their enables", flush=True)
    path_out.write_text(json.dumps(design))
    return len(enables), registers


def prove(name, args):
    case = CASES / name
    config = json.loads((case / "proof.json").read_text())
    work = pathlib.Path(args.build).resolve() / name
    work.mkdir(parents=True, exist_ok=True)
    print(f"prove_mutant: {name}: {config['mutant']}", flush=True)

    # Write the mutated copy
    mutant_files = write_mutant(case, config, work)
    print(f"prove_mutant: mutated copy in {work / 'mutant'}", flush=True)

    # Read both designs with the environment and expose what the relation reads
    top = config["top"]
    original_files = [ROOT / name for name in config["rtl"]] + [ROOT / config["environment"]]
    steps = [f"read_liberty -lib {box}" for box in BOXES]
    steps.append(f"read_slang --top {top} --top mutant_{top} --ignore-assertions --single-unit "
                 + " ".join(str(path) for path in original_files + mutant_files))
    steps += ["proc", f"flatten {top} mutant_{top}"]
    for signal in config.get("expose", []):
        steps.append(f"expose {top}/w:{signal} mutant_{top}/w:{signal}")
    for cell in config.get("evert", []):
        steps.append(f"expose -evert {top}/c:{cell} mutant_{top}/c:{cell}")
    steps += [f"select -module {top}", "write_json -selected ports.json"]
    (work / "read.ys").write_text("\n".join(steps) + "\n")
    run(["yosys", "-q", "-l", "read.log", "read.ys"], work / "read.log", work)
    ports = json.loads((work / "ports.json").read_text())["modules"][top]["ports"]

    # Compare both at every output of the environment
    inputs, outputs = write_harness(ports, config, work / "harness.v")
    print(f"prove_mutant: {inputs} inputs shared, {outputs - len(config.get('expose', []))} outputs compared",
          flush=True)
    steps = steps[:-2] + [f"read_verilog -formal {work / 'harness.v'}", "hierarchy -top proof", "proc", "flatten",
                          "memory", "opt_clean", "write_json flat.json"]
    (work / "flat.ys").write_text("\n".join(steps) + "\n")
    run(["yosys", "-q", "-l", "flat.log", "flat.ys"], work / "flat.log", work)

    # Turn the clock gates into enables, so that one clock ticks in every step
    gates, registers = gates_to_enables(work / "flat.json", work / "enables.json")
    print(f"prove_mutant: {gates} clock gates read as enables of {registers} registers", flush=True)

    # Start both from zeros, take an x as any value of its own, and write the property
    steps = [
        "read_json enables.json", "hierarchy -top proof", "chformal -lower", "setundef -zero -init", "async2sync",
        "setundef -undriven -anyseq", "setundef -anyseq", "opt_clean", "techmap", "opt -fast", "dffunmap",
        "simplemap", "aigmap", "opt_clean", "setundef -zero -init", "stat",
        "write_aiger -zinit -map proof.aim proof.aig",
    ]
    (work / "aiger.ys").write_text("\n".join(steps) + "\n")
    run(["yosys", "-q", "-l", "aiger.log", "aiger.ys"], work / "aiger.log", work)

    # Merge the equal registers by induction, then search for a proof or a difference
    # The search's own engines run in turn; a run past the time limit is undecided.
    script = ("read_aiger proof.aig; print_stats; &get; &scorr -F 2; &put; print_stats; "
              f"dprove -v -T {args.seconds // 2}; write_cex -n difference.txt")
    print(f"prove_mutant: property search, at most {args.seconds} s", flush=True)
    log = work / "search.log"
    with open(log, "w") as handle:
        try:
            subprocess.run(["yosys-abc", "-c", script], cwd=work, stdout=handle, stderr=subprocess.STDOUT, text=True,
                           timeout=args.seconds, env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            handle.write("prove_mutant: time limit reached\n")
    text = log.read_text()
    for line in text.splitlines():
        if "i/o =" in line or "Latches =" in line:
            print("prove_mutant: " + re.sub(r"\x1b\[[0-9;]*m", "", line).strip(), flush=True)
    if "Networks are equivalent" in text:
        outcome = "equal"
    elif re.search(r"not equivalent|Output \d+ of miter .* was asserted in frame", text, re.IGNORECASE):
        outcome = "differs"
    else:
        outcome = "undecided"
    print(f"prove_mutant: {name}: {outcome}, expected {config['expect']} (search log {log})")
    if outcome != config["expect"]:
        print(f"prove_mutant: {name} FAIL")
        return 1
    print(f"prove_mutant: {name} PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="folder names under tests/cases/mutants (default: every proof case)")
    parser.add_argument("--build", default=str(ROOT / "build" / "mutant_proofs"))
    parser.add_argument("--seconds", type=int, default=900, help="time limit of each property search")
    args = parser.parse_args()
    names = args.cases or sorted(path.parent.name for path in CASES.glob("*/proof.json"))
    if not names:
        sys.exit("prove_mutant: no proof case found")
    failures = [name for name in names if prove(name, args) != 0]
    print(f"prove_mutant: {len(names) - len(failures)} of {len(names)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
