#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets of the specification."""

import argparse
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Targets of the specification (Floorplan and Test sections)
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
CORNER_SHARE = 12.0
CORNER_TOLERANCE = 1.0
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
# A lone one-site filler breaks the minimum pSD area, so a free stretch of row must hold two sites
MIN_ROW_STRETCH = 2 * SITE_WIDTH
CHAINS = 8
CHAIN_SPREAD = 2.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

CONTROL_PORTS = ["clk", "rst_n", "bunch_rst", "test_mode", "ring_clk", "ring_in", "ring_out",
                 "tck", "tms", "tdi", "trst_n", "tdo"]
NOT_COUNTED = re.compile(r"sg13g2_(fill|decap)")


def default_lefs():
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    sram = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    return [platform / "lef" / "sg13g2_stdcell.lef", platform / "lef" / "sg13g2_io.lef",
            platform / "lef" / "bondpad_70x70.lef",
            sram / "RM_IHPSG13_1P_256x16_c2_bm_bist.lef", sram / "RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
            ROOT / "corner" / "tdc_corner.lef"]


def read_lef(paths):
    """Size and class of every macro, in microns."""
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "CORE", "width": 0.0, "height": 0.0}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = words[1]
            elif name and words[:1] == ["SIZE"]:
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif name and words == ["END", name]:
                name = None
    return masters


