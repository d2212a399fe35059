#!/usr/bin/env python3
"""Katydid floorplan, derived from the synthesized netlist and the macro views."""

import argparse
import math
import os
import re
from collections import Counter
from pathlib import Path

UTILIZATION = 0.52
KEEPOUT_SHARE = 0.12
HALO = 40.0
# The halo along each macro's pin edge and the first four rows past it stay out of the slice's
# region. Repair, hold and SRAM output buffers join no region and need these rows beside the pins:
# the halo has no rows, and in the region's slots the buffers stand up to 200 um along the macro
# from their pins, where the wire to them nears the SRAM outputs' 64 fF limit.
PIN_STRIP = 4 * 3.78
EAST_COLUMN = 220.0

# Regions are fenced: no other cell, clock buffer or repair buffer may enter them. Each region is
# cut into pieces with free slots between them, so that tree and repair buffers can sit beside
# every group of flops. Slice 0's region ends one halo past its queue macro, and the rest of its
# strip is a region for the control logic (ring, time base, BIST sequencer). Without it these small
# units spread along the slots of the east column. The TAP stays free, near its pads. With pieces of
# 120 um and slots of 12 um the tree builder found no room near many registers, and leaves stood up
# to 450 um from them; pieces of 80 um and slots of 18 um keep every register within 50 um of a slot.
REGION_PIECE = 80.0
REGION_SLOT = 18.0
SLICES = 6

# Growth from the synthesized netlist to the routed one: every flop but the TAP's and the 18
# readout registers becomes a scan flop (the estimate below swaps those too),
# and the clock tree, hold and slew repair and the scan hold delay add 15% of the cell area
# (1,054,838 um2 routed against 914,264 um2 of scanned cells, measure-01).
TREE_AND_REPAIR = 0.15

SITE_X = 0.48
ROW_Y = 3.78

# pad ring: bond pad and seal ring offset, pad height, gap to the core for ring and corridor
IO_OFFSET = 140.0
PAD_HEIGHT = 180.0
PAD_WIDTH = 80.0
CORE_GAP = 50.0

# Discriminator corridor: the 20 long discriminator nets run from their pads to the corner block
# through the gap between the pad ring and the core. A strip of the core along that gap holds no
# cells, so no cell's local wiring runs beside them. At twice the minimum spacing ten nets take
# 6.2 um of one layer; the rest of the strip is distance to the nearest cell.
CORRIDOR_WIDTH = 20.0
CORRIDOR_PADS = {"west": "u_pad_disc_17", "south": "u_pad_disc_35"}

CAL_MACRO = "RM_IHPSG13_1P_256x16_c2_bm_bist"
QUEUE_MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
CORNER_BLOCK = "tdc_corner"
EAST_UNITS = ("u_merge_tree", "u_out_fifo", "u_formatter", "u_epoch_table")
CONTROL_UNITS = ("u_ring_bridge", "u_ring_port", "u_ring_regs", "u_mbist_ctrl", "u_coarse_counter")


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def lef_pins(path, macro):
    """Pin name -> (x, y) centre of its first shape."""
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {macro}\b(.*?)^END {macro}", text, re.S | re.M).group(1)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
        rect = re.search(r"RECT ([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+)", pin)
        x0, y0, x1, y1 = map(float, rect.groups())
        pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return pins


