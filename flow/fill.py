"""Density fill of the sealed chip GDS, in tiles on the filler datatype of each layer."""
import argparse

import klayout.db as db

FILLER = 22
NOFILL = 23
SLIT = 24

# Metal layers: GDS layer, keep-off from drawn shapes, and tiles from large to small as (side, spacing).
# Metal2 and Metal3 keep closer to the rule (0.42 um), because 800 um windows over the east column
# stayed under 25% with 0.6 um.
METALS = {
    "Metal1": (8, 0.6, [(3.5, 1.0), (1.0, 0.6)]),
    "Metal2": (10, 0.45, [(3.5, 1.0), (1.0, 0.45)]),
    "Metal3": (30, 0.45, [(3.5, 1.0), (1.0, 0.45)]),
    "Metal4": (50, 0.6, [(3.5, 1.0), (1.0, 0.6)]),
    "Metal5": (67, 0.6, [(3.5, 1.0), (1.0, 0.6)]),
    "TopMetal1": (126, 3.0, [(6.0, 3.0)]),
    "TopMetal2": (134, 3.0, [(6.0, 3.0)]),
}
ACTIV, NSD, GATPOLY, CONT, PSD, TRANS, SALBLOCK, NWELL, EDGESEAL, PWELL = 1, 7, 5, 6, 14, 26, 28, 31, 39, 46
NO_METAL_FILLER = 160

# Fill stays this far inside the seal ring
SEAL_KEEP_OFF = 10.0


def um(value, dbu):
    return round(value / dbu)


def read(top, layer, datatype=0):
    return db.Region(top.begin_shapes_rec(top.layout().layer(layer, datatype)))


def tile_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for (layer, datatype), box in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(box)
    return cell


def fill(layout, area, passes):
    """Fill the area with tile cells, each pass in what the one before left; returns the flat tiles by layer
    and the cell that holds them."""
    holder = layout.create_cell("FILL_HOLDER")
    for cell, footprint in passes:
        left = db.Region()
        holder.fill_region(area, cell.cell_index(), footprint, None, left, db.Vector(0, 0), None)
        area = left
    tiles = {}
    for layer_index in layout.layer_indexes():
        found = db.Region(holder.begin_shapes_rec(layer_index))
        if not found.is_empty():
            tiles[layer_index] = found
    return tiles, holder


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--black-boxes", default="tdc_corner",
                        help="cells whose outline gets no fill on any layer, since their layout comes later")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    dbu = layout.dbu

    inside_seal = read(top, EDGESEAL).holes()
    chip = inside_seal.sized(-um(SEAL_KEEP_OFF, dbu))
    chip_area = inside_seal.area()

    # Cell outlines, the seal ring aside: black boxes keep out every layer, all cells keep out Activ and GatPoly
    black_boxes = db.Region()
    outlines = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith("sealring"):
            continue
        outlines.insert(instance.bbox())
        if instance.cell.name in args.black_boxes.split(","):
            black_boxes.insert(instance.bbox())
    outlines.merge()
    trans = read(top, TRANS)

    densities = {}
    holders = []

    # Metals and top metals
    for name, (layer, keep_off, sizes) in METALS.items():
        drawn = read(top, layer) + read(top, layer, 2)
        blocked = (drawn.sized(um(keep_off, dbu)) + trans.sized(um(1.0 if layer < 100 else 4.9, dbu))
                   + read(top, layer, NOFILL) + read(top, layer, SLIT) + read(top, NO_METAL_FILLER)
                   + black_boxes)
        passes = []
        for side, spacing in sizes:
            cell = tile_cell(layout, f"FILL_{name}_{side}", [((layer, FILLER), db.Box(0, 0, um(side, dbu), um(side, dbu)))])
            half = um(spacing / 2, dbu)
            passes.append((cell, db.Box(-half, -half, um(side, dbu) + half, um(side, dbu) + half)))
        tiles, holder = fill(layout, chip - blocked, passes)
        holders.append(holder)
        layer_index = layout.layer(layer, FILLER)
        top.shapes(layer_index).insert(tiles.get(layer_index, db.Region()))
        densities[name] = (drawn.merged() + tiles.get(layer_index, db.Region())) & inside_seal

    # Activ squares, each crossed by a GatPoly bar with end caps, outside every cell; then GatPoly
    # bars alone where no square fits
    sized = um(1.1, dbu)
    nwell = read(top, NWELL)
    blocked = ((outlines + read(top, ACTIV) + read(top, ACTIV, 2) + read(top, ACTIV, 20) + read(top, GATPOLY)
                + read(top, CONT) + read(top, PSD) + read(top, NSD, 21) + read(top, SALBLOCK) + trans
                ).sized(sized)
               + (nwell.sized(sized) - nwell.sized(-sized)) + read(top, PWELL, 21).sized(um(1.5, dbu))
               + read(top, ACTIV, NOFILL) + read(top, GATPOLY, NOFILL))
    crossed = tile_cell(layout, "FILL_ACTIV", [((ACTIV, FILLER), db.Box(0, 0, um(3.4, dbu), um(3.4, dbu))),
                                               ((GATPOLY, FILLER), db.Box(-um(0.3, dbu), um(0.9, dbu),
                                                                          um(3.7, dbu), um(2.5, dbu)))])
    bar = tile_cell(layout, "FILL_GATPOLY", [((GATPOLY, FILLER), db.Box(0, 0, um(2.0, dbu), um(0.7, dbu)))])
    tiles, holder = fill(layout, chip - blocked,
                 [(crossed, db.Box(-um(0.8, dbu), -um(0.8, dbu), um(4.2, dbu), um(4.2, dbu))),
                  (bar, db.Box(-um(0.45, dbu), -um(0.45, dbu), um(2.45, dbu), um(1.15, dbu)))])
    holders.append(holder)
    for name, layer, drawn_types in (("Activ", ACTIV, (0, 2, 20)), ("GatPoly", GATPOLY, (0,))):
        layer_index = layout.layer(layer, FILLER)
        top.shapes(layer_index).insert(tiles.get(layer_index, db.Region()))
        drawn = db.Region()
        for datatype in drawn_types:
            drawn += read(top, layer, datatype)
        densities[name] = (drawn.merged() + tiles.get(layer_index, db.Region())) & inside_seal

    # The tiles now lie flat in the top cell, so the holders and tile cells go
    for holder in holders:
        layout.delete_cell_rec(holder.cell_index())
    layout.write(args.output)

    for name, covered in densities.items():
        print(f"{name:10s} global density {100.0 * covered.area() / chip_area:5.1f} %")


if __name__ == "__main__":
    main()
