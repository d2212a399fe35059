#!/usr/bin/env python3
"""Copy of the kit's extraction rules with every capacitance scaled, for the routed repair."""

import argparse
import pathlib
import sys


def scale_rules(lines, factor):
    """Scale the coupling and fringe columns of the capacitance tables; resistance tables stay."""
    out = []
    table = None
    scaled = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            table = words[2]
        if table not in (None, "RESOVER") and len(words) == 4 and words[0][0].isdigit():
            try:
                values = [float(word) for word in words]
            except ValueError:
                raise ValueError(f"line {number}: cannot read '{line.strip()}'")
            values[1] *= factor
            values[2] *= factor
            line = f"{words[0]} {values[1]:.6g} {values[2]:.6g} {words[3]}\n"
            scaled += 1
        out.append(line)
    return out, scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", required=True, type=pathlib.Path)
    parser.add_argument("--factor", required=True, type=float)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    lines = args.rules.read_text().splitlines(keepends=True)
    try:
        out, scaled = scale_rules(lines, args.factor)
    except ValueError as error:
        print(f"rc_rules: {error}")
        return 1
    if scaled == 0:
        print(f"rc_rules: no capacitance table found in {args.rules}")
        return 1
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(out))
    print(f"rc_rules: {scaled} capacitance rows scaled by {args.factor} into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
