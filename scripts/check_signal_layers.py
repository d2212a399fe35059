#!/usr/bin/env python3
"""Signal wires, vias and ports above the top signal layer of a routed DEF."""

import argparse
import sys
from collections import Counter

PAD_MASTER = "sg13g2_IOPad"
BOND_PAD = "bondpad_70x70"
SUPPLY_USES = ("POWER", "GROUND")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
LISTED_PER_NET = 10


class Unreadable(Exception):
    pass


def orient_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def orient_box(box, orient):
    x0, y0 = orient_point(box[0], box[1], orient)
    x1, y1 = orient_point(box[2], box[3], orient)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def shift(box, dx, dy):
    return (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)


def union(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def touches(a, b):
    across = min(a[2], b[2]) - max(a[0], b[0])
    along = min(a[3], b[3]) - max(a[1], b[1])
    return across >= 0 and along >= 0 and (across > 0 or along > 0)


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def read_lef(paths):
    lef = {"layers": [], "types": {}, "widths": {}, "vias": {}, "macros": {}, "sites": {}}
    block_starts = {"LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE"}
    plain_blocks = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        kind = name = layer = pin = None
        macro = None
        in_obs = False
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0].upper()
            if kind is None:
                if keyword in block_starts and len(words) > 1:
                    kind, name, layer = keyword, words[1], None
                    if kind == "LAYER" and name not in lef["types"]:
                        lef["layers"].append(name)
                        lef["types"][name] = None
                    elif kind == "VIA":
                        lef["vias"][name] = []
                    elif kind == "MACRO":
                        macro = {"size": None, "pins": {}}
                        lef["macros"][name] = macro
                        pin, in_obs = None, False
                elif keyword in plain_blocks:
                    kind, name = keyword, keyword
                continue
            if keyword == "END" and len(words) > 1 and words[1] == name and pin is None:
                kind = name = None
                continue
            try:
                if kind == "LAYER":
                    if keyword == "TYPE":
                        lef["types"][name] = words[1]
                    elif keyword == "WIDTH" and len(words) == 2 and name not in lef["widths"]:
                        lef["widths"][name] = float(words[1])
                elif kind == "VIA":
                    if keyword == "LAYER":
                        layer = words[1]
                    elif keyword in ("RECT", "POLYGON"):
                        values = [float(v) for v in words[1:] if v != "MASK"]
                        if keyword == "RECT" and words[1] == "MASK":
                            values = values[1:]
                        xs, ys = values[0::2], values[1::2]
                        lef["vias"][name].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                elif kind == "SITE" and keyword == "SIZE":
                    lef["sites"][name] = (float(words[1]), float(words[3]))
                elif kind == "MACRO":
                    if in_obs:
                        in_obs = words != ["END"]
                    elif pin is not None:
                        if keyword == "END" and len(words) > 1 and words[1] == pin:
                            pin = None
                        elif keyword == "LAYER":
                            layer = words[1]
                        elif keyword == "RECT":
                            values = [float(v) for v in words[1:] if v != "MASK"]
                            if words[1] == "MASK":
                                values = values[1:]
                            macro["pins"][pin].append((layer, tuple(values[:4])))
                    elif keyword == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif keyword == "PIN":
                        pin = words[1]
                        macro["pins"][pin] = []
                    elif keyword == "OBS":
                        in_obs = True
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
        if kind is not None:
            raise Unreadable(f"{path}: block {kind} {name} not closed")
    return lef


