"""Activ coverage of the kit's 800 um density windows, now and at best with the corner keep-out left empty."""
import argparse
import json
import multiprocessing
import os
import sys
from pathlib import Path
from types import SimpleNamespace

import klayout.db as db

REPOSITORY = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(REPOSITORY / "flow"))
import fill  # noqa: E402

ACTIV_DRAWN = ((1, 0), (1, 20))
ACTIV_FILLER = (1, 22)
EDGESEAL = (39, 0)
PR_BOUNDARY = (189, 0)
EDGESEAL_BOUNDARY = (39, 4)

# Shapes are read this far around each tile, which covers every keep-off and a whole fill bar
TILE_MARGIN = 50.0

LAYOUT = None


def fail(message):
    print(f"activ_coverage: {message}", file=sys.stderr)
    sys.exit(2)


def deck_rules():
    """AFil rule values as the deck takes them: the kit's defaults, overridden by its technology file."""
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set, so the deck's AFil values cannot be read")
    klayout = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout"
    rules = {}
    for path in (klayout / "tech" / "drc" / "rule_decks" / "sg13g2_tech_default.json",
                 klayout / "python" / "sg13g2_pycell_lib" / "sg13g2_tech_mod.json"):
        try:
            rules.update(json.loads(path.read_text())["drc_rules"])
        except (OSError, KeyError, ValueError) as error:
            fail(f"cannot read the deck's rule values from {path}: {error}")
    return {name: float(rules[name]) for name in ("AFil_g_w", "AFil_g2", "AFil_g3")}


def layer_region(top, layer, box=None):
    index = top.layout().find_layer(*layer)
    if index is None:
        return db.Region()
    if box is None:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(top.begin_shapes_rec_touching(index, box))


