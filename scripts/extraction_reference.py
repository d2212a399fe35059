#!/usr/bin/env python3
"""Reference capacitances from the kit's own extraction on small synthetic layouts."""

import argparse
import concurrent.futures
import csv
import os
import pathlib
import re
import subprocess
import sys

PROJECT = pathlib.Path(__file__).resolve().parent.parent
LAYERS = {
    "Metal1": (0.16, "horizontal"),
    "Metal2": (0.20, "vertical"),
    "Metal3": (0.20, "horizontal"),
    "Metal4": (0.20, "vertical"),
    "Metal5": (0.20, "horizontal"),
}
SPACINGS = [0.21, 0.3, 0.5, 1.0, 1.5, 2.0, 2.5, 3.0, 4.6]
LENGTH = 100.0
ORIGIN = 50.0
COLUMNS = ["case", "layer", "other_layer", "width_um", "spacing_um", "length_um", "net",
           "total_fF", "coupling_fF", "total_per_um_aF", "coupling_per_um_aF", "settings"]

# The ECO's extraction gives extract_parasitics the rules file alone
ECO_SETTINGS = ""
SETTING_VARIANTS = [
    "-coupling_threshold 0",
    "-coupling_threshold 1",
    "-cc_model 0",
    "-cc_model 1",
    "-cc_model 2",
    "-cc_model 5",
    "-cc_model 20",
    "-context_depth 0",
    "-context_depth 10",
    "-max_res 0",
    "-lef_rc",
]


class ReferenceError(Exception):
    pass


def straight_wire(net, layer, offset, length=LENGTH, start=ORIGIN):
    """A wire along the layer's preferred direction, offset across it (centre line, um)."""
    if LAYERS[layer][1] == "horizontal":
        return (net, layer, (start, offset), (start + length, offset))
    return (net, layer, (offset, start), (offset, start + length))


def case(name, label, wires, settings=ECO_SETTINGS, spacing=None, rows=None):
    return {"name": name, "label": label, "wires": wires, "settings": settings,
            "spacing": spacing, "rows": rows}


def number_tag(value):
    return f"{value:g}".replace(".", "p")


def build_cases():
    cases = []

    # Lone wires
    for layer, (width, _) in LAYERS.items():
        cases.append(case(f"lone_{layer}", "lone", [straight_wire("a", layer, ORIGIN)]))

    # Pairs on one layer
    for layer, (width, _) in LAYERS.items():
        for spacing in SPACINGS:
            pitch = width + spacing
            wires = [straight_wire("a", layer, ORIGIN), straight_wire("b", layer, ORIGIN + pitch)]
            cases.append(case(f"pair_{layer}_{number_tag(spacing)}", "pair", wires, spacing=spacing))

    # Five Metal4 runs at the 2.4 um pitch of the first ECO attempt
    wires = [straight_wire(f"w{index}", "Metal4", ORIGIN + 2.4 * index) for index in range(5)]
    five = case("five_Metal4_2p4", "five", wires, spacing=2.2, rows=[("w2", "w1"), ("w2", "w3")])
    cases.append(five)

    # Neighbouring layers side by side, and crossings
    for lower, upper in (("Metal2", "Metal4"), ("Metal3", "Metal5")):
        for lateral in (0.0, 0.41, 2.4):
            wires = [straight_wire("a", lower, ORIGIN), straight_wire("b", upper, ORIGIN + lateral)]
            spacing = round(lateral - (LAYERS[lower][0] + LAYERS[upper][0]) / 2, 3)
            cases.append(case(f"side_{lower}_{upper}_{number_tag(lateral)}", "side", wires, spacing=spacing))
    for lower, upper in (("Metal3", "Metal4"), ("Metal2", "Metal3"), ("Metal4", "Metal5")):
        middle = ORIGIN + LENGTH / 2
        wires = [straight_wire("a", lower, middle), straight_wire("b", upper, middle)]
        cases.append(case(f"cross_{lower}_{upper}", "cross", wires))
    for item in [item for item in cases if item["label"] in ("side", "cross")]:
        variant = dict(item)
        variant["name"] = f"{item['name']}_coupling_threshold_0"
        variant["settings"] = "-coupling_threshold 0"
        cases.append(variant)

    # Short pairs at the minimum spacing, around the coupling threshold
    for length in (0.5, 1.0, 2.0):
        wires = [straight_wire("a", "Metal4", ORIGIN, length),
                 straight_wire("b", "Metal4", ORIGIN + 0.41, length)]
        for settings in (ECO_SETTINGS, "-coupling_threshold 5"):
            cases.append(case(f"short_Metal4_0p21_{number_tag(length)}_{settings_tag(settings)}", "short",
                              wires, settings=settings, spacing=0.21))

    # Long pair and the settings that could hide coupling
    for length in (100.0, 1000.0):
        tag = number_tag(length)
        wires = [straight_wire("a", "Metal4", ORIGIN, length),
                 straight_wire("b", "Metal4", ORIGIN + 2.4, length)]
        for settings in [ECO_SETTINGS] + SETTING_VARIANTS:
            cases.append(case(f"long_Metal4_2p2_{tag}_{settings_tag(settings)}", "long", wires,
                              settings=settings, spacing=2.2))
    for spacing in (0.21, 0.3):
        wires = [straight_wire("a", "Metal4", ORIGIN), straight_wire("b", "Metal4", ORIGIN + 0.2 + spacing)]
        for settings in SETTING_VARIANTS:
            cases.append(case(f"settings_Metal4_{number_tag(spacing)}_{settings_tag(settings)}", "settings",
                              wires, settings=settings, spacing=spacing))
    for settings in SETTING_VARIANTS:
        variant = dict(five)
        variant["name"] = f"five_Metal4_2p4_{settings_tag(settings)}"
        variant["settings"] = settings
        cases.append(variant)
    return cases


