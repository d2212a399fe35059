#!/usr/bin/env python3
"""Space beside wide TopMetal2 lines on a GDS: the PDK's recommended rule TM2.bR."""

import argparse
import sys

import klayout.db as db

RULE = "TM2.bR"
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0
LISTED = 10


def fail(message):
    print(f"FAIL {RULE}: {message}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell, by default the layout's only top cell")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        return fail(f"cannot read {args.gds}: {error}")

    if args.top:
        top = layout.cell(args.top)
        if top is None:
            return fail(f"no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            return fail(f"{len(tops)} top cells in {args.gds}, name one with --top")
        top = tops[0]

    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        return fail(f"no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]} in {args.gds}")
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        return fail(f"no TopMetal2 shape under {top.name}")

    # Wide parts: what an opening by half the width limit leaves. A line of exactly 5.0 um vanishes,
    # since the rule applies only to lines wider than that. Inductor areas are exempt.
    to_dbu = 1.0 / layout.dbu
    half = round(WIDE_UM / 2 * to_dbu)
    candidates = metal
    inductor = layout.find_layer(*INDUCTOR)
    if inductor is not None:
        candidates = metal - db.Region(top.begin_shapes_rec(inductor))
    wide = candidates.sized(-half).sized(half) & candidates

    # Facing edges closer than the space over a long run, kept where one of the two lies on a wide part.
    # An edge that only touches a wide part at its end is not kept.
    close = metal.space_check(round(SPACE_UM * to_dbu), False, db.Region.Projection, None,
                              round(RUN_UM * to_dbu) + 1, None)
    wide_edges = wide.edges()
    markers = [pair for pair in close.each()
               if any((db.Edges(edge) & wide_edges).length() > 0 for edge in (pair.first, pair.second))]

    print(f"{RULE}: {top.name}, {metal.count()} TopMetal2 polygons, {wide.count()} with parts wider than "
          f"{WIDE_UM} um; space under {SPACE_UM} um over a run of more than {RUN_UM} um")
    if not markers:
        print(f"PASS {RULE}: no marker")
        return 0

    places = []
    for pair in markers:
        box = pair.bbox()
        places.append((box.center().x * layout.dbu, box.center().y * layout.dbu,
                       pair.distance() * layout.dbu, min(pair.first.length(), pair.second.length()) * layout.dbu))
    places.sort()
    for x, y, space, run in places[:LISTED]:
        print(f"  marker at ({x:.2f}, {y:.2f}): space {space:.2f} um over an edge of {run:.1f} um")
    if len(places) > LISTED:
        print(f"  and {len(places) - LISTED} more")
    return fail(f"{len(places)} markers")


if __name__ == "__main__":
    sys.exit(main())
