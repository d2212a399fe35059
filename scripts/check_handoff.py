#!/usr/bin/env python3
"""Completeness check of the hand-off folder against the final netlist's ports."""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "bist", "shift")
CORNERS = ("slow", "typ", "fast")
RC_CORNERS = ("max", "nom", "min")
PADS = 84
TOP = "katydid_top"


def netlist_ports(path):
    text = path.read_text()
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % TOP, text, re.S | re.M)
    if not match:
        return None
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                               match.group(2), re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    args = parser.parse_args()
    root = args.dir
    faults = []

    expected = ["gds/katydid.gds", "lef/katydid.lef", "netlist/katydid.v", "pads.tsv", "SOURCE.txt",
                "vectors/scan_chains.vec", "vectors/bist_tap.vec", "vectors/bist_tap_fault.vec",
                "corner/tdc_corner.lef", "corner/tdc_corner_model.sv"]
    expected += [f"corner/tdc_corner_{corner}.lib" for corner in CORNERS]
    expected += [f"sdc/constraints/{mode}.sdc" for mode in MODES]
    expected += [f"spef/katydid_{rc}.spef" for rc in RC_CORNERS]
    expected += [f"lib/katydid_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    for name in expected:
        path = root / name
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{name} missing or empty")

    ports = netlist_ports(args.netlist) if args.netlist.is_file() else None
    if not ports:
        faults.append(f"no ports of {TOP} read from {args.netlist}")
        ports = []

    gds = root / "gds/katydid.gds"
    if gds.is_file() and gds.read_bytes()[:4] != b"\x00\x06\x00\x02":
        faults.append("gds/katydid.gds does not start with a GDSII header")

    lef = root / "lef/katydid.lef"
    if lef.is_file():
        text = lef.read_text()
        if not re.search(r"^MACRO %s$" % TOP, text, re.M):
            faults.append(f"lef/katydid.lef has no macro {TOP}")
        pins = set(re.findall(r"^  PIN (\S+)$", text, re.M))
        faults += [f"lef/katydid.lef has no pin {port}" for port in ports if port not in pins]

    for mode in MODES:
        for corner in CORNERS:
            name = f"lib/katydid_{mode}_{corner}.lib"
            path = root / name
            if not path.is_file():
                continue
            text = path.read_text()
            if not re.search(r'cell \("%s"\)' % TOP, text):
                faults.append(f"{name} has no cell {TOP}")
            pins = set(re.findall(r'pin\("?([^")]+)"?\)', text))
            faults += [f"{name} has no pin {port}" for port in ports if port not in pins]

    for rc in RC_CORNERS:
        path = root / f"spef/katydid_{rc}.spef"
        if not path.is_file():
            continue
        with path.open() as spef:
            head = spef.read(4096)
            nets = sum(1 for line in spef if line.startswith("*D_NET"))
        if f'*DESIGN "{TOP}"' not in head:
            faults.append(f"spef/katydid_{rc}.spef is not of {TOP}")
        if nets < 1000:
            faults.append(f"spef/katydid_{rc}.spef holds {nets} nets")

    pads = root / "pads.tsv"
    if pads.is_file():
        rows = [line for line in pads.read_text().splitlines() if line and not line.startswith("#")]
        if len(rows) - 1 != PADS:
            faults.append(f"pads.tsv lists {len(rows) - 1} pads, not {PADS}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"handoff check: FAIL ({len(faults)} faults)")
        return 1
    print(f"handoff check: PASS ({len(expected)} files, {len(ports)} ports in the LEF and every Liberty)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
