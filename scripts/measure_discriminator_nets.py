#!/usr/bin/env python3
"""Spacing, coupling and delay of the 36 discriminator nets of a routed layout (DR-9)."""

import argparse
import json
import math
import re
import sys

DISCRIMINATORS = 36
GRID = 10000


class Unreadable(Exception):
    pass


def read_lef(paths):
    layers = {}
    vias = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            if not re.search(r"TYPE\s+ROUTING", body):
                continue
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            spacing = re.search(r"^\s*SPACING\s+([\d.]+)", body, re.M)
            table = re.search(r"SPACINGTABLE.*?WIDTH\s+[\d.]+\s+([\d.]+)", body, re.S)
            layers[match.group(1)] = {
                "width": float(width.group(1)),
                "spacing": float(spacing.group(1)) if spacing else float(table.group(1)),
            }
        for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1", text, re.M | re.S | re.I):
            shapes = []
            layer = None
            for line in match.group(2).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    shapes.append((layer, *[float(v) for v in words[1:5]]))
            vias[match.group(1)] = shapes
    return layers, vias


def read_def_vias(path, dbu):
    vias = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("VIAS"):
                inside = True
                continue
            if line.startswith("END VIAS"):
                break
            if not inside or "VIARULE" not in line:
                continue
            name = line.split()[1]
            field = {}
            for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
                found = re.search(key + r"((?:\s+-?\d+)+)", line)
                field[key] = [int(v) for v in found.group(1).split()]
            layers = re.search(r"LAYERS\s+(\S+)\s+\S+\s+(\S+)", line).groups()
            rows, columns = field["ROWCOL"]
            cut_w, cut_h = field["CUTSIZE"]
            space_x, space_y = field["CUTSPACING"]
            array_w = columns * cut_w + (columns - 1) * space_x
            array_h = rows * cut_h + (rows - 1) * space_y
            enclosure = field["ENCLOSURE"]
            shapes = []
            for layer, (ex, ey) in zip(layers, (enclosure[0:2], enclosure[2:4])):
                half_w = array_w / 2 + ex
                half_h = array_h / 2 + ey
                shapes.append((layer, -half_w / dbu, -half_h / dbu, half_w / dbu, half_h / dbu))
            vias[name] = shapes
    return vias


def net_statements(path):
    """Yield (header, routing text) of each regular net."""
    inside = False
    statement = []
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                return
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(statement)
                statement = []
                yield text
    raise Unreadable("no END NETS")


def parse_routing(text, dbu, layers, vias, widths):
    """Wire and via rectangles in um, and the centre-line length of the wires."""
    shapes = []
    length = 0.0
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    position = 0
    routed = False
    layer = None
    point = None
    taper = False
    while position < len(tokens):
        token = tokens[position]
        if token == "+":
            keyword = tokens[position + 1]
            routed = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            position += 2
            if routed:
                layer = tokens[position]
                point = None
                taper = False
                position += 1
            continue
        if not routed:
            position += 1
            continue
        if token == "NEW":
            layer = tokens[position + 1]
            point = None
            taper = False
            position += 2
        elif token == "TAPER":
            taper = True
            position += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            taper = taper or token == "TAPERRULE"
            position += 2
        elif token == "VIRTUAL":
            x, y = tokens[position + 2], tokens[position + 3]
            point = (int(x) / dbu, int(y) / dbu)
            position += 5
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(v) / dbu for v in tokens[position + 2:position + 6])
            shapes.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2, True))
            position += 7
        elif token == "(":
            closing = tokens.index(")", position)
            values = tokens[position + 1:closing]
            x = point[0] if values[0] == "*" else int(values[0]) / dbu
            y = point[1] if values[1] == "*" else int(values[1]) / dbu
            extension = None if len(values) < 3 else int(values[2]) / dbu
            if point is not None:
                half = widths.get(layer, layers[layer]["width"]) / 2
                end = half if extension is None else extension
                x1, x2 = sorted((point[0], x))
                y1, y2 = sorted((point[1], y))
                if x1 == x2:
                    shapes.append((layer, x1 - half, y1 - end, x2 + half, y2 + end, taper))
                else:
                    shapes.append((layer, x1 - end, y1 - half, x2 + end, y2 + half, taper))
                length += abs(x - point[0]) + abs(y - point[1])
            point = (x, y)
            position = closing + 1
        elif token == ";":
            position += 1
        else:
            if token not in vias:
                raise Unreadable(f"unknown via {token}")
            for via_layer, x1, y1, x2, y2 in vias[token]:
                if via_layer in layers:
                    shapes.append((via_layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2, taper))
            position += 1
    return shapes, length


