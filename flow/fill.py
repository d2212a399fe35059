"""Density fill of the sealed chip GDS on the filler datatype of each layer."""
import argparse
import multiprocessing
import re
import tempfile
import time
from pathlib import Path
from types import SimpleNamespace

import klayout.db as db

FILLER = 22
NOFILL = 23
SLIT = 24

# Every fill shape must lie on the kit's 5 nm drawing grid. The fill is worked out in a scratch layout
# with that database unit, so tile origins and patch edges cannot fall between grid points.
GRID = 0.005

# Metal layers: GDS layer, keep-off from drawn shapes, square tiles from large to small as (side, spacing),
# and whether patches are cut from what the tiles leave. Patches reach between the routed wires, where
# no tile fits, and keep Metal2 and Metal3 over 25% in 800 um windows over the east column.
METALS = {
    "Metal1": (8, 0.45, [(3.5, 1.0), (1.0, 0.6)], False),
    "Metal2": (10, 0.45, [(3.5, 1.0)], True),
    "Metal3": (30, 0.45, [(3.5, 1.0)], True),
    "Metal4": (50, 0.45, [(3.5, 1.0), (1.0, 0.6)], False),
    "Metal5": (67, 0.45, [(3.5, 1.0), (1.0, 0.6)], False),
    "TopMetal1": (126, 3.0, [(6.0, 3.0)], False),
    "TopMetal2": (134, 3.0, [(6.0, 3.0)], False),
}
METAL_FILL_WIDTH = 1.0
METAL_FILL_SPACE = 0.45
PATCH_SIDE = 4.5

# Density windows of the kit's deck, and the coverage under which a window of Metal1 to Metal5 gets the
# dense fill, which is patches alone. Windows over the empty corner block need it.
WINDOW = 800.0
WINDOW_STEP = 400.0
WINDOW_TARGET = 0.30
DENSE_PATCH_SIDE = 5.0
ACTIV, NSD, GATPOLY, CONT, PSD, TRANS, SALBLOCK, NWELL, EDGESEAL, PWELL = 1, 7, 5, 6, 14, 26, 28, 31, 39, 46
NO_METAL_FILLER = 160
DEVICE_LAYERS = (ACTIV, GATPOLY, CONT, NSD, PSD, NWELL, PWELL)

# Activ windows under the target get bars at the deck's widest Activ:filler (AFil.a) and closest space
# (AFil.b), without GatPoly, in place of the crossed squares. The target leaves room above AFil.g2's 25%.
ACTIV_TARGET = 0.28
ACTIV_BAR = (40.0, 5.0)
ACTIV_FILL_WIDTH = 1.0
ACTIV_FILL_SPACE = 0.42
ACTIV_DENSE_KEEP_OFF = 1.1

# Fill stays this far inside the seal ring
SEAL_KEEP_OFF = 10.0

# Layers are filled in worker processes, the slowest first; they share the chip read before the fork
JOBS = ["Activ", "Metal2", "Metal1", "Metal4", "Metal3", "Metal5", "TopMetal1", "TopMetal2"]
CHIP = None

REPOSITORY = Path(__file__).resolve().parent.parent


def um(value, dbu):
    return round(value / dbu)


def read(top, layer, datatype=0, box=None):
    index = top.layout().layer(layer, datatype)
    if box is None:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(top.begin_shapes_rec_touching(index, box))


def placement_keep_out(def_path, dbu):
    """Placement blockages of the routed DEF, which reserve the corner for the corner block."""
    path = Path(def_path)
    if not path.is_file():
        raise SystemExit(f"no DEF at {path} for the corner keep-out")
    keep_out = db.Region()
    scale = None
    inside = False
    with path.open() as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = 1.0 / float(line.split()[3]) / dbu
            elif line.startswith("BLOCKAGES"):
                inside = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif inside and "PLACEMENT" in line and "PARTIAL" not in line:
                corners = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line.split("RECT", 1)[-1])]
                if len(corners) != 4 or scale is None:
                    raise SystemExit(f"{path}: cannot read the placement blockage {line.strip()!r}")
                keep_out.insert(db.Box(*(round(value * scale) for value in corners)))
    if keep_out.is_empty():
        raise SystemExit(f"{path} has no placement blockage for the corner keep-out")
    return keep_out.merged()