def def_sections(path):
    """Top-level lines, and the statements of each section as (line number, tokens)."""
    with open(path) as handle:
        section = None
        tokens, start = [], 0
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "END" and words[1:] == ["DESIGN"]:
                    yield "END", number, words
                    return
                if len(words) >= 2 and words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS",
                                                    "SPECIALNETS", "NETS", "REGIONS", "GROUPS", "BLOCKAGES",
                                                    "PINPROPERTIES", "FILLS", "SLOTS", "SCANCHAINS", "STYLES"):
                    section = words[0]
                    yield "SECTION", number, words
                else:
                    yield "LINE", number, words
                continue
            if words[0] == "END" and words[1:] == [section]:
                if tokens:
                    raise Unreadable(f"line {start}: statement in {section} not closed by ';'")
                yield "ENDSECTION", number, [section]
                section = None
                continue
            if section in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                if not tokens:
                    start = number
                for word in words:
                    if word == ";":
                        yield section, start, tokens
                        tokens = []
                        start = number
                    elif word.endswith(";") and not word.endswith("\\;"):
                        tokens.append(word[:-1])
                        yield section, start, tokens
                        tokens = []
                        start = number
                    else:
                        tokens.append(word)
    raise Unreadable("no END DESIGN line, the file is cut short")


def number_at(tokens, index, previous):
    word = tokens[index]
    return previous if word == "*" else int(word)