def read_def(path):
    """Die, rows, placed components and net connections of a DEF."""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ValueError("no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": {}, "nets": {},
              "blockages": []}

    for row in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale,
                               int(count_x) * int(step_x) / scale, int(count_y) * ROW_HEIGHT))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"cannot read component '{' '.join(words[:6])}'")
        component = {"master": words[2], "status": "UNPLACED", "x": 0.0, "y": 0.0, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["x"] = int(words[index + 2]) / scale
                component["y"] = int(words[index + 3]) / scale
                component["orient"] = words[index + 5]
        design["components"][words[1]] = component

    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            if "PLACEMENT" not in statement or "SOFT" in statement or "PARTIAL" in statement:
                continue
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                design["blockages"].append(tuple(int(value) / scale for value in box))

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            head = statement.split("+", 1)[0]
            words = head.split()
            if len(words) < 2 or words[0] != "-":
                continue
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            wiring = statement.split("+", 1)[1] if "+" in statement else ""
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", wiring))
            design["nets"][words[1]] = {"pins": pins, "layers": layers}
    return design


def read_settings(path):
    """Variables of the design's make file, with the platform's values behind them."""
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "config.mk"
    settings = {}
    for source in (platform, path):
        for line in open(source):
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*(#.*)?$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.failed = []
        self.passed = []
        self.unchecked = []

    def item(self, name, ok, detail):
        (self.passed if ok else self.failed).append(name)
        print(f"{'ok  ' if ok else 'FAIL'} {name}: {detail}")

    def skip(self, name, detail):
        self.unchecked.append(name)
        print(f"--   {name}: {detail}")


def footprint(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def check_geometry(design, masters, final, report):
    components = design["components"]
    unknown = sorted({c["master"] for c in components.values()} - set(masters))
    if unknown:
        report.item("masters", False, f"no LEF size for {', '.join(unknown[:5])}")
        return

    # Core from the rows
    if not design["rows"]:
        report.item("core", False, "the DEF has no rows")
        return
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] for r in design["rows"]), max(r[1] + r[3] for r in design["rows"]))
    width, height = core[2] - core[0], core[3] - core[1]
    report.item("square core", abs(width - height) <= ROW_HEIGHT,
                f"{width:.2f} x {height:.2f} um, sides within one row height ({ROW_HEIGHT} um)")

    # Corner block keep-out: the largest placement blockage that holds the block, or the block alone
    corner = components.get("u_corner")
    keep_out = 0.0
    if corner is None or corner["status"] == "UNPLACED":
        report.item("corner block", False, "u_corner is missing or unplaced")
    else:
        block = footprint(corner, masters)
        box = block
        for blockage in design["blockages"]:
            holds = blockage[0] <= block[0] and blockage[1] <= block[1] and \
                blockage[2] >= block[2] and blockage[3] >= block[3]
            if holds and area(blockage) > area(box):
                box = blockage
        keep_out = area((max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3])))
        share = 100.0 * keep_out / (width * height)
        southwest = abs(box[0] - core[0]) <= 1.0 and abs(box[1] - core[1]) <= 1.0 and \
            abs(block[0] - core[0]) <= 1.0 and abs(block[1] - core[1]) <= 1.0
        report.item("corner block at southwest", southwest,
                    f"block and keep-out from ({block[0]:.2f}, {block[1]:.2f}), core from ({core[0]:.2f}, {core[1]:.2f})")
        report.item("corner keep-out share", abs(share - CORNER_SHARE) <= CORNER_TOLERANCE,
                    f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um, {share:.2f}% of the core, "
                    f"target {CORNER_SHARE}% +- {CORNER_TOLERANCE}")

    # Utilization: standard cells without fill and decap, and SRAMs, over the core outside the keep-out
    cells = 0.0
    srams = 0.0
    for component in components.values():
        master = masters[component["master"]]
        size = master["width"] * master["height"]
        if component["master"].startswith("RM_IHPSG13"):
            srams += size
        elif master["class"] == "CORE" and not NOT_COUNTED.match(component["master"]):
            cells += size
    utilization = 100.0 * (cells + srams) / (width * height - keep_out)
    detail = f"{utilization:.2f}% (cells {cells:.0f} um2, SRAMs {srams:.0f} um2), target {UTILIZATION}% +- {UTILIZATION_TOLERANCE}"
    if final:
        report.item("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, detail)
    else:
        report.skip("utilization", detail + ", judged on the final layout only")


def check_row_stretches(design, report):
    """Rows are cut at halos and run under placement blockages; what a blockage leaves free must take a filler."""
    narrow = []
    for x, y, width, height in design["rows"]:
        free = [(x, x + width)]
        for bx0, by0, bx1, by1 in design["blockages"]:
            if by0 >= y + height - 0.01 or by1 <= y + 0.01:
                continue
            free = [part for low, high in free
                    for part in ((low, min(high, bx0)), (max(low, bx1), high)) if part[1] - part[0] > 0.001]
        for low, high in free:
            if high - low < MIN_ROW_STRETCH - 0.001:
                narrow.append(f"{high - low:.2f} um at ({low:.2f}, {y:.2f})")
    detail = f"{len(narrow)} free stretches under {MIN_ROW_STRETCH:.2f} um" + (f": {'; '.join(narrow[:4])}" if narrow else "")
    report.item("row stretches", not narrow, detail if narrow else
                f"every free stretch of {len(design['rows'])} rows holds at least {MIN_ROW_STRETCH:.2f} um")


def check_pads(design, masters, report):
    components = design["components"]
    die = design["die"]
    sides = {}
    for bit in range(36):
        sides[f"u_pad_disc_{bit}"] = "west" if bit < 18 else "south"
    for bit in range(16):
        sides[f"u_pad_ro_data_{bit}"] = "east"
    sides["u_pad_ro_valid"] = "east"
    sides["u_pad_ro_clk"] = "east"
    for port in CONTROL_PORTS:
        sides[f"u_pad_{port}"] = "north"

    wrong = []
    for name, side in sides.items():
        component = components.get(name)
        if component is None or component["status"] == "UNPLACED":
            wrong.append(f"{name} missing or unplaced")
            continue
        box = footprint(component, masters)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        nearest = min(distances, key=distances.get)
        if nearest != side:
            wrong.append(f"{name} on the {nearest} edge, not {side}")
    report.item("pad sides", not wrong, "; ".join(wrong[:6]) if wrong else f"{len(sides)} signal pads on their edges")


def check_macros(design, report):
    wrong = []
    found = 0
    for name, component in design["components"].items():
        match = re.search(r"u_slice_(\d)[./\\]+u_sram_(cal|queue)", name)
        if not component["master"].startswith("RM_IHPSG13") or not match:
            continue
        found += 1
        expected = "FS" if match.group(1) == "0" else "N"
        if component["orient"] != expected:
            wrong.append(f"{name} is {component['orient']}, not {expected}")
    if found != 12:
        wrong.append(f"{found} slice SRAMs, not 12")
    report.item("macro orientation", not wrong,
                "; ".join(wrong) if wrong else "slice 0 mirrored (FS), slices 1 to 5 upright (N)")


def check_layers(design, settings, report):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    if low is None or high is None:
        report.item("routing layers", False, "MIN_ROUTING_LAYER or MAX_ROUTING_LAYER is not set")
        return
    ok = high == SIGNAL_LAYERS[-1] and low in SIGNAL_LAYERS
    report.item("routing layers", ok, f"signals on {low} to {high}, allowed {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")

    routed = [net for net in design["nets"].values() if net["layers"]]
    if routed:
        above = sorted({layer for net in routed for layer in net["layers"]} - set(SIGNAL_LAYERS) - {"Via1", "Via2", "Via3", "Via4"})
        report.item("routed layers", not above, f"{len(routed)} routed nets" + (f", wires on {', '.join(above)}" if above else ""))


def scan_steps(net, chain, design, loads, drivers, inverted=False):
    """Scan loads of a net, seen through the buffers and inverters that repair puts on long nets."""
    steps = []
    for instance, pin in loads.get(net, []):
        master = design["components"].get(instance, {}).get("master", "")
        if pin == "SCD" or (pin == "D" and instance.startswith("u_scan_lockup_")) or \
                (pin == "A1" and instance == f"u_scan_out_mux_{chain}"):
            steps.append((instance, pin, inverted))
        elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
            steps += scan_steps(drivers.get((instance, "X")), chain, design, loads, drivers, inverted)
        elif pin == "A" and re.match(r"sg13g2_inv", master):
            steps += scan_steps(drivers.get((instance, "Y")), chain, design, loads, drivers, not inverted)
    return steps


def trace_chains(design):
    """Follow each chain in the netlist from its scan-in gate to its scan-out mux."""
    loads = {}
    drivers = {}
    for net, data in design["nets"].items():
        for instance, pin in data["pins"]:
            loads.setdefault(net, []).append((instance, pin))
            drivers[(instance, pin)] = net
    lengths = []
    for chain in range(CHAINS):
        net = drivers.get((f"u_scan_in_gate_{chain}", "X"))
        flops = 0
        seen = set()
        while True:
            if net is None or net in seen:
                return None, f"chain {chain} is open after {flops} flops"
            seen.add(net)
            steps = scan_steps(net, chain, design, loads, drivers)
            if len(steps) != 1:
                return None, f"chain {chain} has {len(steps)} scan loads on net {net} after {flops} flops"
            instance, pin, inverted = steps[0]
            if inverted:
                return None, f"chain {chain} is inverted on net {net} after {flops} flops"
            if pin == "A1":
                break
            if pin == "SCD":
                flops += 1
            net = drivers.get((instance, "Q"))
        lengths.append(flops)
    return lengths, ""


def check_chains(design, table, report):
    if not any(name.startswith("u_scan_in_gate_") for name in design["components"]):
        if table:
            report.item("scan chains", False, "the DEF holds no stitched chains")
        else:
            report.skip("scan chains", "not stitched yet")
        return
    lengths, problem = trace_chains(design)
    if lengths is None:
        report.item("scan chains", False, problem)
        return
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")
    report.item("scan chains", len(lengths) == CHAINS and spread <= CHAIN_SPREAD,
                f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {spread:.2f}% apart")
    if table:
        listed = {}
        for line in list(open(table))[1:]:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 5 and fields[2] == "flop":
                listed[int(fields[0])] = listed.get(int(fields[0]), 0) + 1
        same = [listed.get(chain, 0) for chain in range(CHAINS)] == lengths
        report.item("chain table", same, f"{table} lists {[listed.get(c, 0) for c in range(CHAINS)]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed design")
    parser.add_argument("--config", required=True, help="the flow's settings (config.mk)")
    parser.add_argument("--lef", nargs="*", default=None, help="LEF files for cell sizes")
    parser.add_argument("--chains", help="chain table of the stitch step, compared with the DEF")
    parser.add_argument("--final", action="store_true", help="judge utilization too")
    args = parser.parse_args()

    report = Report()
    try:
        masters = read_lef(args.lef if args.lef else default_lefs())
        design = read_def(args.def_file)
        settings = read_settings(args.config)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL inputs: {error}")
        print("floorplan check: FAIL, the inputs could not be read")
        return 1

    check_geometry(design, masters, args.final, report)
    check_row_stretches(design, report)
    check_pads(design, masters, report)
    check_macros(design, report)
    check_layers(design, settings, report)
    check_chains(design, args.chains, report)

    summary = f"{len(report.passed)} passed, {len(report.failed)} failed, {len(report.unchecked)} not checked"
    if report.failed:
        print(f"floorplan check: FAIL ({summary}: {', '.join(report.failed)})")
        return 1
    print(f"floorplan check: PASS ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