def rect_distance(a, b):
    dx = max(0.0, max(a[1], b[1]) - min(a[3], b[3]))
    dy = max(0.0, max(a[2], b[2]) - min(a[4], b[4]))
    return math.hypot(dx, dy)


def cells_of(shape, margin):
    for ix in range(int((shape[1] - margin) * 1000 // GRID), int((shape[3] + margin) * 1000 // GRID) + 1):
        for iy in range(int((shape[2] - margin) * 1000 // GRID), int((shape[4] + margin) * 1000 // GRID) + 1):
            yield shape[0], ix, iy


def read_delays(path):
    """disc -> (pad to pin rise, fall, wire rise, fall, slew rise, fall) in ns."""
    delays = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if words[:1] == ["delay"] and len(words) == 9:
                delays[int(words[1])] = tuple(float(value) for value in words[3:9])
    return delays


def read_coupling(path):
    """Capacitance and coupling to each other signal net, in fF, of the 36 nets, from the report of
    measure_coupling.py."""
    with open(path) as report_file:
        report = json.load(report_file)
    nets = report.get("nets", {})
    missing = [d for d in range(DISCRIMINATORS) if str(d) not in nets]
    if missing:
        raise Unreadable(f"no coupling for disc{missing} in {path}")
    unmeasured = [d for d in range(DISCRIMINATORS) if "total_ff" not in nets[str(d)]]
    if unmeasured:
        raise Unreadable(f"{path} could not measure the coupling of disc{unmeasured}: "
                         f"{nets[str(unmeasured[0])].get('failures', ['no figure'])[0]}")
    own = {nets[str(d)]["name"]: d for d in range(DISCRIMINATORS)}
    capacitance = {}
    for disc in range(DISCRIMINATORS):
        entry = nets[str(disc)]
        if entry["total_ff"] <= 0:
            raise Unreadable(f"{path} gives disc[{disc}] no capacitance")
        couplings = entry["coupling_ff"]
        capacitance[disc] = {
            "total": entry["total_ff"],
            "discriminators": {f"disc[{own[k]}]": v for k, v in couplings.items() if k in own},
            "switching": {k: v for k, v in couplings.items() if k not in own},
        }
    return capacitance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--delays", action="append", required=True, metavar="CORNER=FILE",
                        help="delay report of measure_discriminator_delay.tcl at one corner")
    parser.add_argument("--coupling-report", required=True,
                        help="capacitance and coupling of the 36 nets, written by measure_coupling.py")
    parser.add_argument("--coupling", type=float, required=True,
                        help="largest coupling to other nets, in percent of a net's capacitance")
    parser.add_argument("--slew", type=float, required=True,
                        help="largest slew at the corner block's pins, in ns, for which the coupling limit holds")
    parser.add_argument("--drift", type=float, required=True,
                        help="largest spread over the 36 nets of the change of delay from the slow to the fast "
                             "corner, and of the difference of fall and rise delay, in ns")
    parser.add_argument("--layers", default="Metal2,Metal3,Metal4,Metal5",
                        help="layers that the double spacing rule covers")
    parser.add_argument("--search", type=float, default=3.0, help="neighbour search radius in um")
    args = parser.parse_args()

    spaced_layers = args.layers.split(",")

    try:
        layers, vias = read_lef(args.lef)
        with open(args.def_path) as def_file:
            for line in def_file:
                if line.startswith("UNITS"):
                    dbu = int(line.split()[3])
                    break
            else:
                raise Unreadable("no UNITS line")
        vias.update(read_def_vias(args.def_path, dbu))

        # Non-default widths
        rule_widths = {}
        with open(args.def_path) as def_file:
            rule = None
            for line in def_file:
                if line.startswith("END NONDEFAULTRULES"):
                    break
                words = line.split()
                if words[:1] == ["-"]:
                    rule = words[1]
                    rule_widths[rule] = {}
                elif rule and words[:2] and words[0] == "+" and words[1] == "LAYER" and "WIDTH" in words:
                    rule_widths[rule][words[2]] = int(words[words.index("WIDTH") + 1]) / dbu

        # Discriminator nets
        nets = {}
        for text in net_statements(args.def_path):
            pad = re.search(r"\(\s*u_pad_disc_(\d+)\s+p2c\s*\)", text)
            if not pad:
                continue
            disc = int(pad.group(1))
            header = text.split("+ ROUTED")[0]
            name = text.split()[1]
            rule = re.search(r"NONDEFAULTRULE\s+(\S+)", header)
            widths = rule_widths.get(rule.group(1), {}) if rule else {}
            shapes, length = parse_routing(text, dbu, layers, vias, widths)
            loads = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
            nets[disc] = {"name": name, "rule": rule.group(1) if rule else "-", "shapes": shapes,
                          "length": length, "loads": loads}
        missing = [d for d in range(DISCRIMINATORS) if d not in nets]
        if missing:
            raise Unreadable(f"no net from the pad of disc{missing}")

        # Neighbour shapes in the grid cells around the discriminator nets
        wanted = set()
        for net in nets.values():
            for shape in net["shapes"]:
                wanted.update(cells_of(shape, args.search))
        grid = {}
        for text in net_statements(args.def_path):
            name = text.split()[1]
            if "+ ROUTED" not in text:
                continue
            header = text.split("+ ROUTED")[0]
            rule = re.search(r"NONDEFAULTRULE\s+(\S+)", header)
            widths = rule_widths.get(rule.group(1), {}) if rule else {}
            shapes, _ = parse_routing(text, dbu, layers, vias, widths)
            for shape in shapes:
                for cell in cells_of(shape, 0.0):
                    if cell in wanted:
                        grid.setdefault(cell, []).append((name, shape))
        delays = {}
        for entry in args.delays:
            corner, path = entry.split("=", 1)
            delays[corner] = read_delays(path)
            absent = [d for d in range(DISCRIMINATORS) if d not in delays[corner]]
            if absent:
                raise Unreadable(f"no {corner} delay for disc{absent} in {path}")
        if sorted(delays) != ["fast", "slow"]:
            raise Unreadable(f"delays at {sorted(delays)}, the slow and fast corners are needed")
    except (OSError, ValueError, IndexError, KeyError, AttributeError, Unreadable) as error:
        print(f"measure_discriminator_nets: FAIL cannot read the layout or the delays: {error!r}")
        return 1

    # A coupling report that cannot be read fails the coupling limit alone, so the other checks still report
    failures = []
    try:
        coupling = read_coupling(args.coupling_report)
    except (OSError, ValueError, KeyError, TypeError, Unreadable) as error:
        coupling = None
        failures.append(f"no coupling figure: {error}")

    # Smallest spacing of each net to other signal wires on the same layer
    header = f"{'disc':>4} {'net':10} {'rule':20} {'length um':>9} {'space um':>8} {'at taper':>8}  neighbour"
    for corner in delays:
        header += f" {corner + ' rise/fall ns':>20}"
    print(header)
    for disc in range(DISCRIMINATORS):
        net = nets[disc]
        nearest = (math.inf, None, None)
        nearest_taper = (math.inf, None, None)
        for shape in net["shapes"]:
            if shape[0] not in spaced_layers:
                continue
            seen = set()
            for cell in cells_of(shape, args.search):
                for other_name, other in grid.get(cell, []):
                    if other_name == net["name"] or id(other) in seen or other[0] != shape[0]:
                        continue
                    seen.add(id(other))
                    distance = rect_distance(shape, other)
                    if shape[5]:
                        if distance < nearest_taper[0]:
                            nearest_taper = (distance, other_name, shape)
                    elif distance < nearest[0]:
                        nearest = (distance, other_name, shape)
        net["space"] = nearest
        net["space_taper"] = nearest_taper
        line = (f"{disc:>4} {net['name']:10} {net['rule']:20} {net['length']:9.1f} "
                f"{nearest[0]:8.3f} {nearest_taper[0]:8.3f}  {str(nearest[1]):10}")
        for corner in delays:
            rise, fall = delays[corner][disc][0:2]
            line += f" {rise:9.4f} {fall:9.4f}"
        print(line)

    # Spacing: twice the layer's minimum spacing on the double-spaced layers
    for disc in range(DISCRIMINATORS):
        distance, other, shape = nets[disc]["space"]
        if distance == math.inf:
            continue
        needed = 2 * layers[shape[0]]["spacing"]
        if distance < needed - 1e-6:
            failures.append(f"disc[{disc}] lies {distance:.3f} um from {other} on {shape[0]} at "
                            f"({shape[1]:.2f}, {shape[2]:.2f}), double spacing needs {needed:.2f} um")
    neighbours = sum(len(shapes) for shapes in grid.values())
    print(f"{neighbours} wire and via shapes lie within {args.search:g} um of the 36 nets' grid cells")
    if neighbours == 0:
        failures.append("no other wire was found near the nets, so the routing was not read")
    rules = sorted({nets[d]["rule"] for d in range(DISCRIMINATORS)})
    print(f"non-default rules on the 36 nets: {', '.join(rules)}")
    closest = min(range(DISCRIMINATORS), key=lambda d: nets[d]["space"][0])
    doubled = ", ".join(f"{layer} {2 * layers[layer]['spacing']:.2f}" for layer in spaced_layers)
    print(f"smallest spacing outside tapers: {nets[closest]['space'][0]:.3f} um (disc[{closest}]), "
          f"double spacing {doubled} um")

    # Lengths, reported only: calibration takes the fixed delay of each net
    all_lengths = [nets[d]["length"] for d in range(DISCRIMINATORS)]
    print(f"lengths: {min(all_lengths):.1f} to {max(all_lengths):.1f} um")

    # Coupling to every other signal net, against the net's own wire capacitance
    if coupling is not None:
        print(f"{'disc':>4} {'wire fF':>8} {'to discriminators fF':>21} {'to other nets fF':>17} {'share':>7}  largest")
        worst_share = (-1.0, None)
        for disc in range(DISCRIMINATORS):
            entry = coupling[disc]
            to_disc = sum(entry["discriminators"].values())
            to_other = sum(entry["switching"].values())
            share = 100.0 * (to_disc + to_other) / entry["total"] if entry["total"] > 0 else math.inf
            merged = {**entry["discriminators"], **entry["switching"]}
            largest = max(merged, key=merged.get) if merged else "-"
            largest_text = f"{largest} {merged[largest]:.3f} fF" if merged else "-"
            print(f"{disc:>4} {entry['total']:8.2f} {to_disc:21.2f} {to_other:17.2f} {share:6.2f}%  {largest_text}")
            if share > worst_share[0]:
                worst_share = (share, disc)
            if share > args.coupling:
                failures.append(f"disc[{disc}] couples {share:.2f}% of its {entry['total']:.1f} fF to other nets "
                                f"({to_disc:.2f} fF to discriminators, {to_other:.2f} fF to others, the largest "
                                f"{largest_text}), limit {args.coupling:g}%")
        print(f"largest coupling share: {worst_share[0]:.2f}% (disc[{worst_share[1]}]), limit {args.coupling:g}%")

    # Slew at the corner block's pins, which turns coupling into push-out
    for corner, table in delays.items():
        slews = {d: max(table[d][4:6]) for d in range(DISCRIMINATORS)}
        slowest = max(slews, key=slews.get)
        print(f"slew at the {corner} corner: up to {slews[slowest]:.4f} ns (disc[{slowest}]), limit {args.slew:g} ns")
        if slews[slowest] > args.slew:
            failures.append(f"disc[{slowest}] reaches the corner block with a slew of {slews[slowest]:.4f} ns "
                            f"at the {corner} corner, more than {args.slew:g} ns")
    if coupling is not None:
        push = max(sum({**coupling[d]["discriminators"], **coupling[d]["switching"]}.values()) / coupling[d]["total"]
                   * max(delays["slow"][d][4:6]) / 0.8 for d in range(DISCRIMINATORS))
        print(f"largest push-out estimate at the slow corner: {1000 * push:.1f} ps")

    # Delay from the pad's input to the pin: spread, change from slow to fast, fall against rise
    for corner, table in delays.items():
        for index, edge in enumerate(("rise", "fall")):
            values = [table[d][index] for d in range(DISCRIMINATORS)]
            print(f"pad to pin {edge} at the {corner} corner: {min(values):.4f} to {max(values):.4f} ns, "
                  f"spread {max(values) - min(values):.4f} ns")
    for index, edge in enumerate(("rise", "fall")):
        change = {d: delays["slow"][d][index] - delays["fast"][d][index] for d in range(DISCRIMINATORS)}
        low, high = min(change, key=change.get), max(change, key=change.get)
        spread = change[high] - change[low]
        print(f"slow to fast change of the {edge} delay: {change[low]:.4f} ns (disc[{low}]) to {change[high]:.4f} ns "
              f"(disc[{high}]), spread {spread:.4f} ns, limit {args.drift:g} ns")
        if spread > args.drift:
            failures.append(f"the {edge} delays change by {change[low]:.4f} (disc[{low}]) to {change[high]:.4f} ns "
                            f"(disc[{high}]) from the slow to the fast corner, {spread:.4f} ns apart, "
                            f"more than {args.drift:g} ns")
    for corner, table in delays.items():
        asymmetry = {d: table[d][1] - table[d][0] for d in range(DISCRIMINATORS)}
        low, high = min(asymmetry, key=asymmetry.get), max(asymmetry, key=asymmetry.get)
        spread = asymmetry[high] - asymmetry[low]
        print(f"fall less rise delay at the {corner} corner: {asymmetry[low]:.4f} to {asymmetry[high]:.4f} ns, "
              f"spread {spread:.4f} ns, limit {args.drift:g} ns")
        if spread > args.drift:
            failures.append(f"fall less rise delay spreads {spread:.4f} ns over the nets at the {corner} corner "
                            f"(disc[{low}] to disc[{high}]), more than {args.drift:g} ns")

    # Loads other than the corner block
    for disc in range(DISCRIMINATORS):
        extra = [f"{inst}/{pin}" for inst, pin in nets[disc]["loads"]
                 if inst not in (f"u_pad_disc_{disc}", "u_corner")]
        if not any(inst == "u_corner" and pin == f"disc[{disc}]" for inst, pin in nets[disc]["loads"]):
            failures.append(f"disc[{disc}] does not reach the corner block's pin disc[{disc}]")
        if extra:
            print(f"disc[{disc}] also loads {', '.join(extra)}")

    for failure in failures:
        print(f"measure_discriminator_nets: FAIL {failure}")
    if failures:
        return 1
    print("measure_discriminator_nets: PASS spacing, coupling and delay of the 36 discriminator nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
