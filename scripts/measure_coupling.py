#!/usr/bin/env python3
"""Coupling of the discriminator nets to other signal nets, from field solutions of sections across their wiring."""

import argparse
import json
import multiprocessing
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

import klayout.db as db
import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))

DISCRIMINATORS = 36
NM = 1000
QUANTUM = 5
INDEX_CELL = 20 * NM
DEFAULT_WINDOW_UM = 10.0

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
MODELLED = METALS + CUTS

# Vertical order, for shapes that touch the target through a cut
LEVEL = {name: index for index, name in enumerate(
    ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
     "TopVia2", "TopMetal2"])}

# Fill datatype and GDS layer of each metal
FILL_DATATYPE = 22
GDS_METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126,
              "TopMetal2": 134}

SUPPLY_NETS = {"vdd", "vss", "iovdd", "iovss"}

GROUND, SIGNAL, FLOATING, UNMODELLED = "ground", "signal", "floating", "unmodelled"


class Unreadable(Exception):
    pass


def nm(value):
    return int(round(float(value) * NM))


# LEF

def lef_tokens(path):
    with open(path) as lef:
        for line in lef:
            line = line.split("#", 1)[0]
            for token in line.replace(";", " ; ").split():
                yield token


def skip_statement(tokens):
    for token in tokens:
        if token == ";":
            return


def read_geometry(tokens, first, shapes, vias):
    """LAYER, RECT, POLYGON and VIA statements up to the END of a PORT or OBS; shapes in nm."""
    layer = None
    token = first
    while True:
        if token == "END":
            return
        words = [token]
        for word in tokens:
            if word == ";":
                break
            words.append(word)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            values = [w for w in words[1:] if w != "ITERATE"]
            if values[0] == "MASK":
                values = values[2:]
            points = [(nm(values[i]), nm(values[i + 1])) for i in range(0, len(values) - 1, 2)]
            if words[0] == "RECT":
                (x1, y1), (x2, y2) = points[:2]
                shapes.append((layer, [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))], True))
            else:
                shapes.append((layer, points, False))
        elif words[0] == "VIA":
            values = words[1:]
            if values[0] == "MASK":
                values = values[2:]
            x, y, name = nm(values[0]), nm(values[1]), values[2]
            if name not in vias:
                raise Unreadable(f"via {name} in a macro is in no LEF")
            for via_layer, (x1, y1, x2, y2) in vias[name]:
                shapes.append((via_layer, [(x + x1, y + y1), (x + x2, y + y2)], True))
        token = next(tokens)


def read_lefs(paths):
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            kind = re.search(r"^\s*TYPE\s+(\S+)", body, re.M)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            layers[match.group(1)] = {"type": kind.group(1) if kind else "",
                                      "width": nm(width.group(1)) if width else 0}
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            shapes = []
            layer = None
            for line in match.group(2).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    x1, y1, x2, y2 = (nm(v) for v in words[1:5])
                    shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            vias[match.group(1)] = shapes

    for path in paths:
        tokens = lef_tokens(path)
        for token in tokens:
            if token == "PROPERTYDEFINITIONS":
                for word in tokens:
                    if word == "END" and next(tokens) == "PROPERTYDEFINITIONS":
                        break
                continue
            if token != "MACRO":
                continue
            name = next(tokens)
            macro = {"size": (0, 0), "origin": (0, 0), "pins": {}, "obs": []}
            for word in tokens:
                if word == "END":
                    if next(tokens) == name:
                        break
                    continue
                if word == "SIZE":
                    width, _, height = next(tokens), next(tokens), next(tokens)
                    macro["size"] = (nm(width), nm(height))
                    skip_statement(tokens)
                elif word == "ORIGIN":
                    macro["origin"] = (nm(next(tokens)), nm(next(tokens)))
                    skip_statement(tokens)
                elif word == "PIN":
                    pin = next(tokens)
                    entry = {"use": "SIGNAL", "shapes": []}
                    for item in tokens:
                        if item == "END":
                            if next(tokens) == pin:
                                break
                            raise Unreadable(f"{path}: pin {pin} of {name} is not closed")
                        if item == "USE":
                            entry["use"] = next(tokens)
                            skip_statement(tokens)
                        elif item == "PORT":
                            read_geometry(tokens, next(tokens), entry["shapes"], vias)
                        else:
                            skip_statement(tokens)
                    macro["pins"][pin] = entry
                elif word == "OBS":
                    read_geometry(tokens, next(tokens), macro["obs"], vias)
                else:
                    skip_statement(tokens)
            macros[name] = macro
    return layers, vias, macros


# DEF

