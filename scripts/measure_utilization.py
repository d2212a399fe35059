#!/usr/bin/env python3
"""Utilization of a routed DEF as the specification defines it."""

import argparse
import re
import sys


class Unreadable(Exception):
    pass


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_def(path):
    design = {"rows": [], "components": [], "blockages": []}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]),
                                           int(words[9]), int(words[11]), int(words[12])))
                elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not match:
                    if "UNPLACED" in text:
                        raise Unreadable(f"unplaced component: {text[:80]}")
                    raise Unreadable(f"component not understood: {text[:80]}")
                design["components"].append((match.group(1), match.group(2), int(match.group(4)),
                                             int(match.group(5)), match.group(6)))
            elif section == "BLOCKAGES" and text.startswith("- PLACEMENT"):
                numbers = [int(v) for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", text) for v in pair]
                if len(numbers) == 4 and "RECT" in text:
                    design["blockages"].append(numbers)
    for key in ("dbu", "die"):
        if key not in design:
            raise Unreadable(f"no {key.upper()} line")
    if not design["rows"] or not design["components"]:
        raise Unreadable("no rows or no components")
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--corner-block", default="tdc_corner")
    parser.add_argument("--site-height", type=float, default=None,
                        help="row height in um; default: the site's height in the LEFs")
    parser.add_argument("--target", type=float, default=52.0)
    parser.add_argument("--tolerance", type=float, default=1.0)
    args = parser.parse_args()

    try:
        sites = {}
        for path in args.lef:
            site = None
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if line.startswith("SITE "):
                        site = words[1]
                    elif site and words[:1] == ["SIZE"]:
                        sites[site] = float(words[3])
                        site = None
        macros = read_lef_macros(args.lef)
        design = read_def(args.def_path)
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"measure_utilization: FAIL cannot read the layout: {error}")
        return 1

    dbu = design["dbu"]

    # Core outline from the rows
    row_site = design["rows"][0][0]
    height = args.site_height or sites.get(row_site)
    if height is None:
        print(f"measure_utilization: FAIL no height for row site {row_site}")
        return 1
    core = [min(r[1] for r in design["rows"]), min(r[2] for r in design["rows"]),
            max(r[1] + r[3] * r[5] for r in design["rows"]),
            max(r[2] for r in design["rows"]) + round(height * dbu)]
    core_w = (core[2] - core[0]) / dbu
    core_h = (core[3] - core[1]) / dbu

    # Keep-out: the placement blockage over the corner block
    corners = [c for c in design["components"] if c[1] == args.corner_block]
    if len(corners) != 1:
        print(f"measure_utilization: FAIL expected one {args.corner_block}, found {len(corners)}")
        return 1
    _, _, corner_x, corner_y, _ = corners[0]
    keepouts = [b for b in design["blockages"]
                if b[0] <= corner_x < b[2] and b[1] <= corner_y < b[3]]
    if len(keepouts) != 1:
        print(f"measure_utilization: FAIL no single placement blockage over {args.corner_block}")
        return 1
    keepout = keepouts[0]
    keepout_w = (keepout[2] - keepout[0]) / dbu
    keepout_h = (keepout[3] - keepout[1]) / dbu

    # Standard cells without fill, decap and taps, and the SRAMs
    cell_area = 0.0
    cell_count = 0
    sram_area = 0.0
    sram_count = 0
    left_out = {}
    for name, master, x, y, orient in design["components"]:
        if master not in macros or macros[master]["size"] is None:
            print(f"measure_utilization: FAIL no LEF size for {master} ({name})")
            return 1
        kind = macros[master]["class"]
        width, height = macros[master]["size"]
        if kind.startswith("CORE"):
            if kind in ("CORE SPACER", "CORE WELLTAP"):
                left_out[master] = left_out.get(master, 0) + 1
                continue
            cell_area += width * height
            cell_count += 1
        elif kind == "BLOCK" and master != args.corner_block:
            sram_area += width * height
            sram_count += 1

    core_area = core_w * core_h
    room = core_area - keepout_w * keepout_h
    utilization = 100.0 * (cell_area + sram_area) / room
    die = design["die"]
    print(f"die              {(die[2] - die[0]) / dbu:.2f} x {(die[3] - die[1]) / dbu:.2f} um")
    print(f"core             {core_w:.2f} x {core_h:.2f} um at ({core[0] / dbu:.2f}, {core[1] / dbu:.2f}), "
          f"{core_area:.0f} um2")
    print(f"keep-out         {keepout_w:.2f} x {keepout_h:.2f} um at ({keepout[0] / dbu:.2f}, "
          f"{keepout[1] / dbu:.2f}), {100 * keepout_w * keepout_h / core_area:.1f}% of the core")
    print(f"standard cells   {cell_area:.0f} um2 in {cell_count} cells")
    print(f"SRAMs            {sram_area:.0f} um2 in {sram_count} macros")
    print(f"left out         " + ", ".join(f"{m} {n}" for m, n in sorted(left_out.items())))
    print(f"core outside the keep-out  {room:.0f} um2")
    verdict = "PASS" if abs(utilization - args.target) <= args.tolerance else "FAIL"
    print(f"measure_utilization: {verdict} utilization {utilization:.2f}% "
          f"(target {args.target:g}% +- {args.tolerance:g})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