def deck_windows(boundary, size, step):
    """Windows as the deck's AFil.g2 places them: a grid stepped from the boundary's lower left corner,
    a top row and a right column flush with the far edges where the grid falls short, and only windows
    that lie inside the boundary."""
    count_x = max(1 + (boundary.width() - size) // step, 1)
    count_y = max(1 + (boundary.height() - size) // step, 1)
    top_y = boundary.bottom + max(boundary.height() - size, 0)
    right_x = boundary.left + max(boundary.width() - size, 0)
    need_top = boundary.height() > size + (count_y - 1) * step
    need_right = boundary.width() > size + (count_x - 1) * step

    origins = [(boundary.left + i * step, boundary.bottom + j * step) for i in range(count_x) for j in range(count_y)]
    if need_top:
        origins += [(boundary.left + i * step, top_y) for i in range(max(2, count_x))]
    if need_right:
        origins += [(right_x, boundary.bottom + j * step) for j in range(max(2, count_y))]
    if (need_top and boundary.width() > size) or (need_right and boundary.height() > size):
        origins += [(right_x, top_y), (right_x, top_y + step)]

    windows = []
    for x, y in origins:
        window = db.Box(x, y, x + size, y + size)
        if boundary.contains(window.p1) and boundary.contains(window.p2) and window not in windows:
            windows.append(window)
    return windows


def measure_tile(tile):
    """Areas in one tile: Activ now, drawn Activ, free area outside the keep-out and the dense fill in it."""
    chip = LAYOUT
    top, grid = chip.top, fill.Grid(chip.dbu)
    tile_region = db.Region(tile)
    reach = tile.enlarged(fill.um(TILE_MARGIN, chip.dbu), fill.um(TILE_MARGIN, chip.dbu))
    drawn = db.Region()
    for layer in ACTIV_DRAWN:
        drawn += layer_region(top, layer, reach)
    drawn.merge()
    present = (drawn + layer_region(top, ACTIV_FILLER, reach)).merged()

    outlines = chip.outlines & db.Region(reach)
    free = (chip.area & db.Region(reach)) - fill.device_keep_off(top, outlines, reach) - chip.keep_out
    bars = grid.give(fill.dense_activ(grid, grid.take(free), grid.take(db.Region(reach)).bbox()))
    return {
        "present": (present & tile_region).area(),
        "keep_out_activ": (present & tile_region & chip.keep_out).area(),
        "drawn": (drawn & tile_region).area(),
        "free": (free & tile_region).area(),
        "bars": (bars & tile_region).area(),
        "keep_out": (chip.keep_out & tile_region).area(),
        "block": (chip.block & tile_region).area(),
    }


def main():
    global LAYOUT
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="filled chip GDS")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with the corner keep-out")
    parser.add_argument("--black-box", default="tdc_corner")
    parser.add_argument("--black-box-lef", default=str(REPOSITORY / "corner" / "tdc_corner.lef"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    rules = deck_rules()
    if not Path(args.gds).is_file():
        fail(f"no GDS at {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    if layout.top_cells() is None or len(layout.top_cells()) != 1:
        fail(f"{args.gds} must have exactly one top cell")
    top = layout.top_cell()
    dbu = layout.dbu
    for layer, name in ((ACTIV_DRAWN[0], "Activ"), (EDGESEAL, "EdgeSeal")):
        if layer_region(top, layer).is_empty():
            fail(f"{args.gds} has no shapes on {name} ({layer[0]}/{layer[1]})")

    # Chip boundary as the deck selects it
    for layer, name in ((PR_BOUNDARY, "prBoundary"), (EDGESEAL_BOUNDARY, "EdgeSeal.boundary"), (None, "extent")):
        boundary = top.bbox() if layer is None else layer_region(top, layer).bbox()
        if not boundary.empty():
            break
    size, step = fill.um(rules["AFil_g_w"], dbu), fill.um(rules["AFil_g_w"] / 2, dbu)
    windows = deck_windows(boundary, size, step)

    # Fill area, keep-out and block outline as flow/fill.py takes them
    inside_seal = layer_region(top, EDGESEAL).holes()
    device_layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer in fill.DEVICE_LAYERS]
    device_cells = {cell.cell_index() for cell in layout.each_cell()
                    if any(not cell.bbox(index).empty() for index in device_layers)}
    outlines, block = db.Region(), db.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("sealring"):
            continue
        if cell.name == args.black_box:
            outline = instance.bbox()
            if outline.empty():
                outline = fill.lef_outline(args.black_box_lef, cell.name).transformed(instance.dcplx_trans).to_itype(dbu)
            block.insert(outline)
            outlines.insert(outline)
        elif cell.cell_index() in device_cells:
            outlines.insert(instance.bbox())
    if block.is_empty():
        fail(f"{args.gds} has no instance of {args.black_box}")
    LAYOUT = SimpleNamespace(top=top, dbu=dbu, outlines=outlines.merged(), block=block,
                             area=inside_seal.sized(-fill.um(fill.SEAL_KEEP_OFF, dbu)),
                             keep_out=fill.placement_keep_out(args.def_path, dbu))

    # Tiles between every window edge, measured in parallel
    xs = sorted({edge for window in windows for edge in (window.left, window.right)})
    ys = sorted({edge for window in windows for edge in (window.bottom, window.top)})
    tiles = [db.Box(x0, y0, x1, y1) for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])]
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        measured = dict(zip(tiles, pool.map(measure_tile, tiles, chunksize=1)))

    # Per window
    low, high = rules["AFil_g2"], rules["AFil_g3"]
    rows = []
    for window in windows:
        total = {key: sum(found[key] for tile, found in measured.items() if window.contains(tile.center()))
                 for key in measured[tiles[0]]}
        area = window.area()
        best = min(total["drawn"] + total["bars"], high * area)
        missing = max(low * area - best, 0.0)
        rows.append(SimpleNamespace(
            window=window, present=total["present"] / area, best=best / area,
            ceiling=(total["drawn"] + total["free"]) / area, keep_out=total["keep_out"] / area,
            keep_out_activ=total["keep_out_activ"] / area,
            keep_out_need=missing / total["keep_out"] if total["keep_out"] else None,
            block_need=missing / total["block"] if total["block"] else None))

    def corner(box):
        return f"({box.left * dbu:.0f}, {box.bottom * dbu:.0f})"

    def percent(value):
        return "-" if value is None else f"{100 * value:.1f}"

    print(f"boundary {boundary.to_dtype(dbu)} ({name}), {len(windows)} windows of {rules['AFil_g_w']:.0f} um, "
          f"step {rules['AFil_g_w'] / 2:.0f} um, AFil.g2 {100 * low:.0f}%, AFil.g3 {100 * high:.0f}%")
    print(f"keep-out {LAYOUT.keep_out.bbox().to_dtype(dbu)}, block outline {block.bbox().to_dtype(dbu)}")
    print()
    print(f"{'window':14s} {'keep-out':>8s} {'now':>6s} {'in k-o':>6s} {'best':>6s} {'ceiling':>7s} "
          f"{'k-o need':>8s} {'block need':>10s}")
    print(f"{'lower left um':14s} {'%':>8s} {'%':>6s} {'%':>6s} {'%':>6s} {'%':>7s} {'%':>8s} {'%':>10s}")
    touching = [row for row in rows if row.keep_out > 0]
    worst_now = min(rows, key=lambda row: row.present)
    worst_best = min(rows, key=lambda row: row.best)
    shown = touching + [row for row in (worst_now, worst_best) if row not in touching]
    for row in shown:
        print(f"{corner(row.window):14s} {percent(row.keep_out):>8s} {percent(row.present):>6s} "
              f"{percent(row.keep_out_activ):>6s} {percent(row.best):>6s} {percent(row.ceiling):>7s} "
              f"{percent(row.keep_out_need):>8s} {percent(row.block_need):>10s}")
    print()
    print(f"worst window now      {corner(worst_now.window)}: {percent(worst_now.present)}%")
    print(f"worst window at best  {corner(worst_best.window)}: {percent(worst_best.best)}% "
          f"(ceiling {percent(worst_best.ceiling)}%)")
    short = [row for row in rows if row.best < low]
    print(f"windows under {100 * low:.0f}% at best with the keep-out empty: {len(short)}")
    over = [row for row in rows if row.present > high]
    print(f"windows over {100 * high:.0f}% now: {len(over)}")


if __name__ == "__main__":
    main()