def netlist_instances(path):
    """(master, instance) of every cell in a flat structural netlist."""
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    cells = []
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                cells.append((match.group(1), match.group(2).lstrip("\\")))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--corner-lef", required=True)
    args = parser.parse_args()

    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
    sizes = lef_sizes([platform / "lef" / "sg13g2_stdcell.lef", platform / "lef" / "sg13g2_io.lef",
                       sram / "lef" / f"{CAL_MACRO}.lef", sram / "lef" / f"{QUEUE_MACRO}.lef",
                       args.corner_lef])

    # cell area from the netlist
    cells = netlist_instances(args.netlist)
    masters = Counter(master for master, _ in cells)
    missing = sorted(m for m in masters if m not in sizes)
    if missing:
        raise SystemExit(f"no LEF size for {', '.join(missing)}")

    def area(master):
        width, height = sizes[master]
        return width * height

    def is_standard(master):
        return master.startswith("sg13g2_") and not master.startswith("sg13g2_IOPad")

    standard_area = sum(area(m) * n for m, n in masters.items() if is_standard(m))
    flops = sum(n for m, n in masters.items() if re.match(r"sg13g2_dfrbpq?_\d", m))
    scan_growth = flops * (area("sg13g2_sdfrbpq_1") - area("sg13g2_dfrbpq_1"))
    final_cell_area = (standard_area + scan_growth) * (1 + TREE_AND_REPAIR)
    sram_area = sum(area(m) * n for m, n in masters.items() if m in (CAL_MACRO, QUEUE_MACRO))
    if masters[CAL_MACRO] != SLICES or masters[QUEUE_MACRO] != SLICES:
        raise SystemExit(f"expected {SLICES} of each SRAM, found {masters[CAL_MACRO]} and {masters[QUEUE_MACRO]}")

    # core, keep-out and die
    core_needed = (final_cell_area + sram_area) / UTILIZATION / (1 - KEEPOUT_SHARE)
    side = math.sqrt(core_needed)
    core_w = snap_up(side, SITE_X)
    core_h = snap_up(side, ROW_Y)
    corner_w, corner_h = sizes[CORNER_BLOCK]
    keepout = math.sqrt(KEEPOUT_SHARE * core_w * core_h)
    keepout_w = snap_up(max(keepout, corner_w), SITE_X)
    keepout_h = snap_up(max(keepout, corner_h), ROW_Y)

    margin = IO_OFFSET + PAD_HEIGHT + CORE_GAP
    core_x = snap_up(margin, SITE_X)
    core_y = snap_up(margin, ROW_Y)
    die_w = round(core_x + core_w + margin, 2)
    die_h = round(core_y + core_h + margin, 2)
    ring_edge = {"west": 22, "south": 22, "east": 22, "north": 18}
    ring_needed = max(ring_edge.values()) * PAD_WIDTH + 2 * (IO_OFFSET + PAD_HEIGHT)
    die_w = max(die_w, ring_needed)
    die_h = max(die_h, ring_needed)

    # regions in core coordinates
    band_h = snap_down((core_h - keepout_h) / (SLICES - 1), ROW_Y)
    column_x = snap_down(core_w - EAST_COLUMN, SITE_X)
    cal_w, cal_h = sizes[CAL_MACRO]
    queue_w, queue_h = sizes[QUEUE_MACRO]

    # West channel: the corner block's pins for slices 2 to 5 rise through it to their bands.
    pins = lef_pins(args.corner_lef, CORNER_BLOCK)
    upper_bits = [f"cb_valid[{6 * s + k}]" for s in range(2, SLICES) for k in range(6)]
    channel = snap_up(max(pins[b][0] for b in upper_bits) + HALO, SITE_X)

    regions = {}
    for s in range(1, SLICES):
        bottom = keepout_h + (s - 1) * band_h
        top = core_h if s == SLICES - 1 else bottom + band_h
        regions[s] = (0.0, bottom, column_x, top)
    east_column = (column_x, keepout_h, core_w, core_h)

    # Rows stop at the first whole site outside a halo. Slice 0's calibration macro is placed so
    # that its halo reaches into the keep-out: a halo ending just past the keep-out left one free
    # site in each row beside it, and lone one-site fillers there broke the minimum pSD area.
    macros = {}
    cal_x = snap_down(keepout_w + HALO, SITE_X)
    macros[0] = {"cal": (cal_x, 0.0, "MX"),
                 "queue": (snap_up(cal_x + cal_w + HALO, SITE_X), 0.0, "MX")}
    queue_end = macros[0]["queue"][0] + queue_w
    regions[0] = (keepout_w, 0.0, min(core_w, snap_up(queue_end + HALO, SITE_X)), keepout_h)
    control = (snap_up(regions[0][2] + REGION_SLOT, SITE_X), 0.0, core_w, keepout_h - REGION_SLOT)
    for s in range(1, SLICES):
        x0, y0, x1, y1 = regions[s]
        cal_x = channel
        queue_x = snap_up(cal_x + cal_w + HALO, SITE_X)
        macros[s] = {"cal": (cal_x, snap_down(y1 - cal_h, ROW_Y), "R0"),
                     "queue": (queue_x, snap_down(y1 - queue_h, ROW_Y), "R0")}
        if queue_x + queue_w + HALO > x1:
            raise SystemExit(f"slice {s}: queue macro ends at {queue_x + queue_w:.1f}, band ends at {x1:.1f}")

    # density of each region: cells of the unit against the room that rows, halos and the pin
    # strips leave
    sizes_by_kind = {"cal": (cal_w, cal_h), "queue": (queue_w, queue_h)}
    strips = {s: pin_strips(macros[s], sizes_by_kind) for s in range(SLICES)}

    def overlap(region, box):
        rx0, ry0, rx1, ry1 = region
        bx0, by0, bx1, by1 = box
        return max(0.0, min(rx1, bx1) - max(rx0, bx0)) * max(0.0, min(ry1, by1) - max(ry0, by0))

    def blocked(region):
        total = 0.0
        for placed in macros.values():
            for kind, (mx, my, _) in placed.items():
                w, h = sizes_by_kind[kind]
                total += overlap(region, (mx - HALO, my - HALO, mx + w + HALO, my + h + HALO))
        for placed in macros.values():
            for box in pin_strip_rows(placed, sizes_by_kind):
                total += overlap(region, box)
        return total

    unit_area = Counter()
    unit_flops = Counter()
    for master, name in cells:
        if not is_standard(master):
            continue
        match = re.match(r"u_core\.(u_slice_(\d)|" + "|".join(EAST_UNITS) + r")\.", name)
        unit = ("slice", int(match.group(2))) if match and match.group(2) else ("east", 0) if match else ("other", 0)
        if re.match(r"u_core\.(" + "|".join(CONTROL_UNITS) + r")\.", name):
            unit = ("control", 0)
        unit_area[unit] += area(master)
        if re.match(r"sg13g2_dfrbpq?_\d", master):
            unit_flops[unit] += 1
    flop_growth = area("sg13g2_sdfrbpq_1") - area("sg13g2_dfrbpq_1")

    def final(unit):
        return (unit_area[unit] + unit_flops[unit] * flop_growth) * (1 + TREE_AND_REPAIR)

    report = [
        f"standard cells (synthesized)  {standard_area:12.0f} um2 in {sum(n for m, n in masters.items() if is_standard(m))} cells",
        f"scan flops added              {scan_growth:12.0f} um2 for {flops} flops",
        f"standard cells (final, est.)  {final_cell_area:12.0f} um2",
        f"SRAMs                         {sram_area:12.0f} um2",
        f"core                          {core_w:.2f} x {core_h:.2f} um at ({core_x:.2f}, {core_y:.2f})",
        f"corner keep-out               {keepout_w:.2f} x {keepout_h:.2f} um "
        f"({100 * keepout_w * keepout_h / (core_w * core_h):.1f}% of the core), block {corner_w} x {corner_h}",
        f"die                           {die_w:.2f} x {die_h:.2f} um (pad ring alone needs {ring_needed:.0f})",
        f"utilization (final, est.)     {100 * (final_cell_area + sram_area) / (core_w * core_h - keepout_w * keepout_h):.1f}%",
        f"band height                   {band_h:.2f} um, west channel {channel:.2f} um, east column {core_w - column_x:.2f} um",
        "",
        "region      cells (final, est.)  free area   density",
    ]
    for s in range(SLICES):
        x0, y0, x1, y1 = regions[s]
        free = ((x1 - x0) * (y1 - y0) - blocked(regions[s])) * REGION_PIECE / (REGION_PIECE + REGION_SLOT)
        report.append(f"slice {s}     {final(('slice', s)):12.0f} {free:14.0f} {100 * final(('slice', s)) / free:8.1f}%")
    x0, y0, x1, y1 = east_column
    free = (x1 - x0) * (y1 - y0) * REGION_PIECE / (REGION_PIECE + REGION_SLOT)
    report.append(f"east column {final(('east', 0)):12.0f} {free:14.0f} {100 * final(('east', 0)) / free:8.1f}%")
    x0, y0, x1, y1 = control
    free = (x1 - x0) * (y1 - y0) * REGION_PIECE / (REGION_PIECE + REGION_SLOT)
    report.append(f"control     {final(('control', 0)):12.0f} {free:14.0f} {100 * final(('control', 0)) / free:8.1f}%")
    report.append(f"other       {final(('other', 0)):12.0f}   (no region)")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "floorplan.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))

    (args.out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_w:.2f} {die_h:.2f}\n"
        f"export CORE_AREA = {core_x:.2f} {core_y:.2f} {core_x + core_w:.2f} {core_y + core_h:.2f}\n")

    write_pad_ring(args.out / "pad_ring.tcl", die_w, die_h, core_y, keepout_h)
    write_macro_place(args.out / "macro_place.tcl", core_x, core_y, keepout_w, keepout_h,
                      regions, east_column, control, macros, strips)
    with open(args.out / "macro_place.tcl", "a") as macro_place:
        macro_place.write(corridor_blockages(core_x, core_y, keepout_w, keepout_h))