def settings_tag(settings):
    if not settings:
        return "eco"
    return re.sub(r"[^A-Za-z0-9]+", "_", settings).strip("_")


def settings_text(settings):
    if not settings:
        return "eco (rules only)"
    return f"eco {settings}"


def dbu(value):
    return int(round(value * 1000))


def write_def(path, design, wires):
    nets = []
    for net, *_ in wires:
        if net not in nets:
            nets.append(net)
    xs = [point[0] for wire in wires for point in wire[2:]]
    ys = [point[1] for wire in wires for point in wire[2:]]
    die = (0, 0, dbu(max(xs) + ORIGIN), dbu(max(ys) + ORIGIN))
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {design} ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;",
        f"PINS {len(nets)} ;",
    ]

    # One pin per net at its first wire's start
    for net in nets:
        _, layer, start, _ = next(wire for wire in wires if wire[0] == net)
        half = dbu(LAYERS[layer][0] / 2)
        lines.append(f"- {net} + NET {net} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"  + LAYER {layer} ( {-half} {-half} ) ( {half} {half} )"
                     f" + PLACED ( {dbu(start[0])} {dbu(start[1])} ) N ;")
    lines.append("END PINS")

    lines.append(f"NETS {len(nets)} ;")
    for net in nets:
        lines.append(f"- {net} ( PIN {net} ) + USE SIGNAL")
        keyword = "+ ROUTED"
        for _, layer, start, end in (wire for wire in wires if wire[0] == net):
            lines.append(f"  {keyword} {layer} ( {dbu(start[0])} {dbu(start[1])} )"
                         f" ( {dbu(end[0])} {dbu(end[1])} )")
            keyword = "NEW"
        lines[-1] += " ;"
    lines.append("END NETS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def read_spef(path):
    """Each net's total (fF) and its coupling to every other net (fF)."""
    name_map = {}
    totals = {}
    coupling = {}
    section = None
    net = None
    unit = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "*C_UNIT":
            scale = {"PF": 1e3, "FF": 1.0}.get(words[2].upper())
            if scale is None:
                raise ReferenceError(f"{path}:{number}: unknown capacitance unit {words[2]}")
            unit = float(words[1]) * scale
        elif words[0] == "*NAME_MAP":
            section = "map"
        elif words[0] == "*D_NET":
            if unit is None:
                raise ReferenceError(f"{path}: no *C_UNIT before the nets")
            net = name_map.get(words[1], words[1])
            totals[net] = float(words[2]) * unit
            section = None
        elif words[0] == "*CAP":
            section = "cap"
        elif words[0] in ("*RES", "*CONN", "*END", "*PORTS", "*INDUC"):
            section = None
        elif section == "map" and len(words) == 2 and words[0].startswith("*"):
            name_map[words[0]] = words[1]
        elif section == "cap":
            if len(words) == 4:
                ends = [node_net(words[1], name_map), node_net(words[2], name_map)]
                if net not in ends:
                    raise ReferenceError(f"{path}:{number}: coupling of {net} names neither node of it")
                ends.remove(net)
                other = ends[0]
                if other != net:
                    coupling.setdefault(net, {}).setdefault(other, 0.0)
                    coupling[net][other] += float(words[3]) * unit
            elif len(words) != 3:
                raise ReferenceError(f"{path}:{number}: unread capacitance line '{line.strip()}'")
    return totals, coupling


def node_net(node, name_map):
    # An internal node is *id:index; a port node carries the port's name, which is its net's name here.
    name = node.split(":")[0] if node.startswith("*") else node
    return name_map.get(name, name)


def wire_layers(wires):
    layers = {}
    for net, layer, start, end in wires:
        layers.setdefault(net, layer)
    return layers


def wire_lengths(wires):
    lengths = {}
    for net, layer, start, end in wires:
        lengths[net] = lengths.get(net, 0.0) + abs(end[0] - start[0]) + abs(end[1] - start[1])
    return lengths


def run_case(item, paths):
    folder = paths["build"] / "cases"
    definition = folder / f"{item['name']}.def"
    spef = folder / f"{item['name']}.spef"
    log = folder / f"{item['name']}.log"
    write_def(definition, "reference", item["wires"])
    if spef.exists():
        spef.unlink()
    environment = dict(os.environ)
    environment.update({
        "REFERENCE_LEF": str(paths["lef"]),
        "REFERENCE_DEF": str(definition),
        "REFERENCE_RULES": str(paths["rules"]),
        "REFERENCE_SPEF": str(spef),
        "REFERENCE_OPTIONS": item["settings"],
    })
    command = [paths["openroad"], "-exit", "-no_init", "-threads", "1", str(paths["script"])]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        raise ReferenceError(f"{item['name']}: openroad timed out, see {log}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not spef.exists() or "extraction_reference: wrote" not in result.stdout:
        raise ReferenceError(f"{item['name']}: openroad failed (exit {result.returncode}), see {log}")
    totals, coupling = read_spef(spef)
    return totals, coupling


def case_rows(item, totals, coupling):
    layers = wire_layers(item["wires"])
    lengths = wire_lengths(item["wires"])
    nets = list(layers)
    for net in nets:
        if net not in totals:
            raise ReferenceError(f"{item['name']}: net {net} is missing from the SPEF")
    for net, others in coupling.items():
        for other in others:
            if other not in layers:
                raise ReferenceError(f"{item['name']}: coupling to unknown node net {other}")

    pairs = item["rows"]
    if pairs is None:
        pairs = [(net, other) for net in nets for other in nets if other != net] or [(nets[0], None)]
    rows = []
    for net, other in pairs:
        length = lengths[net]
        total = totals[net]
        shared = coupling.get(net, {}).get(other, 0.0) if other else 0.0
        width = LAYERS[layers[net]][0]
        rows.append({
            "case": item["name"],
            "layer": layers[net],
            "other_layer": layers[other] if other else "",
            "width_um": f"{width:g}",
            "spacing_um": "" if item["spacing"] is None else f"{item['spacing']:g}",
            "length_um": f"{length:g}",
            "net": net if other is None else f"{net} to {other}",
            "total_fF": f"{total:.4f}",
            "coupling_fF": f"{shared:.4f}",
            "total_per_um_aF": f"{1000 * total / length:.2f}",
            "coupling_per_um_aF": f"{1000 * shared / length:.2f}",
            "settings": settings_text(item["settings"]),
        })
    return rows


def summary(rows):
    by_case = {}
    for row in rows:
        by_case.setdefault(row["case"], []).append(row)

    def first(name):
        return by_case[name][0]

    lines = ["Lone wire and same-layer pair, 100 um, eco settings (aF per um)", ""]
    header = f"{'layer':8} {'lone':>7} " + " ".join(f"{s:>7g}" for s in SPACINGS)
    lines.append(f"{'':8} {'total':>7} coupling to the neighbour at edge spacing (um)")
    lines.append(header)
    for layer in LAYERS:
        cells = [first(f"pair_{layer}_{number_tag(s)}")["coupling_per_um_aF"] for s in SPACINGS]
        lines.append(f"{layer:8} {first(f'lone_{layer}')['total_per_um_aF']:>7} "
                     + " ".join(f"{float(c):7.1f}" for c in cells))
    lines.append("")
    lines.append("Pair totals per um of each net at the same spacings")
    lines.append(header.replace("lone", "    "))
    for layer in LAYERS:
        cells = [first(f"pair_{layer}_{number_tag(s)}")["total_per_um_aF"] for s in SPACINGS]
        lines.append(f"{layer:8} {'':>7} " + " ".join(f"{float(c):7.1f}" for c in cells))

    lines.append("")
    lines.append("Other geometries, eco settings (fF)")
    for row in rows:
        if row["settings"] == settings_text(ECO_SETTINGS) and row["case"].split("_")[0] in (
                "five", "side", "cross", "long", "short"):
            lines.append(f"  {row['case']:30} {row['net']:9} total {row['total_fF']:>8}"
                         f" ({row['total_per_um_aF']:>6} aF/um)  coupling {row['coupling_fF']:>7}"
                         f" ({row['coupling_per_um_aF']:>6} aF/um)")
    for row in rows:
        if "_coupling_threshold_" in row["case"] and row["case"].split("_")[0] in ("side", "cross", "short"):
            lines.append(f"  {row['case']:44} {row['net']:9} total {row['total_fF']:>8}"
                         f"  coupling {row['coupling_fF']:>7} ({row['settings']})")

    lines.append("")
    lines.append("Metal4 net a (w2 in the five runs), total / coupling in fF, by extraction setting")
    geometries = [("0.21 100", "pair_Metal4_0p21", "settings_Metal4_0p21_{}"),
                  ("0.3 100", "pair_Metal4_0p3", "settings_Metal4_0p3_{}"),
                  ("2.2 100", "long_Metal4_2p2_100_eco", "long_Metal4_2p2_100_{}"),
                  ("2.2 1000", "long_Metal4_2p2_1000_eco", "long_Metal4_2p2_1000_{}"),
                  ("five 2.2", "five_Metal4_2p4", "five_Metal4_2p4_{}")]
    lines.append(f"  {'spacing um, length um':24}" + "".join(f"{label:>18}" for label, _, _ in geometries))
    for settings in [ECO_SETTINGS] + SETTING_VARIANTS:
        cells = []
        for _, base, pattern in geometries:
            name = base if settings == ECO_SETTINGS else pattern.format(settings_tag(settings))
            row = first(name)
            cells.append(f"{float(row['total_fF']):.2f} / {float(row['coupling_fF']):.2f}")
        label = settings or "rules only"
        lines.append(f"  {label:24}" + "".join(f"{cell:>18}" for cell in cells))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, default=PROJECT / "build" / "extraction-reference")
    parser.add_argument("--rules", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
                        / "ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules")
    parser.add_argument("--lef", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                        / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    for path in (args.rules, args.lef):
        if not path.exists():
            print(f"extraction_reference: FAIL {path} does not exist")
            return 1
    paths = {
        "build": args.build,
        "rules": args.rules,
        "lef": args.lef,
        "openroad": args.openroad,
        "script": pathlib.Path(__file__).resolve().with_suffix(".tcl"),
    }
    (args.build / "cases").mkdir(parents=True, exist_ok=True)

    cases = build_cases()
    results = {}
    failures = []
    jobs = max(1, min(args.jobs, 4))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_case, item, paths): item for item in cases}
        for future in concurrent.futures.as_completed(futures):
            item = futures[future]
            try:
                results[item["name"]] = future.result()
            except (ReferenceError, OSError, ValueError) as error:
                failures.append(str(error))

    rows = []
    for item in cases:
        if item["name"] in results:
            try:
                rows.extend(case_rows(item, *results[item["name"]]))
            except ReferenceError as error:
                failures.append(str(error))
    if failures:
        for failure in failures:
            print(f"extraction_reference: FAIL {failure}")
        return 1

    output = args.build / "reference.csv"
    with output.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(summary(rows))
    print(f"\nextraction_reference: {len(cases)} layouts extracted, {len(rows)} rows in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
