#!/usr/bin/env python3
"""Scan shift simulation of a chip netlist in Verilator, with the chains from the stitch step's table."""

import argparse
import collections
import pathlib
import re
import subprocess
import sys

CHAINS = 8
BENCH = pathlib.Path(__file__).resolve().parent.parent / "tests" / "scan"


def read_chains(table):
    """Flop count and scan-in discriminator pad of each chain, and the scan enable pad."""
    lengths = collections.Counter()
    scan_in = {}
    scan_enable = None
    with open(table) as lines:
        header = next(lines).rstrip("\n").split("\t")
        if header[:3] != ["chain", "position", "kind"]:
            raise SystemExit(f"{table}: unexpected header {header}")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise SystemExit(f"{table}:{number}: cannot read '{line.strip()}'")
            pad = re.fullmatch(r"u_pad_disc_(\d+)", fields[3])
            if fields[2] == "flop":
                lengths[int(fields[0])] += 1
            elif fields[2] in ("scan_in", "scan_enable"):
                if not pad:
                    raise SystemExit(f"{table}:{number}: {fields[2]} on {fields[3]}, not a discriminator pad")
                if fields[2] == "scan_in":
                    scan_in[int(fields[0])] = int(pad.group(1))
                else:
                    scan_enable = int(pad.group(1))
    if sorted(lengths) != list(range(CHAINS)):
        raise SystemExit(f"{table}: chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    if sorted(scan_in) != list(range(CHAINS)) or scan_enable is None:
        raise SystemExit(f"{table}: scan-in pads for chains {sorted(scan_in)} and scan enable pad {scan_enable}")
    return [lengths[k] for k in range(CHAINS)], [scan_in[k] for k in range(CHAINS)], scan_enable


def defined_modules(files):
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    return names


def macro_stubs(lef_files, defined):
    """Port-only modules for the macros and pad ring cells without a model, outputs held low,
    since shifting never reads them."""
    text = []
    for lef in lef_files:
        macro = None
        pins = {}
        pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pins = words[1], {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
                pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                if macro not in defined:
                    text.append(stub_module(macro, pins))
                macro = None
    return "\n".join(text)


def stub_module(name, pins):
    ports = {}
    for pin, kind in pins.items():
        if kind["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        width = ports.get(base, (kind["direction"], None))[1]
        if bit is not None:
            width = max(width or 0, bit + 1)
        ports[base] = (kind["direction"], width)
    declarations = []
    assignments = []
    for base, (direction, width) in sorted(ports.items()):
        bits = f"[{width - 1}:0] " if width else ""
        if direction == "OUTPUT":
            declarations.append(f"  output wire {bits}{base}")
            assignments.append(f"  assign {base} = '0;")
        elif direction == "INOUT":
            declarations.append(f"  inout wire {bits}{base}")
        else:
            declarations.append(f"  input wire {bits}{base}")
    return f"module {name} (\n" + ",\n".join(declarations) + "\n);\n" + "\n".join(assignments) + "\nendmodule\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain table written by the stitch step")
    parser.add_argument("--cells", required=True, nargs="+", help="delay-free cell models")
    parser.add_argument("--lef", nargs="*", default=[], help="cells without a model become port-only stubs")
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    lengths, scan_in, scan_enable = read_chains(args.chains)
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    stubs = build / "macro_stubs.sv"
    models = [BENCH / "clock_gate_cells.sv", *args.cells]
    stubs.write_text(macro_stubs(args.lef, defined_modules(models)))

    sources = [BENCH / "scan_shift_tb.sv", *models, stubs, args.netlist]
    compile_command = [
        "verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
        "-j", str(args.threads), "--Mdir", str(build / "obj"), "-O1", "--output-split", "20000",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH", "-Wno-COMBDLY",
        *map(str, sources),
    ]
    print(" ".join(compile_command[:12]), "...", flush=True)
    result = subprocess.run(compile_command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (build / "compile.log").write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print("SCAN SHIFT FAIL: the netlist did not compile")
        return 1

    plusargs = [f"+length_{k}={length}" for k, length in enumerate(lengths)]
    plusargs += [f"+scan_in_{k}={disc}" for k, disc in enumerate(scan_in)]
    plusargs.append(f"+scan_enable={scan_enable}")
    run_command = [str(build / "obj" / "Vscan_shift_tb"), *plusargs,
                   "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    result = subprocess.run(run_command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (build / "run.log").write_text(result.stdout)
    print(result.stdout)
    if result.returncode != 0 or "SCAN SHIFT PASS" not in result.stdout:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