def pad_names():
    """Pads of each edge in placing order: west and east from south to north, south and north from west to east."""
    disc = [f"u_pad_disc_{d}" for d in range(36)]
    readout = [f"u_pad_ro_data_{b}" for b in range(8)] + ["u_pad_ro_valid", "u_pad_ro_clk",
                                                           "u_pad_iovdd_2", "u_pad_iovss_2"] + \
              [f"u_pad_ro_data_{b}" for b in range(8, 16)]
    # TCK beside TDO, so that the TDO flops' own clock branch from the TCK pad stays short (DR-1)
    north = ["u_pad_vdd_3", "u_pad_vss_3", "u_pad_test_mode", "u_pad_rst_n", "u_pad_bunch_rst",
             "u_pad_ring_clk", "u_pad_ring_in", "u_pad_ring_out", "u_pad_clk", "u_pad_iovdd_3", "u_pad_iovss_3",
             "u_pad_tms", "u_pad_tdi", "u_pad_tck", "u_pad_tdo", "u_pad_trst_n", "u_pad_vdd_4", "u_pad_vss_4"]
    return {
        "west": disc[:8] + ["u_pad_vdd_0", "u_pad_vss_0"] + disc[8:18] + ["u_pad_iovdd_0", "u_pad_iovss_0"],
        "south": disc[18:26] + ["u_pad_vdd_1", "u_pad_vss_1"] + disc[26:] + ["u_pad_iovdd_1", "u_pad_iovss_1"],
        "east": ["u_pad_vdd_2", "u_pad_vss_2"] + readout,
        "north": north,
    }


