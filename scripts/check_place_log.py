#!/usr/bin/env python3
"""Judge the log of scripts/place_checks.tcl."""

import argparse
import re
import sys

KINDS = ["constraint", "unconstrained", "macro", "supply", "run"]


def judge(lines):
    faults = {kind: [] for kind in KINDS}
    notes = []
    done = False
    section = ""
    clock_ports = set()
    scan_heads = set()
    endpoints = None
    for number, line in enumerate(lines, 1):
        line = line.rstrip("\n")
        clock_port = re.match(r"place_checks: clock port (\S+)", line)
        if clock_port:
            clock_ports.add(clock_port.group(1))

        scan_head = re.match(r"place_checks: scan-in chain head (\S+)", line)
        if scan_head:
            scan_heads.add(scan_head.group(1).replace("\\", ""))

        # Endpoints listed under the unconstrained count. A port that a clock is defined on
        # (the forwarded readout clock) is the clock itself and is not counted.
        if endpoints is not None:
            if line.startswith("  "):
                name = line.strip().replace("\\", "")
                if name in scan_heads:
                    skipped_heads += 1
                elif name not in clock_ports:
                    endpoints.append(line.strip())
                continue
            if skipped_heads:
                notes.append("%d chain-head scan inputs behind the closed scan-in gates are not counted" % skipped_heads)
            if endpoints:
                faults["unconstrained"].append("%d unconstrained endpoints, such as %s"
                                               % (len(endpoints), ", ".join(endpoints[:3])))
            endpoints = None

        step = re.match(r"place_checks: (reading constraints|check_setup|check_placement|check_power_grid)", line)
        if step:
            section = step.group(1)
        if line.startswith("place_checks: done"):
            done = True

        # Names in the constraints that match no object
        if re.search(r"\[WARNING STA-\d+\].* not found", line):
            faults["constraint"].append(line)

        # check_setup
        if re.match(r"Warning: There (?:is|are) \d+ unconstrained endpoints?", line):
            endpoints = []
            skipped_heads = 0
        elif re.match(r"Warning: There (?:is|are) \d+ unclocked register/latch pins?", line):
            faults["unconstrained"].append(line)
        elif re.match(r"Warning: There (?:is|are) \d+ ", line):
            notes.append(line)

        # Placement, macros and supplies
        failed = re.match(r"place_checks: FAIL (\w+)", line)
        if failed:
            word = failed.group(1)
            if word in ("macro", "macros", "placement"):
                faults["macro"].append(line)
            elif word in ("supply", "power"):
                faults["supply"].append(line)
            else:
                faults["run"].append(line)
        elif line.startswith("[ERROR") and section not in ("check_placement", "check_power_grid"):
            faults["run"].append("line %d: %s" % (number, line))

    if not done:
        faults["run"].append("the checks did not reach their end")
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--expect", default="",
                        help="kinds that must fail, with commas between them (for a bad case)")
    args = parser.parse_args()

    faults, notes = judge(open(args.log, errors="replace").readlines())
    for note in notes:
        print("note: %s" % note)
    for kind in KINDS:
        state = "FAIL" if faults[kind] else "pass"
        print("%-14s %s (%d)" % (kind, state, len(faults[kind])))
        for line in faults[kind][:5]:
            print("    %s" % line)

    failed = {kind for kind in KINDS if faults[kind]}
    if args.expect:
        expected = set(args.expect.split(","))
        if failed != expected:
            print("check_place_log: expected %s to fail, got %s" % (sorted(expected), sorted(failed)))
            return 1
        print("check_place_log: the bad case fails as expected")
        return 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