def routing_corridor(path, margin, units, dbu):
    """Footprint of a change stage's written routing (nets, combs, walls and spokes), widened by the
    margin on every side. Metal fill stays out of it on every metal layer, so that no floating metal
    lies over or under the walled runs. Points, segments and rectangles are in DEF units."""
    path = Path(path)
    if not path.is_file():
        raise SystemExit(f"no routing at {path} for the fill corridor")
    grow = um(margin, dbu)
    scale = 1.0 / (units * dbu)
    corridor = db.Region()
    count = 0

    def point(x, y):
        return round(int(x) * scale), round(int(y) * scale)

    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] in ("#", "NET", "COMB", "SHIELD"):
                continue
            try:
                if words[0] == "SWIRE":
                    x1, y1 = point(words[2], words[3])
                    x2, y2 = point(words[4], words[5])
                elif words[0] == "SVIA":
                    x1, y1 = point(words[2], words[3])
                    x2, y2 = x1, y1
                elif words[0] == "NEW":
                    rest = words[2:]
                    if rest[0] == "TAPER":
                        rest = rest[1:]
                    if rest[0] != "(" or rest[3] != ")":
                        raise ValueError("no first point")
                    x1, y1 = point(rest[1], rest[2])
                    x2, y2 = x1, y1
                    if len(rest) > 4 and rest[4] == "(":
                        x2 = x1 if rest[5] == "*" else point(rest[5], 0)[0]
                        y2 = y1 if rest[6] == "*" else point(0, rest[6])[1]
                else:
                    raise ValueError(f"unknown statement {words[0]}")
            except (IndexError, ValueError) as error:
                raise SystemExit(f"{path}:{number}: cannot read {line.strip()!r} ({error})")
            corridor.insert(db.Box(min(x1, x2) - grow, min(y1, y2) - grow, max(x1, x2) + grow, max(y1, y2) + grow))
            count += 1
    if count == 0:
        raise SystemExit(f"{path} holds no routing for the fill corridor")
    return corridor.merged()


def lef_outline(lef, name):
    """Outline of a macro in its own coordinates, from SIZE and ORIGIN in its LEF."""
    text = Path(lef).read_text()
    macro = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"{lef} has no macro {name}")
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1))
    origin = re.search(r"\bORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", macro.group(1))
    left, bottom = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    return db.DBox(left, bottom, left + float(size.group(1)), bottom + float(size.group(2)))