def spread(first, last, count):
    """Left edges of count pads spread evenly over [first, last)."""
    step = (last - first) / count
    return [first + step * k + (step - PAD_WIDTH) / 2 for k in range(count)]


def write_pad_ring(path, die_w, die_h, core_y, keepout_h):
    start = IO_OFFSET + PAD_HEIGHT
    pitch = PAD_WIDTH + 1.0
    lines = [
        "# Pad ring, written by flow/floorplan.py",
        "make_fake_io_site -name IOLibSite -width 1 -height 180",
        "make_fake_io_site -name IOLibCSite -width 180 -height 180",
        f"make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset {IO_OFFSET}",
        "",
    ]
    rows = {"west": "IO_WEST", "south": "IO_SOUTH", "east": "IO_EAST", "north": "IO_NORTH"}
    for edge, names in pad_names().items():
        end = (die_h if edge in ("west", "east") else die_w) - start
        if edge in ("west", "south"):
            # discriminators and the core pair packed from the corner block's corner, I/O pair beyond
            packed = [start + 1.0 + pitch * k for k in range(20)]
            positions = packed + spread(packed[-1] + pitch, end, 2)
        elif edge == "east":
            # readout group against the north end, where it faces the east column
            group = [end - 1.0 - pitch * (20 - k) for k in range(20)]
            positions = spread(start, group[0], 2) + group
        else:
            positions = spread(start, end, len(names))
        lines.append(f"# {edge} edge")
        for name, position in zip(names, positions):
            lines.append(f"place_pad -row {rows[edge]} -location {position:.2f} {name}")
        lines.append("")
    lines += [
        "place_corners sg13g2_Corner",
        "",
        "# I/O fillers between pads, so that supply pads never abut a neighbour",
    ]
    fillers = "sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200"
    for row in rows.values():
        lines.append(f"place_io_fill -row {row} {fillers}")
    lines += [
        "connect_by_abutment",
        "",
        "place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}",
        "remove_io_rows",
        "",
    ]
    path.write_text("\n".join(lines))