class Layout:
    def __init__(self, lef, top_layer):
        self.lef = lef
        order = [name for name in lef["layers"] if lef["types"][name] in ("ROUTING", "CUT")]
        if top_layer not in order:
            raise Unreadable(f"top signal layer {top_layer} is not a routing layer of the LEFs")
        self.rank = {name: rank for rank, name in enumerate(order)}
        self.top_rank = self.rank[top_layer]
        self.dbu = None
        self.die = None
        self.rows = []
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.placed = {}
        self.pins = []
        self.nets = {}
        self.counts = {}

    def above(self, layer):
        if layer not in self.rank:
            raise Unreadable(f"layer {layer} is not in the LEFs")
        return self.rank[layer] > self.top_rank

    def to_dbu(self, value):
        return round(value * self.dbu)

    def via(self, name):
        if name not in self.vias:
            if name not in self.lef["vias"] or not self.lef["vias"][name]:
                raise Unreadable(f"via {name} is defined neither in the DEF nor in the LEFs")
            self.vias[name] = [(layer, tuple(self.to_dbu(v) for v in box))
                               for layer, box in self.lef["vias"][name]]
        return self.vias[name]

    # VIAS and NONDEFAULTRULES

    def read_via(self, tokens):
        name = tokens[1]
        fields = {}
        shapes = []
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise Unreadable(f"via {name}: unexpected '{tokens[index]}'")
            key = tokens[index + 1]
            index += 2
            values = []
            while index < len(tokens) and tokens[index] != "+":
                values.append(tokens[index])
                index += 1
            if key == "RECT":
                numbers = [int(v) for v in values[1:] if v not in ("(", ")")]
                shapes.append((values[0], (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                           max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
            elif key == "POLYGON":
                numbers = [int(v) for v in values[1:] if v not in ("(", ")")]
                xs, ys = numbers[0::2], numbers[1::2]
                shapes.append((values[0], (min(xs), min(ys), max(xs), max(ys))))
            else:
                fields[key] = values
        if "VIARULE" in fields:
            bottom, cut, top = fields["LAYERS"]
            cut_w, cut_h = (int(v) for v in fields["CUTSIZE"])
            space_x, space_y = (int(v) for v in fields["CUTSPACING"])
            rows, columns = (int(v) for v in fields["ROWCOL"])
            enclosure = [int(v) for v in fields["ENCLOSURE"]]
            origin = [int(v) for v in fields.get("ORIGIN", ["0", "0"])]
            offset = [int(v) for v in fields.get("OFFSET", ["0", "0", "0", "0"])]
            half_w = (columns * cut_w + (columns - 1) * space_x) / 2
            half_h = (rows * cut_h + (rows - 1) * space_y) / 2
            cut_box = (-half_w, -half_h, half_w, half_h)
            for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset[0:2]), (cut, (0, 0), (0, 0)),
                                              (top, enclosure[2:4], offset[2:4])):
                box = (cut_box[0] - ex + ox, cut_box[1] - ey + oy, cut_box[2] + ex + ox, cut_box[3] + ey + oy)
                shapes.append((layer, shift(box, origin[0], origin[1])))
        if not shapes:
            raise Unreadable(f"via {name} has no shapes")
        self.vias[name] = shapes

    def read_rule(self, tokens):
        widths = {}
        for index, word in enumerate(tokens):
            if word == "LAYER" and index + 3 < len(tokens) and tokens[index + 2] == "WIDTH":
                widths[tokens[index + 1]] = int(tokens[index + 3])
        self.rules[tokens[1]] = widths

    # COMPONENTS and PINS

    def read_component(self, tokens):
        name, master = tokens[1], tokens[2]
        self.components[name] = master
        if not (master.startswith(PAD_MASTER) or master == BOND_PAD):
            return
        for index, word in enumerate(tokens):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                break
        else:
            raise Unreadable(f"{master} {name} is not placed")
        macro = self.lef["macros"].get(master)
        if macro is None or macro["size"] is None:
            raise Unreadable(f"no LEF size for {master}")
        outline = orient_box((0, 0, self.to_dbu(macro["size"][0]), self.to_dbu(macro["size"][1])), orient)
        dx, dy = x - outline[0], y - outline[1]
        pins = {}
        for pin, shapes in macro["pins"].items():
            pins[pin] = [(layer, shift(orient_box(tuple(self.to_dbu(v) for v in box), orient), dx, dy))
                         for layer, box in shapes]
        self.placed[name] = {"master": master, "box": shift(outline, dx, dy), "pins": pins}

    def read_pin(self, tokens):
        pin = {"name": tokens[1], "net": None, "use": "SIGNAL", "ports": [{"shapes": [], "place": None}]}
        index = 2
        keywords = {"NET": 1, "SPECIAL": 0, "DIRECTION": 1, "NETEXPR": 1, "SUPPLYSENSITIVITY": 1,
                    "GROUNDSENSITIVITY": 1, "USE": 1, "ANTENNAPINPARTIALMETALAREA": None,
                    "ANTENNAPINPARTIALMETALSIDEAREA": None, "ANTENNAPINPARTIALCUTAREA": None,
                    "ANTENNAPINDIFFAREA": None, "ANTENNAMODEL": 1, "ANTENNAPINGATEAREA": None,
                    "ANTENNAPINMAXAREACAR": None, "ANTENNAPINMAXSIDEAREACAR": None, "ANTENNAPINMAXCUTCAR": None}
        while index < len(tokens):
            if tokens[index] != "+":
                raise Unreadable(f"pin {pin['name']}: unexpected '{tokens[index]}'")
            key = tokens[index + 1]
            index += 2
            values = []
            while index < len(tokens) and tokens[index] != "+":
                values.append(tokens[index])
                index += 1
            port = pin["ports"][-1]
            if key == "NET":
                pin["net"] = values[0]
            elif key == "USE":
                pin["use"] = values[0]
            elif key == "PORT":
                pin["ports"].append({"shapes": [], "place": None})
            elif key in ("LAYER", "POLYGON"):
                numbers = [int(v) for v in values if v.lstrip("-").isdigit()]
                if key == "LAYER" and values[1:2] in (["MASK"], ["SPACING"], ["DESIGNRULEWIDTH"]):
                    numbers = numbers[1:]
                xs, ys = numbers[0::2], numbers[1::2]
                port["shapes"].append((values[0], (min(xs), min(ys), max(xs), max(ys))))
            elif key == "VIA":
                x, y = int(values[-3]), int(values[-2])
                for layer, box in self.via(values[0]):
                    port["shapes"].append((layer, shift(box, x, y)))
            elif key in ("PLACED", "FIXED", "COVER"):
                port["place"] = (int(values[1]), int(values[2]), values[4])
            elif key not in keywords:
                raise Unreadable(f"pin {pin['name']}: unknown keyword {key}")
        self.pins.append(pin)

    # NETS and SPECIALNETS

    def read_net(self, tokens, line, special):
        name = tokens[1]
        net = self.nets.get(name)
        if net is None:
            net = {"use": None, "connections": [], "shapes": [], "line": line, "counts": Counter()}
            self.nets[name] = net
        index = 2
        while index < len(tokens) and tokens[index] in ("(", "MUSTJOIN"):
            if tokens[index] == "MUSTJOIN":
                index += 1
            end = tokens.index(")", index)
            net["connections"].append((tokens[index + 1], tokens[index + 2]))
            index = end + 1
        rule = None
        wired = False
        while index < len(tokens):
            if tokens[index] != "+":
                raise Unreadable(f"net {name}: unexpected '{tokens[index]}'")
            key = tokens[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or (special and key == "SHIELD"):
                if key == "SHIELD":
                    index += 1
                index = self.read_wiring(net, tokens, index, special, rule)
                wired = True
                continue
            if special and key in ("RECT", "POLYGON"):
                layer = tokens[index]
                end = index + 1
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                numbers = [int(v) for v in tokens[index + 1:end] if v.lstrip("-").isdigit()]
                xs, ys = numbers[0::2], numbers[1::2]
                self.add_shape(net, "wire", layer, [layer], (min(xs), min(ys), max(xs), max(ys)))
                index = end
                continue
            if special and key == "VIA":
                end = index + 1
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                numbers = [int(v) for v in tokens[index + 1:end] if v.lstrip("-").isdigit()]
                for x, y in zip(numbers[0::2], numbers[1::2]):
                    self.add_via(net, tokens[index], None, x, y)
                index = end
                continue
            if key in ("VPIN", "SUBNET"):
                raise Unreadable(f"net {name}: {key} is not supported by this check")
            values = []
            while index < len(tokens) and tokens[index] != "+":
                values.append(tokens[index])
                index += 1
            if key == "USE":
                net["use"] = values[0]
            elif key == "NONDEFAULTRULE":
                if values[0] not in self.rules:
                    raise Unreadable(f"net {name}: non-default rule {values[0]} is not defined")
                rule = self.rules[values[0]]
                if wired:
                    raise Unreadable(f"net {name}: NONDEFAULTRULE after its wiring")
            elif key not in ("SHIELDNET", "SOURCE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "PATTERN",
                             "ESTCAP", "WEIGHT", "XTALK", "PROPERTY", "VOLTAGE", "SHAPE", "STYLE", "MASK"):
                raise Unreadable(f"net {name}: unknown keyword {key}")
        return net

    def width(self, layer, rule):
        if rule and layer in rule:
            return rule[layer]
        if layer not in self.lef["widths"]:
            raise Unreadable(f"no default width for layer {layer}")
        return self.to_dbu(self.lef["widths"][layer])

    # Every wire end is extended by half its width, special wiring included, so that no shape is
    # taken as smaller than drawn.
    def read_wiring(self, net, tokens, index, special, rule):
        layer = None
        width = 0
        last = None
        start_path = True
        while index < len(tokens):
            word = tokens[index]
            if start_path:
                layer = word
                if layer not in self.rank:
                    raise Unreadable(f"unknown layer {layer}")
                index += 1
                if special:
                    width = int(tokens[index])
                    index += 1
                else:
                    width = self.width(layer, rule)
                    while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                        if tokens[index] == "TAPER":
                            width = self.width(layer, None)
                            index += 1
                        elif tokens[index] == "TAPERRULE":
                            width = self.width(layer, self.rules.get(tokens[index + 1]))
                            index += 2
                        else:
                            index += 2
                last = None
                start_path = False
                continue
            if word == "+":
                if special and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                return index
            if word == "NEW":
                start_path = True
                index += 1
                continue
            if word == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = number_at(values, 0, last[0] if last else None)
                y = number_at(values, 1, last[1] if last else None)
                if x is None or y is None:
                    raise Unreadable("'*' without a previous point")
                extension = int(values[2]) if len(values) > 2 else 0
                if last is not None:
                    half = width / 2
                    reach = max(half, extension, last[2])
                    box = (min(x, last[0]) - reach, min(y, last[1]) - reach,
                           max(x, last[0]) + reach, max(y, last[1]) + reach)
                    if x != last[0] and y != last[1]:
                        raise Unreadable(f"diagonal wire on {layer} at ({x}, {y})")
                    self.add_shape(net, "wire", layer, [layer], box)
                last = (x, y, extension)
                index = end + 1
                continue
            if word == "MASK":
                index += 2
                continue
            if word == "RECT":
                values = [int(v) for v in tokens[index + 2:index + 6]]
                if tokens[index + 1] != "(" or tokens[index + 6] != ")" or last is None:
                    raise Unreadable(f"patch on {layer} not understood")
                self.add_shape(net, "wire", layer, [layer],
                               (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]))
                index += 7
                continue
            if word == "VIRTUAL":
                last = (int(tokens[index + 2]), int(tokens[index + 3]), 0)
                index += 5
                continue
            if last is None:
                raise Unreadable(f"via {word} without a point")
            index += 1
            orient = None
            if index < len(tokens) and tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            repeat = [(0, 0)]
            if index < len(tokens) and tokens[index] == "DO":
                columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                repeat = [(c * step_x, r * step_y) for c in range(columns) for r in range(rows)]
                index += 7
            for dx, dy in repeat:
                layers = self.add_via(net, word, orient, last[0] + dx, last[1] + dy)
            if layer == layers[0] or layer not in layers:
                layer = layers[-1]
            else:
                layer = layers[0]
            if not special:
                width = self.width(layer, rule)
        return index

    def add_via(self, net, name, orient, x, y):
        shapes = self.via(name)
        if orient:
            shapes = [(layer, orient_box(box, orient)) for layer, box in shapes]
        layers = sorted({layer for layer, _ in shapes}, key=lambda layer: self.rank.get(layer, -1))
        cuts = [layer for layer in layers if self.lef["types"].get(layer) == "CUT"] or layers
        box = shift(union([box for _, box in shapes]), x, y)
        self.add_shape(net, "via", "+".join(cuts), layers, box, name)
        return [layers[0], layers[-1]]

    def add_shape(self, net, kind, label, layers, box, via=None):
        net["counts"][(kind, label)] += 1
        if any(self.above(layer) for layer in layers):
            net["shapes"].append((kind, label, box, via))


def read_layout(path, lef, top_layer):
    layout = Layout(lef, top_layer)
    declared = {}
    found = Counter()
    for kind, line, words in def_sections(path):
        try:
            if kind == "LINE":
                if words[0] == "UNITS":
                    layout.dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(v) for v in words if v.lstrip("-").isdigit()]
                    layout.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    layout.rows.append(words)
            elif kind == "SECTION":
                declared[words[0]] = int(words[1])
            elif kind in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                if not words or words[0] != "-":
                    raise Unreadable("statement does not begin with '-'")
                if layout.dbu is None:
                    raise Unreadable("no UNITS line before the sections")
                found[kind] += 1
                if kind == "VIAS":
                    layout.read_via(words)
                elif kind == "NONDEFAULTRULES":
                    layout.read_rule(words)
                elif kind == "COMPONENTS":
                    layout.read_component(words)
                elif kind == "PINS":
                    layout.read_pin(words)
                else:
                    net = layout.read_net(words, line, kind == "SPECIALNETS")
                    net.setdefault("sections", set()).add(kind)
        except (IndexError, ValueError, KeyError) as error:
            raise Unreadable(f"{kind} statement from line {line} not understood ({error.__class__.__name__}: "
                             f"{' '.join(words[:8])} ...)")
        except Unreadable as error:
            raise Unreadable(f"{kind} statement from line {line}: {error}")
    for section in ("COMPONENTS", "NETS"):
        if not found[section]:
            raise Unreadable(f"no {section} section, or an empty one")
    for section, count in declared.items():
        if section in found and found[section] != count:
            raise Unreadable(f"{section} declares {count} statements, {found[section]} were read")
    if layout.die is None or not layout.rows:
        raise Unreadable("no DIEAREA or no ROW lines")
    return layout, declared