def density_windows(frame, dbu):
    """The deck's windows: stepped from the lower left corner, plus a row and a column flush with the
    upper and right edges where the steps fall short of them."""
    size, step = um(WINDOW, dbu), um(WINDOW_STEP, dbu)

    def starts(low, high):
        count = max(1 + (high - low - size) // step, 1)
        found = [low + index * step for index in range(count)]
        if high - low > size + (count - 1) * step:
            found.append(max(high - size, low))
        return found

    return [db.Box(x, y, min(x + size, frame.right), min(y + size, frame.top))
            for x in starts(frame.left, frame.right) for y in starts(frame.bottom, frame.top)]


class Grid:
    """Scratch layout on the drawing grid; regions go in shrunk to the grid and come back exact."""

    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = GRID
        self.inward = db.ICplxTrans(dbu / GRID)
        self.outward = db.ICplxTrans(GRID / dbu)
        self.slack = um(GRID / 2, dbu) + 1

    def take(self, region):
        return region.sized(-self.slack).transformed(self.inward)

    def give(self, region):
        return region.transformed(self.outward)

    def units(self, value):
        return um(value, GRID)

    def tile(self, name, shapes):
        cell = self.layout.create_cell(name)
        for (layer, datatype), box in shapes:
            cell.shapes(self.layout.layer(layer, datatype)).insert(db.DBox(*box).to_itype(GRID))
        return cell

    def fill(self, area, passes):
        """Fill the area with tiles, each pass in what the one before left; returns the tiles by
        (layer, datatype) and the area left over."""
        holder = self.layout.create_cell("FILL_HOLDER")
        for cell, footprint in passes:
            left = db.Region()
            holder.fill_region(area, cell.cell_index(), db.DBox(*footprint).to_itype(GRID), None, left,
                               db.Vector(0, 0), None)
            area = left
        tiles = {}
        for layer_index in self.layout.layer_indexes():
            found = db.Region()
            found.insert(holder.begin_shapes_rec(layer_index))
            if not found.is_empty():
                info = self.layout.get_info(layer_index)
                tiles[(info.layer, info.datatype)] = found
        self.layout.delete_cell_rec(holder.cell_index())
        return tiles, area

    def patches(self, area, side, width, space, frame):
        """Cut the area into squares (or rectangles, for a side given as x and y) on a fixed pitch, then
        keep only what is at least the minimum width everywhere."""
        side_x, side_y = side if isinstance(side, tuple) else (side, side)
        side_x, side_y, space, half = self.units(side_x), self.units(side_y), self.units(space), self.units(width) // 2
        pitch_x, pitch_y = side_x + space, side_y + space
        left, right = frame.left // pitch_x, frame.right // pitch_x + 1
        bottom, top = frame.bottom // pitch_y, frame.top // pitch_y + 1
        cells = db.Region()
        for column in range(left, right):
            cells.insert(db.Box(column * pitch_x, bottom * pitch_y, column * pitch_x + side_x, top * pitch_y))
        rows = db.Region()
        for row in range(bottom, top):
            rows.insert(db.Box(left * pitch_x, row * pitch_y, right * pitch_x, row * pitch_y + side_y))
        # Opening a polygon with slanted edges can grow past it, so squares that meet one are dropped
        pieces = (area & cells & rows).rectilinear().sized(-half).sized(half)

        # Opening leaves a neck or a notch where two squares only just meet, so such pieces are dropped
        faults = pieces.width_check(2 * half).polygons(1) + pieces.space_check(space).polygons(1)
        return pieces.not_interacting(faults)


def metal_fill(grid, area, layer, sizes, patched, frame):
    """Tiles from large to small, then patches in what they leave; all in grid units."""
    passes = []
    for side, spacing in sizes:
        cell = grid.tile(f"FILL_{layer}_{side}", [((layer, FILLER), (0, 0, side, side))])
        passes.append((cell, (-spacing / 2, -spacing / 2, side + spacing / 2, side + spacing / 2)))
    tiles, _ = grid.fill(area, passes)
    found = tiles.get((layer, FILLER), db.Region())
    if patched:
        rest = area - found.sized(grid.units(METAL_FILL_SPACE))
        found += grid.patches(rest, PATCH_SIDE, METAL_FILL_WIDTH, METAL_FILL_SPACE, frame)
    return found


def fill_metal(name):
    chip = CHIP
    top, dbu, grid = chip.top, chip.dbu, Grid(chip.dbu)
    layer, keep_off, sizes, patched = METALS[name]
    drawn = read(top, layer) + read(top, layer, 2)
    blocked = ((drawn + chip.black_boxes).sized(um(keep_off, dbu))
               + chip.trans.sized(um(1.0 if layer < 100 else 4.9, dbu))
               + read(top, layer, NOFILL) + read(top, layer, SLIT) + read(top, NO_METAL_FILLER)
               + chip.corridor)
    area = chip.area - blocked
    found = grid.give(metal_fill(grid, grid.take(area), layer, sizes, patched, chip.frame))
    note = ""

    # Sparse windows: the fill in and near them is done again, denser
    if layer < 100:
        covered = (drawn + found).merged()
        sparse = db.Region()
        for window in chip.windows:
            if covered.area(window) < WINDOW_TARGET * window.area():
                sparse.insert(window)
        if not sparse.is_empty():
            space = um(METAL_FILL_SPACE, dbu)
            kept = found.outside(sparse.sized(space))
            dense_area = (area & sparse.sized(um(2 * PATCH_SIDE, dbu))) - kept.sized(space)
            dense = grid.patches(grid.take(dense_area), DENSE_PATCH_SIDE, METAL_FILL_WIDTH, METAL_FILL_SPACE,
                                 chip.frame)
            found = kept + grid.give(dense)
            note = f", dense in {sparse.count()} of {len(chip.windows)} windows"

    covered = (drawn.merged() + found) & chip.inside_seal
    return {(layer, FILLER): found}, {name: covered.area()}, note


def device_keep_off(top, outlines, box=None):
    """Where Activ and GatPoly fill may not go: cells with devices and drawn device layers, each with
    its keep-off, and the well edges. With a box, only shapes that touch it are read."""
    dbu = top.layout().dbu
    sized = um(1.1, dbu)
    nwell = read(top, NWELL, 0, box)
    drawn = (read(top, ACTIV, 0, box) + read(top, ACTIV, 2, box) + read(top, ACTIV, 20, box) + read(top, GATPOLY, 0, box)
             + read(top, CONT, 0, box) + read(top, PSD, 0, box) + read(top, NSD, 21, box) + read(top, SALBLOCK, 0, box)
             + read(top, TRANS, 0, box))
    return ((outlines + drawn).sized(sized)
            + (nwell.sized(sized) - nwell.sized(-sized)) + read(top, PWELL, 21, box).sized(um(1.5, dbu))
            + read(top, ACTIV, NOFILL, box) + read(top, GATPOLY, NOFILL, box))


def dense_activ(grid, area, frame):
    """Activ bars in the area, in grid units, as dense as the deck allows."""
    return grid.patches(area, ACTIV_BAR, ACTIV_FILL_WIDTH, ACTIV_FILL_SPACE, frame)


def fill_devices():
    """Activ squares, each crossed by a GatPoly bar with end caps, outside every cell and the corner
    keep-out; then GatPoly bars alone where no square fits. Sparse Activ windows get dense bars."""
    chip = CHIP
    top, dbu, grid = chip.top, chip.dbu, Grid(chip.dbu)
    area = chip.area - device_keep_off(top, chip.outlines) - chip.keep_out
    crossed = grid.tile("FILL_ACTIV", [((ACTIV, FILLER), (0, 0, 3.4, 3.4)),
                                       ((GATPOLY, FILLER), (-0.3, 0.6, 3.7, 2.8))])
    long_bar = grid.tile("FILL_GATPOLY_LONG", [((GATPOLY, FILLER), (0, 0, 4.0, 1.6))])
    bar = grid.tile("FILL_GATPOLY", [((GATPOLY, FILLER), (0, 0, 2.0, 0.7))])
    tiles, _ = grid.fill(grid.take(area),
                         [(crossed, (-0.8, -0.8, 4.2, 4.2)),
                          (long_bar, (-0.45, -0.45, 4.45, 2.05)),
                          (bar, (-0.45, -0.45, 2.45, 1.15))])
    found = {layer: grid.give(tiles.get((layer, FILLER), db.Region())) for layer in (ACTIV, GATPOLY)}
    drawn = {ACTIV: (read(top, ACTIV) + read(top, ACTIV, 2) + read(top, ACTIV, 20)).merged(),
             GATPOLY: read(top, GATPOLY).merged()}
    note = ""

    # Sparse windows: their squares and bars give way to dense Activ bars
    covered = drawn[ACTIV] + found[ACTIV]
    sparse = db.Region()
    for window in chip.windows:
        if covered.area(window) < ACTIV_TARGET * window.area():
            sparse.insert(window)
    if not sparse.is_empty():
        for layer in (ACTIV, GATPOLY):
            found[layer] = found[layer].outside(sparse)
        dense_area = (area & sparse) - (found[ACTIV] + found[GATPOLY]).sized(um(ACTIV_DENSE_KEEP_OFF, dbu))
        found[ACTIV] += grid.give(dense_activ(grid, grid.take(dense_area), chip.frame))
        note = f", dense in {sparse.count()} of {len(chip.windows)} windows"

    shapes, areas = {}, {}
    for name, layer in (("Activ", ACTIV), ("GatPoly", GATPOLY)):
        shapes[(layer, FILLER)] = found[layer]
        areas[name] = ((drawn[layer] + found[layer]) & chip.inside_seal).area()
    return shapes, areas, note


def run_job(name):
    """Fill one layer (or Activ with GatPoly) and write the fill to a file of its own in the scratch folder."""
    start = time.time()
    shapes, areas, note = fill_devices() if name == "Activ" else fill_metal(name)
    part = db.Layout()
    part.dbu = CHIP.dbu
    cell = part.create_cell(CHIP.top.name)
    for (layer, datatype), region in shapes.items():
        cell.shapes(part.layer(layer, datatype)).insert(region)
    path = Path(CHIP.scratch) / f"{name}.oas"
    part.write(str(path))
    return str(path), areas, f"{name:10s} filled in {time.time() - start:4.0f} s{note}"


def main():
    global CHIP
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--black-boxes", default="tdc_corner",
                        help="cells whose outline gets no fill on any layer, since their layout comes later")
    parser.add_argument("--black-box-lef", default=str(REPOSITORY / "corner" / "tdc_corner.lef"),
                        help="LEF that gives the outline of a black box whose cell is still empty")
    parser.add_argument("--keep-out-def",
                        default=str(REPOSITORY / "build" / "flow" / "orfs" / "results" / "ihp-sg13g2" / "katydid"
                                    / "base" / "6_final.def"),
                        help="routed DEF whose placement blockage is the corner keep-out, which gets no Activ or "
                             "GatPoly fill")
    parser.add_argument("--no-fill-routing",
                        help="routing written by a change stage (flow/disc_load.py plan --output), whose footprint "
                             "widened by --no-fill-margin gets no metal fill")
    parser.add_argument("--no-fill-margin", type=float, default=5.0,
                        help="margin in um around the routing of --no-fill-routing")
    parser.add_argument("--def-units", type=int, default=1000, help="DEF units per um of --no-fill-routing")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    dbu = layout.dbu

    inside_seal = read(top, EDGESEAL).holes()
    area = inside_seal.sized(-um(SEAL_KEEP_OFF, dbu))

    # Cell outlines, the seal ring and via cells aside: black boxes keep out every layer, cells with
    # devices keep out Activ and GatPoly. An empty black box takes its outline from the LEF.
    device_layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer in DEVICE_LAYERS]
    device_cells = {cell.cell_index() for cell in layout.each_cell()
                    if any(not cell.bbox(index).empty() for index in device_layers)}
    black_box_names = args.black_boxes.split(",")
    black_boxes = db.Region()
    outlines = db.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("sealring"):
            continue
        if cell.name in black_box_names:
            outline = instance.bbox()
            if outline.empty():
                outline = lef_outline(args.black_box_lef, cell.name).transformed(instance.dcplx_trans).to_itype(dbu)
            black_boxes.insert(outline)
            outlines.insert(outline)
        elif cell.cell_index() in device_cells:
            outlines.insert(instance.bbox())
    outlines.merge()

    CHIP = SimpleNamespace(top=top, dbu=dbu, inside_seal=inside_seal, area=area, outlines=outlines,
                           black_boxes=black_boxes, trans=read(top, TRANS),
                           keep_out=placement_keep_out(args.keep_out_def, dbu),
                           frame=Grid(dbu).take(area).bbox(), windows=density_windows(top.bbox(), dbu),
                           corridor=(routing_corridor(args.no_fill_routing, args.no_fill_margin, args.def_units, dbu)
                                     if args.no_fill_routing else db.Region()))
    if args.no_fill_routing:
        print(f"no metal fill in {CHIP.corridor.area() * dbu * dbu:.0f} um2 around the routing of {args.no_fill_routing} "
              f"(margin {args.no_fill_margin:g} um)")

    with tempfile.TemporaryDirectory(dir=Path(args.output).resolve().parent) as scratch:
        CHIP.scratch = scratch
        with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
            results = pool.map(run_job, JOBS, chunksize=1)
        areas = {}
        for path, found, note in results:
            layout.read(path)
            areas.update(found)
            print(note)
    layout.write(args.output)

    chip_area = inside_seal.area()
    for name in [*METALS, "Activ", "GatPoly"]:
        print(f"{name:10s} global density {100.0 * areas[name] / chip_area:5.1f} %")
    print(f"fill took {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