def subtract(box, hole):
    """What is left of a box when a hole is cut out of it, as up to four boxes."""
    x0, y0, x1, y1 = box
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [box]
    left = [(x0, y0, hx0, y1)] if hx0 > x0 else []
    right = [(hx1, y0, x1, y1)] if hx1 < x1 else []
    below = [(max(x0, hx0), y0, min(x1, hx1), hy0)] if hy0 > y0 else []
    above = [(max(x0, hx0), hy1, min(x1, hx1), y1)] if hy1 < y1 else []
    return left + right + below + above


def pin_strips(placed, sizes_by_kind):
    """The halo along the pin edge of each macro and the first rows past it, kept out of the slice's
    region. Rows stop at the last whole row outside the halo, so the strip ends on a row edge."""
    strips = []
    for kind, (mx, my, orient) in placed.items():
        w, h = sizes_by_kind[kind]
        if orient == "R0":
            strips.append((mx, snap_down(my - HALO, ROW_Y) - PIN_STRIP, mx + w, my))
        else:
            strips.append((mx, my + h, mx + w, snap_up(my + h + HALO, ROW_Y) + PIN_STRIP))
    return strips


def pin_strip_rows(placed, sizes_by_kind):
    """The rows of each pin strip, past the halo."""
    rows = []
    for (x0, y0, x1, y1), (mx, my, orient) in zip(pin_strips(placed, sizes_by_kind), placed.values()):
        rows.append((x0, y0, x1, y0 + PIN_STRIP) if orient == "R0" else (x0, y1 - PIN_STRIP, x1, y1))
    return rows


def corridor_blockages(core_x, core_y, keepout_w, keepout_h):
    """Placement blockages along the core's west and south edges, from the keep-out to the far
    edge of the last discriminator pad whose net runs past it."""
    pitch = PAD_WIDTH + 1.0
    ends = {}
    for edge, pad in CORRIDOR_PADS.items():
        index = pad_names()[edge].index(pad)
        ends[edge] = IO_OFFSET + PAD_HEIGHT + 1.0 + pitch * index + PAD_WIDTH
    west = (core_x, core_y + keepout_h, core_x + CORRIDOR_WIDTH, ends["west"])
    south = (core_x + keepout_w, core_y, ends["south"], core_y + CORRIDOR_WIDTH)
    lines = ["", "# Discriminator corridor along the west and south edges of the core"]
    for x0, y0, x1, y1 in (west, south):
        lines.append(f"odb::dbBlockage_create $block [expr {{round({x0:.2f} * $dbu)}}] [expr {{round({y0:.2f} * $dbu)}}] "
                     f"[expr {{round({x1:.2f} * $dbu)}}] [expr {{round({y1:.2f} * $dbu)}}]")
    return "\n".join(lines) + "\n"


