#!/usr/bin/env python3
"""Copy a Liberty file without the named cells."""

import argparse
import re
import sys

CELL = re.compile(r'\n[ \t]*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces after offset %d" % start)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("--drop", nargs="+", required=True, help="cell names")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.liberty).read()
    kept = []
    position = 0
    dropped = set()
    for match in CELL.finditer(text):
        if match.start() < position:
            continue
        if match.group(1) not in args.drop:
            continue
        kept.append(text[position:match.start()])
        position = group_end(text, match.end() - 1)
        dropped.add(match.group(1))
    kept.append(text[position:])

    missing = set(args.drop) - dropped
    if missing:
        sys.exit("liberty_without_cells: no cell %s in %s" % (", ".join(sorted(missing)), args.liberty))
    with open(args.output, "w") as out:
        out.write("".join(kept))


if __name__ == "__main__":
    main()