def orient_point(orient, x, y, width, height):
    """Cell coordinates to placed coordinates relative to the placement point."""
    return {
        "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def def_sections(path):
    """Statements of each DEF section, as token lists."""
    sections = defaultdict(list)
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                elif words[0] in ("UNITS", "DIEAREA"):
                    sections[words[0]].append(words)
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                statement = []
                continue
            # Net routing stays text until it is needed
            if section == "NETS":
                statement.append(line)
            else:
                statement.extend(words)
            if words[-1] == ";":
                sections[section].append("".join(statement) if section == "NETS" else statement)
                statement = []
    return sections


def def_via(words, dbu):
    """Shapes of a via of the DEF VIAS section."""
    name = words[1]
    shapes = []
    fields = {}
    position = 2
    while position < len(words):
        if words[position] == "+":
            key = words[position + 1]
            values = []
            position += 2
            while position < len(words) and words[position] not in ("+", ";"):
                values.append(words[position])
                position += 1
            if key in ("RECT", "POLYGON"):
                layer = values[0]
                numbers = [int(v) for v in values[1:] if v not in ("(", ")") and not v.startswith("MASK")]
                xs, ys = numbers[0::2], numbers[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                if key == "POLYGON" and len(xs) != 4:
                    raise Unreadable(f"via {name} has a polygon")
            else:
                fields[key] = values
        else:
            position += 1
    if "VIARULE" in fields:
        if "PATTERN" in fields:
            raise Unreadable(f"via {name} has a cut pattern")
        cut_w, cut_h = (int(v) for v in fields["CUTSIZE"])
        space_x, space_y = (int(v) for v in fields["CUTSPACING"])
        rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
        bottom, cut, top = fields["LAYERS"]
        enclosure = [int(v) for v in fields["ENCLOSURE"]]
        origin = [int(v) for v in fields.get("ORIGIN", ["0", "0"])]
        offset = [int(v) for v in fields.get("OFFSET", ["0", "0", "0", "0"])]
        array_w = columns * cut_w + (columns - 1) * space_x
        array_h = rows * cut_h + (rows - 1) * space_y
        ox, oy = origin
        for layer, (ex, ey), (dx, dy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            shapes.append((layer, (ox + dx - array_w // 2 - ex, oy + dy - array_h // 2 - ey,
                                   ox + dx + array_w - array_w // 2 + ex, oy + dy + array_h - array_h // 2 + ey)))
        for row in range(rows):
            for column in range(columns):
                x = ox - array_w // 2 + column * (cut_w + space_x)
                y = oy - array_h // 2 + row * (cut_h + space_y)
                shapes.append((cut, (x, y, x + cut_w, y + cut_h)))
    scale = NM / dbu
    return name, [(layer, tuple(int(round(v * scale)) for v in box)) for layer, box in shapes]


def routing_shapes(words, start, layers, vias, widths, special, scale):
    """Wire and via rectangles of a net's routing, in nm, and the centre-line length of the wires."""
    shapes = []
    segments = []
    position = start
    layer = None
    point = None
    width = 0
    count = len(words)
    while position < count:
        token = words[position]
        if token == "+":
            keyword = words[position + 1]
            position += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                token = "NEW"
                position -= 1
            elif keyword == "RECT" and special:
                layer = words[position]
                x1, y1, x2, y2 = (int(words[position + i]) for i in (2, 3, 6, 7))
                shapes.append((layer, (min(x1, x2) * scale, min(y1, y2) * scale, max(x1, x2) * scale,
                                       max(y1, y2) * scale)))
                position += 9
                continue
            elif keyword == "POLYGON":
                raise Unreadable(f"polygon in the routing of {words[1]}")
            else:
                if keyword in ("SHAPE", "MASK", "STYLE", "USE", "WEIGHT", "SOURCE", "NONDEFAULTRULE", "PROPERTY"):
                    position += 1
                continue
        if token == "NEW":
            layer = words[position + 1]
            position += 2
            point = None
            if special:
                width = int(words[position]) * scale
                position += 1
            else:
                width = widths.get(layer) or layers[layer]["width"]
            continue
        if token == "TAPER":
            width = layers[layer]["width"]
            position += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            if token == "TAPERRULE":
                width = layers[layer]["width"]
            position += 2
        elif token == "VIRTUAL":
            point = (int(words[position + 2]) * scale, int(words[position + 3]) * scale)
            position += 5
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(words[position + i]) * scale for i in (2, 3, 4, 5))
            shapes.append((layer, (point[0] + min(dx1, dx2), point[1] + min(dy1, dy2),
                                   point[0] + max(dx1, dx2), point[1] + max(dy1, dy2))))
            position += 7
        elif token == "(":
            closing = words.index(")", position)
            values = words[position + 1:closing]
            x = point[0] if values[0] == "*" else int(values[0]) * scale
            y = point[1] if values[1] == "*" else int(values[1]) * scale
            if point is not None:
                half = width // 2
                if len(values) > 2:
                    end = int(values[2]) * scale
                else:
                    end = 0 if special else half
                x1, x2 = sorted((point[0], x))
                y1, y2 = sorted((point[1], y))
                if x1 == x2:
                    shapes.append((layer, (x1 - half, y1 - end, x2 + half, y2 + end)))
                elif y1 == y2:
                    shapes.append((layer, (x1 - end, y1 - half, x2 + end, y2 + half)))
                else:
                    raise Unreadable(f"diagonal wire in {words[1]}")
                segments.append((layer, (point[0], point[1], x, y)))
            point = (x, y)
            position = closing + 1
        elif token == ";":
            position += 1
        elif token in ("DO",):
            raise Unreadable(f"via array in {words[1]}")
        else:
            if token not in vias:
                raise Unreadable(f"via {token} of net {words[1]} is in neither the LEF nor the DEF")
            if position + 1 < count and words[position + 1] == "DO":
                columns, rows = int(words[position + 2]), int(words[position + 4])
                step_x, step_y = int(words[position + 6]) * scale, int(words[position + 7]) * scale
                position += 8
            else:
                columns, rows, step_x, step_y = 1, 1, 0, 0
                position += 1
            for column in range(columns):
                for row in range(rows):
                    x0, y0 = point[0] + column * step_x, point[1] + row * step_y
                    for via_layer, (x1, y1, x2, y2) in vias[token]:
                        shapes.append((via_layer, (x0 + x1, y0 + y1, x0 + x2, y0 + y2)))
    return shapes, segments


def connections(words):
    """(instance, pin) pairs of a net statement."""
    found = []
    position = 2
    while position < len(words) and words[position] == "(":
        found.append((words[position + 1], words[position + 2]))
        position = words.index(")", position) + 1
    return found


def routing_start(words):
    for position, word in enumerate(words):
        if word == "+" and position + 1 < len(words) and words[position + 1] in ("ROUTED", "FIXED", "COVER",
                                                                                   "NOSHIELD"):
            return position
    return None


# Spatial index

class Index:
    def __init__(self):
        self.cells = defaultdict(list)
        self.shapes = []

    def add(self, layer, box, kind, key):
        number = len(self.shapes)
        self.shapes.append((layer, box, kind, key))
        for ix in range(box[0] // INDEX_CELL, box[2] // INDEX_CELL + 1):
            for iy in range(box[1] // INDEX_CELL, box[3] // INDEX_CELL + 1):
                self.cells[(ix, iy)].append(number)

    def query(self, box):
        found = set()
        for ix in range(box[0] // INDEX_CELL, box[2] // INDEX_CELL + 1):
            for iy in range(box[1] // INDEX_CELL, box[3] // INDEX_CELL + 1):
                found.update(self.cells.get((ix, iy), ()))
        return found


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def rectangles(points):
    """Rectangles of a rectilinear polygon, or None for any other polygon."""
    polygon = db.Polygon([db.Point(x, y) for x, y in points])
    if not polygon.is_rectilinear():
        return None
    return [(box.left, box.bottom, box.right, box.top) for box in
            (piece.bbox() for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids))]


def pieces_of(boxes):
    """Disjoint rectangles that cover the union of a net's shapes on one layer, cut in whichever direction
    leaves fewer pieces."""
    region = db.Region()
    for box in boxes:
        region.insert(db.Box(*box))
    found = []
    for polygon in region.merged().each():
        best = None
        for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
            parts = [part.bbox() for part in polygon.decompose_trapezoids(mode)]
            if best is None or len(parts) < len(best):
                best = parts
        found.extend((box.left, box.bottom, box.right, box.top) for box in best)
    return found


# Layout

def read_layout(args, window):
    layers, vias, macros = read_lefs(args.lef)
    missing = [name for name in MODELLED if name not in layers]
    if missing:
        raise Unreadable(f"the LEFs define no layer {', '.join(missing)}")
    sections = def_sections(args.def_path)
    dbu = int(sections["UNITS"][0][3])
    scale = NM // dbu
    if scale * dbu != NM:
        raise Unreadable(f"DEF units of {dbu} per um")
    for words in sections["VIAS"]:
        name, shapes = def_via(words, dbu)
        vias[name] = shapes

    rule_widths = {}
    for words in sections["NONDEFAULTRULES"]:
        widths = {}
        for position, word in enumerate(words):
            if word == "LAYER" and "WIDTH" in words[position:position + 4]:
                widths[words[position + 1]] = int(words[position + 3]) * scale
        rule_widths[words[1]] = widths

    # Discriminator nets by the pad that drives them
    wanted = set(args.discriminators)
    nets = {}
    disc_nets = {}
    for text in sections["NETS"]:
        header = text.split(" + ", 1)[0].split()
        name = header[1]
        pins = connections(header)
        nets[name] = (pins, text)
        for instance, pin in pins:
            match = re.fullmatch(r"u_pad_disc_(\d+)", instance)
            if match and pin == "p2c" and int(match.group(1)) in wanted:
                disc_nets[int(match.group(1))] = name
    absent = sorted(wanted - set(disc_nets))
    if absent:
        raise Unreadable(f"no net from the pad of disc{absent}")

    def net_shapes(text):
        if "ROUTED" not in text and "FIXED" not in text and "COVER" not in text:
            return [], []
        words = text.split()
        start = routing_start(words)
        if start is None:
            return [], []
        widths = {}
        if "NONDEFAULTRULE" in words[:start]:
            widths = rule_widths.get(words[words.index("NONDEFAULTRULE") + 1], {})
        return routing_shapes(words, start, layers, vias, widths, False, scale)

    own = {}
    for disc, name in disc_nets.items():
        shapes, segments = net_shapes(nets[name][1])
        if not shapes:
            raise Unreadable(f"the net {name} of disc[{disc}] has no routing")
        own[disc] = {"name": name, "shapes": shapes, "segments": segments,
                     "length": sum(abs(c[2] - c[0]) + abs(c[3] - c[1]) for _, c in segments)}

    # Area around the discriminator wiring, in index cells
    reach = int(window * NM) + 2 * INDEX_CELL
    area = set()
    for entry in own.values():
        for _, box in entry["shapes"]:
            grown = grow(box, reach)
            for ix in range(grown[0] // INDEX_CELL, grown[2] // INDEX_CELL + 1):
                for iy in range(grown[1] // INDEX_CELL, grown[3] // INDEX_CELL + 1):
                    area.add((ix, iy))

    def near(box):
        for ix in range(box[0] // INDEX_CELL, box[2] // INDEX_CELL + 1):
            for iy in range(box[1] // INDEX_CELL, box[3] // INDEX_CELL + 1):
                if (ix, iy) in area:
                    return True
        return False

    index = Index()

    def add(layer, box, kind, key):
        if not near(box):
            return
        if layer not in MODELLED:
            index.add(layer, box, UNMODELLED, f"a shape on {layer}, which the solver does not model")
        else:
            index.add(layer, box, kind, key)

    # Regular nets
    pin_net = {}
    for name, (pins, text) in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = name
        for layer, box in net_shapes(text)[0]:
            add(layer, box, SIGNAL, name)

    # Special nets: supplies are ground, the pads' signal wiring keeps its net
    for words in sections["SPECIALNETS"]:
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        supply = use in ("POWER", "GROUND") or name.rsplit(".", 1)[-1].split("_")[0] in SUPPLY_NETS
        kind, key = (GROUND, "@ground") if supply else (SIGNAL, name)
        for instance, pin in connections(words):
            if instance != "*" and instance != "PIN":
                pin_net.setdefault((instance, pin), None if supply else name)
        start = routing_start(words)
        if start is not None:
            for layer, box in routing_shapes(words, start, layers, vias, {}, True, scale)[0]:
                add(layer, box, kind, key)

    # Instances: pins take the net connected to them, supply and open pins and obstructions are ground
    for words in sections["COMPONENTS"]:
        instance, master = words[1], words[2]
        if "FIXED" in words or "PLACED" in words or "COVER" in words:
            at = next(i for i, w in enumerate(words) if w in ("FIXED", "PLACED", "COVER"))
            x0, y0, orient = int(words[at + 2]) * scale, int(words[at + 3]) * scale, words[at + 5]
        else:
            continue
        if master not in macros:
            probe = (x0, y0, x0 + 1, y0 + 1)
            if near(grow(probe, 1000 * NM)):
                index.add("?", grow(probe, 0), UNMODELLED, f"instance {instance} of {master}, a cell in no LEF")
            continue
        macro = macros[master]
        width, height = macro["size"]
        extent = (x0, y0, x0 + max(width, height), y0 + max(width, height))
        if not near(extent):
            continue
        ox, oy = macro["origin"]

        def place(points):
            moved = [orient_point(orient, x + ox, y + oy, width, height) for x, y in points]
            return [(x0 + x, y0 + y) for x, y in moved]

        signal_boxes = defaultdict(list)
        for pin, entry in macro["pins"].items():
            net = pin_net.get((instance, pin))
            supply = entry["use"] in ("POWER", "GROUND") or net is None
            kind, key = (GROUND, "@ground") if supply else (SIGNAL, net)
            for layer, points, is_box in entry["shapes"]:
                placed = place(points)
                boxes = [(min(p[0] for p in placed), min(p[1] for p in placed), max(p[0] for p in placed),
                          max(p[1] for p in placed))] if is_box else rectangles(placed)
                if boxes is None:
                    xs, ys = [p[0] for p in placed], [p[1] for p in placed]
                    add(layer, (min(xs), min(ys), max(xs), max(ys)), UNMODELLED,
                        f"a non-rectilinear pin of {instance}/{pin}")
                    continue
                for box in boxes:
                    add(layer, box, kind, key)
                    if kind == SIGNAL:
                        signal_boxes[layer].append(box)
        for layer, points, is_box in macro["obs"]:
            placed = place(points)
            boxes = [(min(p[0] for p in placed), min(p[1] for p in placed), max(p[0] for p in placed),
                      max(p[1] for p in placed))] if is_box else rectangles(placed)
            if boxes is None:
                xs, ys = [p[0] for p in placed], [p[1] for p in placed]
                add(layer, (min(xs), min(ys), max(xs), max(ys)), UNMODELLED,
                    f"a non-rectilinear obstruction of {instance}")
                continue
            for box in boxes:
                add(layer, box, GROUND, "@ground")

    # Top-level pins
    for words in sections["PINS"]:
        net = words[words.index("NET") + 1] if "NET" in words else None
        special = "SPECIAL" in words and "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND")
        kind, key = (GROUND, "@ground") if special or net is None else (SIGNAL, net)
        position = 0
        port = []
        while position < len(words):
            if words[position] == "LAYER":
                layer = words[position + 1]
                at = position + 2
                if words[at] == "MASK":
                    at += 2
                x1, y1, x2, y2 = (int(words[at + i]) * scale for i in (1, 2, 5, 6))
                port.append((layer, (x1, y1, x2, y2)))
            elif words[position] in ("FIXED", "PLACED", "COVER"):
                x0, y0, orient = int(words[position + 2]) * scale, int(words[position + 3]) * scale, words[position + 5]
                for layer, (x1, y1, x2, y2) in port:
                    corners = [orient_point(orient, x, y, 0, 0) for x, y in ((x1, y1), (x2, y2))]
                    xs, ys = [x0 + c[0] for c in corners], [y0 + c[1] for c in corners]
                    add(layer, (min(xs), min(ys), max(xs), max(ys)), kind, key)
                port = []
            position += 1

    return layers, own, index, area, disc_nets


def subtract(boxes, holes):
    region = db.Region()
    for box in boxes:
        region.insert(db.Box(*box))
    cut = db.Region()
    for hole in holes:
        cut.insert(db.Box(*hole))
    found = []
    for polygon in (region - cut).each():
        for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            box = part.bbox()
            found.append((box.left, box.bottom, box.right, box.top))
    return found


def read_fill(gds_path, index, area):
    """Floating fill shapes of the GDS near the discriminator wiring, one key per polygon."""
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    scale = layout.dbu * NM
    region = db.Region()
    for ix, iy in area:
        region.insert(db.Box(int(ix * INDEX_CELL / scale), int(iy * INDEX_CELL / scale),
                             int((ix + 1) * INDEX_CELL / scale), int((iy + 1) * INDEX_CELL / scale)))
    region.merge()
    count = 0
    for name, number in GDS_METALS.items():
        layer = layout.find_layer(number, FILL_DATATYPE)
        if layer is None:
            continue
        shapes = db.Region(top.begin_shapes_rec_touching(layer, region.bbox())).interacting(region)
        for polygon in shapes.each():
            points = [(int(round(p.x * scale)), int(round(p.y * scale))) for p in polygon.each_point_hull()]
            if polygon.holes():
                box = polygon.bbox()
                index.add(name, (int(box.left * scale), int(box.bottom * scale), int(box.right * scale),
                                 int(box.top * scale)), UNMODELLED, f"a fill shape with a hole on {name}")
                continue
            boxes = rectangles(points)
            if boxes is None:
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                index.add(name, (min(xs), min(ys), max(xs), max(ys)), UNMODELLED,
                          f"a non-rectilinear fill shape on {name}")
                continue
            key = f"fill{count}"
            count += 1
            for box in boxes:
                index.add(name, box, FLOATING, key)
    return count


# Sections

def merge_intervals(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


# Spacing and width that the solver accepts, in nm, filled in from its stack
RULES = {"gap": 180, "same": {}, "width": {}}


def limit_between(layer, other):
    if layer == other:
        return max(RULES["gap"], RULES["same"].get(layer, 0))
    if abs(LEVEL[layer] - LEVEL[other]) == 1:
        return RULES["gap"]
    return None


def too_close(first, second):
    """True when two section rectangles (class, key, layer, low, high) stand closer than the solver takes."""
    limit = limit_between(first[2], second[2])
    if limit is None:
        return False
    return second[3] - first[4] < limit and first[3] - second[4] < limit


def assemble(piece_layer, a1, a2, active, shapes, net_name, window):
    """One section: conductors as (class, key, layer, low, high) in nm, or a reason it cannot be solved.
    Classes: T target, S rest of its own net, N another signal net, G ground, F floating fill."""
    low_edge, high_edge = a1 - window, a2 + window
    target = ("T", "target", piece_layer, a1, a2)
    grouped = defaultdict(list)
    for number, (b1, b2) in active.items():
        layer, _, kind, key = shapes[number]
        c1, c2 = max(b1, low_edge), min(b2, high_edge)
        if c2 <= c1:
            continue
        if kind == UNMODELLED:
            return None, key
        if key == net_name:
            grouped[("S", "self", layer)].append((c1, c2))
        elif kind == GROUND:
            grouped[("G", "@ground", layer)].append((c1, c2))
        elif kind == FLOATING:
            grouped[("F", key, layer)].append((c1, c2))
        else:
            grouped[("N", key, layer)].append((c1, c2))
    items = []
    for (cls, key, layer), intervals in grouped.items():
        for low, high in merge_intervals(intervals):
            items.append((cls, key, layer, low, high))

    # Own shapes that touch the target are the target; it is cut from its own sections
    items = [item for item in items if not (item[0] == "S" and too_close(item, target))]
    drawn = [target] + [item for item in items if item[0] in ("S", "N")]
    for i, first in enumerate(drawn):
        for second in drawn[i + 1:]:
            if first[1] != second[1] and too_close(first, second) and "N" in (first[0], second[0]):
                other = second if second[0] == "N" else first
                name = {"T": "the net", "S": "the net"}.get(first[0], first[1])
                return None, f"{other[1]} on {other[2]} stands closer to {name} on {first[2]} than the solver takes"

    # Ground gives way to drawn signals, fill to everything else
    conductors = list(drawn)
    for item in items:
        if item[0] != "G":
            continue
        parts = [(item[3], item[4])]
        for other in drawn:
            limit = limit_between(item[2], other[2])
            if limit is None:
                continue
            hole_low, hole_high = other[3] - limit, other[4] + limit
            parts = [piece for low, high in parts for piece in
                     ((low, min(high, hole_low)), (max(low, hole_high), high)) if piece[1] > piece[0]]
        conductors.extend(("G", "@ground", item[2], low, high) for low, high in parts)
    for item in items:
        if item[0] == "F" and not any(too_close(item, other) for other in conductors):
            conductors.append(item)
    return [item for item in conductors
            if item[4] - item[3] >= RULES["width"].get(item[2], 0) or item[0] == "T"], None


def canonical(conductors, a1, a2):
    """Key of a section relative to its target, on the 5 nm grid, with nets and fill renumbered; the
    mirror image shares the key. Returns the key and the net name of each numbered signal."""
    best = None
    for mirrored in (False, True):
        items = []
        for cls, key, layer, low, high in conductors:
            p, q = (a2 - high, a2 - low) if mirrored else (low - a1, high - a1)
            items.append((LEVEL[layer], (p + QUANTUM // 2) // QUANTUM, (q + QUANTUM // 2) // QUANTUM, cls, key))
        items.sort()
        labels = {}
        counters = defaultdict(int)
        entries = []
        for level, low, high, cls, key in items:
            if cls in ("N", "F"):
                if (cls, key) not in labels:
                    labels[(cls, key)] = f"{cls}{counters[cls]}"
                    counters[cls] += 1
                label = labels[(cls, key)]
            else:
                label = cls
            entries.append((level, low, high, label))
        candidate = tuple(entries)
        if best is None or candidate < best[0]:
            names = {label: key for (cls, key), label in labels.items() if cls == "N"}
            best = (candidate, names)
    return best


LEVEL_NAME = {number: name for name, number in LEVEL.items()}


def centre_line(lines, along_x, low, high, a1, a2):
    """Length of the routed centre lines inside one interval of a piece; intervals are half open, so a line
    on the border of two pieces counts once."""
    total = 0
    for x1, y1, x2, y2 in lines:
        b1, b2, c1, c2 = (min(x1, x2), max(x1, x2), y1, y2) if along_x else (min(y1, y2), max(y1, y2), x1, x2)
        if c1 == c2:
            if a1 <= c1 < a2:
                total += max(0, min(b2, high) - max(b1, low))
        elif b1 == b2 and low <= b1 < high:
            total += max(0, min(max(c1, c2), a2) - max(min(c1, c2), a1))
    return total


def piece_sections(piece, shapes, candidates, net_name, window, lines):
    """Sections between the event points along one piece: (key, length, names, place, centre line) per
    interval, and failures."""
    layer, (x1, y1, x2, y2) = piece
    along_x = (x2 - x1) >= (y2 - y1)
    s1, s2, a1, a2 = (x1, x2, y1, y2) if along_x else (y1, y2, x1, x2)
    events = defaultdict(lambda: ([], []))
    events[s1]
    events[s2]
    spans = {}
    for number in candidates:
        _, box, _, _ = shapes[number]
        b1, b2, c1, c2 = (box[0], box[2], box[1], box[3]) if along_x else (box[1], box[3], box[0], box[2])
        if c2 <= a1 - window or c1 >= a2 + window or b2 <= s1 or b1 >= s2:
            continue
        start, end = max(b1, s1), min(b2, s2)
        if end <= start:
            continue
        spans[number] = (c1, c2)
        events[start][0].append(number)
        events[end][1].append(number)
    active = {}
    found = []
    failures = []
    positions = sorted(events)
    for position, following in zip(positions, positions[1:]):
        entering, leaving = events[position]
        for number in leaving:
            active.pop(number, None)
        for number in entering:
            active[number] = spans[number]
        conductors, reason = assemble(layer, a1, a2, active, shapes, net_name, window)
        length = following - position
        if conductors is None:
            failures.append((reason, position, following, along_x, (a1 + a2) / 2, layer))
            continue
        key, names = canonical(conductors, a1, a2)
        middle = (position + following) // 2
        found.append((key, length, names, (middle, (a1 + a2) // 2) if along_x else ((a1 + a2) // 2, middle),
                      centre_line(lines, along_x, position, following, a1, a2)))
    return found, failures, s2 - s1


def section_worker(item):
    piece, candidate_shapes, net_name, window, lines = item
    shapes = dict(candidate_shapes)
    return piece_sections(piece, shapes, list(shapes), net_name, window, lines)


# Solving

SOLVER = {}


def solver_setup(stack_path, window_um):
    import field_solver
    SOLVER["module"] = field_solver
    SOLVER["stack"] = field_solver.read_stack(stack_path)
    SOLVER["window"] = window_um


def solve(key):
    """Charge per um on the target with its own net at 1 V, and the coupling per um to each numbered
    signal, after the floating fill is eliminated."""
    solver = SOLVER["module"]
    conductors = []
    for level, low, high, label in key:
        name = {"T": "target", "S": "self", "G": "@ground"}.get(label, label)
        conductors.append((name, LEVEL_NAME[level], low * QUANTUM / NM, high * QUANTUM / NM))
    floating = sorted({label for *_, label in key if label.startswith("F")})
    signals = sorted({label for *_, label in key if label.startswith("N")})
    others = ["target"] + (["self"] if any(label == "S" for *_, label in key) else []) + signals
    try:
        rows = solver.section_rows(SOLVER["stack"], conductors, ["target"] + floating, window_um=SOLVER["window"])
    except solver.SolverError as error:
        return key, None, str(error)
    except Exception as error:
        return key, None, f"the solver failed: {error!r}"

    def entry(row, column, diagonal):
        if diagonal:
            return rows[row]["total"]
        return -rows[row].get(column, 0.0)

    target_other = numpy.array([entry("target", k, k == "target") for k in others])
    if floating:
        target_fill = numpy.array([entry("target", f, False) for f in floating])
        fill_fill = numpy.array([[entry(f, g, f == g) for g in floating] for f in floating])
        fill_fill = (fill_fill + fill_fill.T) / 2
        fill_other = numpy.array([[entry(f, k, False) for k in others] for f in floating])
        target_other = target_other - target_fill @ numpy.linalg.solve(fill_fill, fill_other)
    charge = target_other[0] + (target_other[1] if len(others) > 1 and others[1] == "self" else 0.0)
    couplings = {label: -target_other[others.index(label)] for label in signals}
    return key, (float(charge), {label: float(value) for label, value in couplings.items()}), None


# Report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", help="GDS with the metal fill, whose fill shapes float")
    parser.add_argument("--stack", required=True, help="ITF layer stack for the field solver")
    parser.add_argument("--limit", type=float, required=True,
                        help="largest coupling to all other signal nets, in percent of a net's capacitance")
    parser.add_argument("--length-tolerance", type=float, default=0.5,
                        help="largest difference, in percent, of the centre line covered by solved sections from "
                             "the routed length")
    parser.add_argument("--discriminators", default=",".join(str(d) for d in range(DISCRIMINATORS)),
                        help="discriminator numbers to measure, comma separated")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--report", required=True, help="machine-readable result (JSON)")
    args = parser.parse_args()
    args.discriminators = [int(d) for d in args.discriminators.split(",")]
    start = time.time()

    try:
        import field_solver
        stack = field_solver.read_stack(args.stack)
    except ImportError as error:
        print(f"measure_coupling: FAIL no field solver: {error}")
        return 1
    except (OSError, field_solver.SolverError) as error:
        print(f"measure_coupling: FAIL cannot read the layer stack: {error}")
        return 1
    window_um = float(getattr(field_solver, "WINDOW_UM", DEFAULT_WINDOW_UM))
    window = nm(window_um)
    RULES["gap"] = nm(getattr(field_solver, "MIN_SPACING_UM", 0.18))
    RULES["same"] = {layer: nm(value) for layer, value in getattr(stack, "smin", {}).items()}
    RULES["width"] = {layer: nm(value) for layer, value in getattr(stack, "wmin", {}).items()}
    via_width = nm(getattr(field_solver, "MIN_VIA_WIDTH_UM", 0.19))
    RULES["width"].update({layer: via_width for layer in CUTS})

    try:
        layers, own, index, area, disc_nets = read_layout(args, window_um)
        if args.gds and not Path(args.gds).is_file():
            raise Unreadable(f"no GDS at {args.gds}")
        fill_count = read_fill(args.gds, index, area) if args.gds else 0
    except (OSError, ValueError, IndexError, KeyError, StopIteration, RuntimeError, Unreadable) as error:
        print(f"measure_coupling: FAIL cannot read the layout: {error!r}")
        return 1
    read_time = time.time() - start
    print(f"layout read in {read_time:.0f} s: {len(index.shapes)} shapes near the discriminator wiring, "
          f"{fill_count} floating fill shapes, window {window_um:g} um each side of a wire")
    if not args.gds:
        print("metal fill not read: its share of the coupling is not in these figures")

    # Pieces of each net and their candidate neighbours
    work = []
    owners = []
    for disc in args.discriminators:
        entry = own[disc]
        by_layer = defaultdict(list)
        for layer, box in entry["shapes"]:
            if layer not in MODELLED:
                entry.setdefault("failures", []).append(f"its own wire on {layer}, which the solver does not model")
                continue
            by_layer[layer].append(box)
        entry["pieces"] = 0
        entry["left_out"] = []
        for layer, boxes in by_layer.items():
            for piece in pieces_of(boxes):
                x1, y1, x2, y2 = piece
                along_x = (x2 - x1) >= (y2 - y1)

                # Slivers of via pads beside a wire are narrower than any wire the solver takes
                if min(x2 - x1, y2 - y1) < RULES["width"].get(layer, 0):
                    entry["left_out"].append((layer, piece))
                    continue
                if along_x:
                    reach = (x1, y1 - window, x2, y2 + window)
                else:
                    reach = (x1 - window, y1, x2 + window, y2)
                candidates = index.query(reach)
                shapes = [(number, index.shapes[number]) for number in candidates
                          if overlaps(index.shapes[number][1], reach)]
                lines = [line for line_layer, line in entry["segments"] if line_layer == layer
                         and min(line[0], line[2]) <= x2 and max(line[0], line[2]) >= x1
                         and min(line[1], line[3]) <= y2 and max(line[1], line[3]) >= y1]
                work.append(((layer, piece), shapes, entry["name"], window, lines))
                owners.append(disc)
                entry["pieces"] += 1

    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        results = pool.map(section_worker, work, chunksize=4)

    unique = {}
    for disc, (found, failures, extent) in zip(owners, results):
        entry = own[disc]
        entry.setdefault("intervals", []).extend(found)
        for reason, low, high, along_x, lateral, layer in failures:
            x, y = ((low + high) / 2, lateral) if along_x else (lateral, (low + high) / 2)
            entry.setdefault("failures", []).append(f"{reason} within {window_um:g} um of its {layer} wire at "
                                                    f"({x / NM:.2f}, {y / NM:.2f})")
        for key, *_ in found:
            unique[key] = None
    sections_time = time.time() - start - read_time
    print(f"{sum(len(e.get('intervals', [])) for e in own.values())} sections cut in {sections_time:.0f} s, "
          f"{len(unique)} of them distinct")

    with multiprocessing.get_context("fork").Pool(args.jobs, initializer=solver_setup,
                                                  initargs=(args.stack, window_um)) as pool:
        solved = {}
        errors = {}
        for key, value, error in pool.imap_unordered(solve, list(unique), chunksize=8):
            if error is not None:
                errors[key] = error
            else:
                solved[key] = value
    solve_time = time.time() - start - read_time - sections_time
    print(f"{len(solved)} sections solved in {solve_time:.0f} s on {args.jobs} processes")

    # Per net: capacitance, coupling to every other signal net and the covered length
    failures = []
    report = {"limit_pct": args.limit, "window_um": window_um, "fill": bool(args.gds), "fill_shapes": fill_count,
              "nets": {}}
    print(f"{'disc':>4} {'net':10} {'routed um':>9} {'covered um':>10} {'sections':>8} {'C fF':>7} "
          f"{'coupled fF':>10} {'share':>7}  largest aggressors")
    shares = {}
    labels = {name: f"{name} (disc[{disc}])" for disc, name in disc_nets.items()}
    for disc in args.discriminators:
        entry = own[disc]
        total = 0.0
        coupled = defaultdict(float)
        covered = 0.0
        count = 0
        problems = list(entry.get("failures", []))
        for key, length, names, (x, y), line in entry.get("intervals", []):
            if key in errors:
                layer = LEVEL_NAME[next(item for item in key if item[3] == "T")[0]]
                problems.append(f"the solver refused its section on {layer} at ({x / NM:.2f}, {y / NM:.2f}): "
                                f"{errors[key]}")
                continue
            charge, couplings = solved[key]
            total += charge * length / NM
            for label, value in couplings.items():
                coupled[names[label]] += value * length / NM
            count += 1
            covered += line / NM
        left_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in entry["left_out"]) / NM / NM
        for layer, box in entry["left_out"]:
            if max(box[2] - box[0], box[3] - box[1]) > NM:
                problems.append(f"a {layer} piece of {(box[2] - box[0]) / NM:.3f} by {(box[3] - box[1]) / NM:.3f} um "
                                f"at ({box[0] / NM:.2f}, {box[1] / NM:.2f}) is narrower than the solver takes")
        routed = entry["length"] / NM
        if routed <= 0:
            problems.append("it has no routed wire")
        elif abs(covered - routed) > args.length_tolerance / 100 * routed:
            problems.append(f"its solved sections cover {covered:.1f} um of its {routed:.1f} um routed centre line, "
                            f"more than {args.length_tolerance:g}% apart")
        share = 100.0 * sum(coupled.values()) / total if total > 0 else None
        if share is None and not problems:
            problems.append("its capacitance came out as zero")
        record = {"name": entry["name"], "routed_um": round(routed, 3), "covered_um": round(covered, 3),
                  "pieces": entry["pieces"], "sections": count, "left_out_pieces": len(entry["left_out"]),
                  "left_out_um2": round(left_area, 4)}
        if problems:
            unique_problems = list(dict.fromkeys(problems))
            record["failures"] = unique_problems
            print(f"{disc:>4} {entry['name']:10} {routed:9.1f} {covered:10.1f} {count:8d}    FAIL  {unique_problems[0]}")
            for problem in unique_problems[:5]:
                failures.append(f"disc[{disc}] cannot be measured: {problem}")
            if len(unique_problems) > 5:
                failures.append(f"disc[{disc}] cannot be measured at {len(unique_problems) - 5} more places")
        else:
            record.update({"total_ff": total, "coupling_ff": dict(sorted(coupled.items(), key=lambda i: -i[1])),
                           "coupled_ff": sum(coupled.values()), "share_pct": share})
            shares[disc] = share
            ranked = sorted(coupled, key=coupled.get, reverse=True)[:3]
            largest = ", ".join(f"{labels.get(name, name)} {coupled[name]:.3f} fF" for name in ranked) if ranked else "-"
            print(f"{disc:>4} {entry['name']:10} {routed:9.1f} {covered:10.1f} {count:8d} {total:7.2f} "
                  f"{sum(coupled.values()):10.3f} {share:6.2f}%  {largest}")
        report["nets"][str(disc)] = record

    for disc, share in shares.items():
        if share > args.limit:
            failures.append(f"disc[{disc}] couples {share:.2f}% of its C to other signal nets, limit {args.limit:g}%")
    if shares:
        worst = max(shares, key=shares.get)
        print(f"largest coupling share: {shares[worst]:.2f}% (disc[{worst}]), limit {args.limit:g}%")
    elapsed = time.time() - start
    print(f"measured in {elapsed:.0f} s")
    report["failures"] = failures
    report["complete"] = len(shares) == len(args.discriminators)
    report["seconds"] = round(elapsed, 1)
    Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"measure_coupling: PASS every discriminator net couples at most {args.limit:g}% of its C")
    return 0


if __name__ == "__main__":
    sys.exit(main())