def write_macro_place(path, core_x, core_y, keepout_w, keepout_h, regions, east_column, control, macros,
                      strips):
    um = lambda value: f"{value:.2f}"

    def boxes(region, vertical=False, holes=()):
        """The region cut into pieces along x (along y for the east column), less the holes, as Tcl boxes."""
        x0, y0, x1, y1 = region
        low, high = (y0, y1) if vertical else (x0, x1)
        pieces = []
        while low < high - 1.0:
            end = min(high, low + REGION_PIECE)
            left = [(x0, low, x1, end) if vertical else (low, y0, end, y1)]
            for hole in holes:
                left = [part for box in left for part in subtract(box, hole)]
            for piece in left:
                pieces.append("{" + " ".join(um(v + (core_x if i % 2 == 0 else core_y))
                                             for i, v in enumerate(piece)) + "}")
            low = end + REGION_SLOT
        return " ".join(pieces)

    lines = [
        "# Corner block, SRAMs, keep-out and placement regions, written by flow/floorplan.py",
        "set block [ord::get_db_block]",
        "set dbu [$block getDbUnitsPerMicron]",
        "",
        "# Corner block in the southwest corner of the core",
        f"set corner [get_cells -hierarchical -filter \"ref_name == {CORNER_BLOCK}\"]",
        f"place_macro -macro_name [get_full_name $corner] -location {{{um(core_x)} {um(core_y)}}} -orientation R0",
        "",
        "# The keep-out around the block leaves room for its 250 output wires to fan out",
        f"odb::dbBlockage_create $block [expr {{round({um(core_x)} * $dbu)}}] [expr {{round({um(core_y)} * $dbu)}}] "
        f"[expr {{round({um(core_x + keepout_w)} * $dbu)}}] [expr {{round({um(core_y + keepout_h)} * $dbu)}}]",
        "",
    ]
    for s in range(SLICES):
        lines.append(f"# Slice {s}")
        for kind, master in (("cal", CAL_MACRO), ("queue", QUEUE_MACRO)):
            x, y, orient = macros[s][kind]
            lines.append(f"set macro [get_cells -hierarchical -filter \"ref_name == {master}\" u_core.u_slice_{s}.*]")
            lines.append(f"place_macro -macro_name [get_full_name $macro] -location {{{um(core_x + x)} {um(core_y + y)}}} "
                         f"-orientation {orient}")
        lines.append("")
    lines += [
        "# Placement regions: each slice in its band, the merge tree and readout in the east column,",
        "# the control logic east of slice 0",
        "proc region_for {name boxes pattern} {",
        "    set block [ord::get_db_block]",
        "    set dbu [$block getDbUnitsPerMicron]",
        "    set region [odb::dbRegion_create $block $name]",
        "    $region setRegionType INCLUSIVE",
        "    foreach box $boxes {",
        "        lassign $box x0 y0 x1 y1",
        "        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] "
        "[expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]",
        "    }",
        "    set group [odb::dbGroup_create $region $name]",
        "    set count 0",
        "    foreach inst [$block getInsts] {",
        "        if {[[$inst getMaster] isBlock]} continue",
        "        if {[regexp $pattern [$inst getName]]} {",
        "            $group addInst $inst",
        "            incr count",
        "        }",
        "    }",
        "    puts \"region $name: $count cells\"",
        "}",
        "",
    ]
    for s in range(SLICES):
        lines.append(f"region_for slice_{s} {{{boxes(regions[s], holes=strips[s])}}} {{^u_core\\.u_slice_{s}\\.}}")
    units = "|".join(EAST_UNITS)
    lines.append(f"region_for east_column {{{boxes(east_column, vertical=True)}}} {{^u_core\\.({units})\\.}}")
    units = "|".join(CONTROL_UNITS)
    lines.append(f"region_for control {{{boxes(control, vertical=True)}}} {{^u_core\\.({units})\\.}}")
    lines.append("")
    path.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
