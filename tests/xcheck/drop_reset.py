#!/usr/bin/env python3
"""Copy a netlist with the reset of one register tied off, as a bad case for the reset X check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--register", required=True, help="instance name, or its start (u_core.u_formatter.ro_phase)")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.compile(r"^\s*\w+\s+\\?(" + re.escape(args.register) + r"\S*)\s+\(", re.M)
    found = list(header.finditer(text))
    if len(found) != 1:
        sys.exit(f"{args.register}: {len(found)} instances match, expected one")

    start = found[0].start()
    end = text.index(");", start) + 2
    statement = text[start:end]
    changed, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", statement)
    if count != 1:
        sys.exit(f"{args.register}: no RESET_B pin")

    with open(args.out, "w") as out:
        out.write(text[:start] + changed + text[end:])
    print(f"{found[0].group(1)}: reset tied high in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