def micron(box, dbu):
    return f"({box[0] / dbu:.2f}, {box[1] / dbu:.2f}) ({box[2] / dbu:.2f}, {box[3] / dbu:.2f}) um"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top-layer", default="Metal5")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        layout, declared = read_layout(args.def_path, lef, args.top_layer)
    except (OSError, Unreadable) as error:
        print(f"check_signal_layers: FAIL cannot read the layout: {error}")
        return 1
    dbu = layout.dbu
    top = args.top_layer

    # Core from the rows
    boxes = []
    for row in layout.rows:
        site = lef["sites"].get(row[2])
        if site is None:
            print(f"check_signal_layers: FAIL no LEF size for row site {row[2]}")
            return 1
        x, y = int(row[3]), int(row[4])
        across, up, step_x, step_y = int(row[7]), int(row[9]), int(row[11]), int(row[12])
        boxes.append((x, y, x + (across - 1) * step_x + layout.to_dbu(site[0]),
                      y + (up - 1) * step_y + layout.to_dbu(site[1])))
    core = union(boxes)

    # Inner edge of the pad ring: the pads' core-side edges, or the core where that reaches further
    pads = {name: cell for name, cell in layout.placed.items() if cell["master"].startswith(PAD_MASTER)}
    bonds = {name: cell for name, cell in layout.placed.items() if cell["master"] == BOND_PAD}
    sides = {
        "west": [c["box"][2] for c in pads.values() if c["box"][2] <= core[0]],
        "south": [c["box"][3] for c in pads.values() if c["box"][3] <= core[1]],
        "east": [c["box"][0] for c in pads.values() if c["box"][0] >= core[2]],
        "north": [c["box"][1] for c in pads.values() if c["box"][1] >= core[3]],
    }
    for side, edges in sides.items():
        if not edges:
            print(f"check_signal_layers: FAIL no pad cell on the {side} side of the core")
            return 1
    inner = (min(max(sides["west"]), core[0]), min(max(sides["south"]), core[1]),
             max(min(sides["east"]), core[2]), max(min(sides["north"]), core[3]))

    # Supplies, and the pad nets. A pad cell's bond-side pin is the one whose LEF shapes reach above
    # the top signal layer, so a net on a pad cell's core-side pin never counts as a pad net.
    supplies = {name for name, net in layout.nets.items() if net["use"] in SUPPLY_USES}
    supplies |= {pin["net"] for pin in layout.pins if pin["use"] in SUPPLY_USES}
    bond_pins = {}
    for name, net in layout.nets.items():
        for component, pin in net["connections"]:
            cell = pads.get(component)
            if cell and any(layout.above(layer) for layer, _ in cell["pins"].get(pin, [])):
                bond_pins.setdefault(name, []).append((component, pin))

    def where(box, net=None):
        reasons = []
        if net is not None and net not in bond_pins:
            reasons.append("net has no pad cell bond-side pin")
        if overlaps(box, core):
            reasons.append("inside the core")
        elif overlaps(box, inner):
            reasons.append("between the pad ring and the core")
        elif not contains(layout.die, box):
            reasons.append("outside the die")
        return ", ".join(reasons)

    violations = {}
    allowed = Counter()
    checked = [name for name in layout.nets if name not in supplies]
    counts = Counter()
    for name in checked:
        net = layout.nets[name]
        counts.update(net["counts"])
        for kind, label, box, via in net["shapes"]:
            reason = where(box, name)
            text = f"{kind} {label}" + (f" ({via})" if via else "")
            if reason:
                violations.setdefault(name, []).append(f"{text} {micron(box, dbu)}: {reason}")
            else:
                allowed[(kind, label)] += 1

    # Port shapes above the top signal layer
    bonds_of = {}
    for name, net in layout.nets.items():
        for component, _ in net["connections"]:
            if component in bonds:
                bonds_of.setdefault(name, []).append(component)
    ports_allowed = 0
    for pin in layout.pins:
        if pin["net"] in supplies or pin["use"] in SUPPLY_USES:
            continue
        for port in pin["ports"]:
            for layer, box in port["shapes"]:
                if not layout.above(layer):
                    continue
                if port["place"] is None:
                    violations.setdefault(pin["net"], []).append(f"port {pin['name']} on {layer} is not placed")
                    continue
                x, y, orient = port["place"]
                box = shift(orient_box(box, orient), x, y)
                reason = where(box, pin["net"])
                if not reason and bonds and not any(contains(bonds[b]["box"], box)
                                                    for b in bonds_of.get(pin["net"], [])):
                    reason = "not on a bond pad of its net"
                if reason:
                    violations.setdefault(pin["net"], []).append(
                        f"port {pin['name']} {layer} {micron(box, dbu)}: {reason}")
                else:
                    ports_allowed += 1

    # Bond pads against their pad cells
    bonded = 0
    if bonds:
        for name, components in bonds_of.items():
            if name in supplies:
                continue
            for component in components:
                box = bonds[component]["box"]
                reason = where(box)
                if name not in bond_pins:
                    reason = reason or "bond pad on a net without a pad cell bond-side pin"
                elif not any(touches(box, shape) for pad, pin in bond_pins[name]
                             for layer, shape in pads[pad]["pins"][pin] if layout.above(layer)):
                    reason = reason or "bond pad does not abut its pad cell's bond-side pin"
                if reason:
                    violations.setdefault(name, []).append(f"bond pad {component} {micron(box, dbu)}: {reason}")
                else:
                    bonded += 1
        for name in bond_pins:
            if name not in supplies and len(bonds_of.get(name, [])) != 1:
                violations.setdefault(name, []).append(
                    f"pad net has {len(bonds_of.get(name, []))} bond pads, expected exactly one")
    bonds_signal = {b for name, components in bonds_of.items() if name not in supplies for b in components}
    bonds_free = [b for b in bonds if b not in bonds_signal]
    for component in bonds_free:
        reason = where(bonds[component]["box"])
        if reason:
            violations.setdefault("(no net)", []).append(
                f"bond pad {component} {micron(bonds[component]['box'], dbu)}: {reason}")

    # Report
    special = sum(1 for name in checked if "SPECIALNETS" in layout.nets[name]["sections"])
    print(f"layout            {args.def_path}")
    print(f"core (rows)       {micron(core, dbu)}")
    print(f"pad ring inside   {micron(inner, dbu)}, die {micron(layout.die, dbu)}")
    print(f"nets checked      {len(checked)} ({declared.get('NETS', 0)} in NETS, {special} signal nets in "
          f"SPECIALNETS); {len(supplies)} supply nets left out")
    for kind in ("wire", "via"):
        labels = sorted({label for k, label in counts if k == kind},
                        key=lambda label: layout.rank.get(label.split("+")[0], 99))
        print(f"{kind + 's':17} " + ", ".join(f"{label} {counts[(kind, label)]}" for label in labels))
    detail = ", ".join(f"{kind} {label} {n}" for (kind, label), n in sorted(allowed.items()))
    print(f"above {top:11} {sum(allowed.values())} wires and vias on pad-to-bond-pad nets in the pad ring"
          + (f" ({detail})" if detail else ""))
    print(f"ports above {top:5} {ports_allowed} on the bond pads of {len(bond_pins)} pad nets")
    if bonds:
        print(f"bond pads         {len(bonds)}: {bonded} abut their pad cell's bond-side pin on the same net, "
              f"{len(bonds_free)} on supply nets or none (position checked only)")
    else:
        print("bond pads         none in the layout")

    listed = 0
    for name in sorted(violations):
        for message in violations[name][:LISTED_PER_NET]:
            print(f"FAIL {name} {message}")
        if len(violations[name]) > LISTED_PER_NET:
            print(f"FAIL {name} and {len(violations[name]) - LISTED_PER_NET} more")
        listed += len(violations[name])
    if violations:
        nets = f"{len(violations)} net" + ("s" if len(violations) > 1 else "")
        print(f"check_signal_layers: FAIL {listed} findings above {top} or at the bond pads on {nets}")
        return 1
    print(f"check_signal_layers: PASS no signal wire, via or port above {top} outside the pad ring")
    return 0


if __name__ == "__main__":
    sys.exit(main())
