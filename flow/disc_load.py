"""Routing and load wire of the 36 discriminator nets in the gap between the pad ring and the core.

The pad's delay grows with its load, and grows more at the slow corner than at the fast one, so
the discriminators' delays drift apart with supply and temperature unless their pads carry
nearly the same load (specification, Budgets and margins, Discriminator nets). The corner block's
keep-out leaves no rows beside the short nets' pads, so the loads are matched with metal alone.

Routing: each net leaves its pad straight across the gap, runs along the gap on a track of its
own and enters the block's pin straight. A net's track lies nearer the core than the tracks of the
lower nets whose runs pass it, so no two nets cross, and neighbouring runs alternate between two
layers, so that runs on one layer stand two track pitches apart. The scan gates' branches of
disc[9] to disc[17] beside their pads are kept.

Load: a comb on the net's own layer, first across its first segment beside the pad, then across
its last segment beside the block's pin, whose fingers keep a clearance from every shape of every
other net on every layer. Each net is brought up to the target capacitance; nets above it get none.

plan: reads the routed DEF (pads, nets, routing), the merged GDS (every shape in the gap), the net
capacitances of the routed SPEF and, after a first extraction, each net's capacitance with the new
routing and what a micrometre of its comb added; writes each net's routing as DEF statements
(the comb after a COMB line) and a table of what each net gets.
calibrate: those two figures from the extractions without and with the first combs.
"""
import argparse
import re
import sys

import klayout.db as db

LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
          "TopMetal1": (126, 0), "Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0),
          "TopVia1": (125, 0)}
HALF_WIDTH = 100            # nm, the 0.2 um wires of Metal2 to Metal5
CLEARANCE = 2300            # nm from any other shape: the nets' 2.1 um rule, and some more
OWN_CLEARANCE = 500         # nm from the net's own shapes on the comb's layer, the first segment aside
BLOCK_CLEARANCE = 2500      # nm from the corner block's outline
BAND_MARGIN = 1500          # nm kept free at both ends of the pad's width
DEFAULT_FF_PER_UM = 0.065   # first guess of a finger's capacitance, before any extraction
MIN_FINGER = 2000           # nm
GRID_STEP = 10              # nm: finger lengths keep every end on the 5 nm manufacturing grid


def fail(message):
    print(f"disc_load: FAIL {message}")
    sys.exit(1)


def read_def(path):
    """Pads, the corner block, the discriminator nets and their routing statements."""
    pads, nets, block = {}, {}, None
    die = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                die = (int(words[6]), int(words[7]))
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and re.fullmatch(r"u_pad_disc_\d+", match.group(1)):
                    pads[int(match.group(1)[len("u_pad_disc_"):])] = (int(match.group(3)), int(match.group(4)),
                                                                      match.group(5))
                elif match and match.group(1) == "u_corner":
                    block = (int(match.group(3)), int(match.group(4)))
            elif section == "NETS":
                if words[0] == "-":
                    current = None
                    match = re.search(r"\( u_pad_disc_(\d+) p2c \)", line)
                    if match:
                        current = words[1]
                        nets[int(match.group(1))] = {"name": current, "statements": []}
                        disc = int(match.group(1))
                elif current is not None and words[0] in ("+", "NEW"):
                    nets[disc]["statements"].append(line.strip().rstrip(";").strip())
                if line.rstrip().endswith(";"):
                    current = None
    if die is None or block is None or len(pads) != 36 or len(nets) != 36:
        fail(f"{path}: found {len(pads)} pads, {len(nets)} nets, block {block}, die {die}; expected 36, 36")
    return pads, nets, block


def statement_shapes(statement):
    """Layer and box of each wire segment in one routing statement (vias as small squares)."""
    words = statement.replace("+ ROUTED", "NEW").split()
    if not words or words[0] != "NEW":
        return []
    layer = words[1]
    points = []
    via = None
    rect = None
    index = 2
    while index < len(words):
        if words[index] == "(":
            x, y = words[index + 1], words[index + 2]
            last = points[-1] if points else (None, None)
            points.append((int(last[0]) if x == "*" else int(x), int(last[1]) if y == "*" else int(y)))
            index += 4
        elif words[index] == "RECT":
            rect = [int(words[index + 2 + k]) for k in range(4)]
            index += 7
        elif words[index] in ("TAPER",):
            index += 1
        else:
            via = words[index]
            index += 1
    shapes = []
    if rect is not None and points:
        x, y = points[0]
        shapes.append((layer, db.Box(x + rect[0], y + rect[1], x + rect[2], y + rect[3]), False))
    elif len(points) >= 2:
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            shapes.append((layer, db.Box(min(x1, x2) - HALF_WIDTH, min(y1, y2) - HALF_WIDTH,
                                         max(x1, x2) + HALF_WIDTH, max(y1, y2) + HALF_WIDTH), True))
    elif len(points) == 1 and via is not None:
        x, y = points[0]
        shapes.append((layer, db.Box(x - 300, y - 300, x + 300, y + 300), False))
    return shapes


def read_spef_totals(path, names):
    wanted = set(names)
    totals = {}
    names_by_index = {}
    scale = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2:
                index, name = line.split()
                names_by_index[index] = name.replace("\\", "")
                continue
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                in_map = False
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names_by_index.get(words[1], words[1]).replace("\\", "")
                if name in wanted:
                    totals[name] = float(words[2]) * scale
    missing = wanted - set(totals)
    if scale is None or missing:
        fail(f"{path}: no C_UNIT or no D_NET for {sorted(missing)[:5]}")
    return totals


class Frame:
    """Coordinates across the gap (u, away from the pad ring) and along it (v): west pads use
    (u, v) = (x, y), south pads (u, v) = (y, x)."""

    def __init__(self, side):
        self.side = side

    def box(self, u1, v1, u2, v2):
        u1, u2 = min(u1, u2), max(u1, u2)
        v1, v2 = min(v1, v2), max(v1, v2)
        if self.side == "west":
            return db.Box(u1, v1, u2, v2)
        return db.Box(v1, u1, v2, u2)

    def point(self, u, v):
        return (u, v) if self.side == "west" else (v, u)

    def uv(self, x, y):
        return (x, y) if self.side == "west" else (y, x)


# Layers of each side: the pad's first segment runs across the gap, the run along it, and the
# block's pin. West pins are on Metal3, south pins on Metal2.
SIDE_LAYERS = {"west": {"released_across": "Metal3", "across": "Metal3", "pin": "Metal3",
                        "runs": [("Metal4", "Via3_XY"), ("Metal2", "Via2_YX")]},
               "south": {"released_across": "Metal4", "across": "Metal2", "pin": "Metal2",
                         "runs": [("Metal3", "Via2_YX"), ("Metal1", "Via1_XY")]}}
# Neighbouring runs alternate between the two layers of their side, so that runs on one layer lie
# two track pitches apart. The pad's first segment and the block's pin are on the layer between
# them, so that each run meets both through a single via.
VIA_HALF = 300              # nm, a via's landing as an obstacle
BRIDGE_RISE = 1000          # nm between the first segment and a Metal5 bridge, on Metal4
BRIDGE_OFFSET = 700         # nm from the run to a bridge's riser, with shield walls

# Shield walls: VSS wires on three layers half a track pitch off each run, along its whole length,
# stitched by vias and joined to the core ring's VSS on TopMetal2 by spokes across the gap. The runs
# lie on the middle layer.
WALL_LAYERS = {"west": ["Metal2", "Metal3", "Metal4"], "south": ["Metal1", "Metal2", "Metal3"]}
SPOKE_LAYER = {"west": "Metal5", "south": "Metal4"}
ALONG = {"west": "Y", "south": "X"}          # the letter of a wire along the gap in a via's name
ACROSS = {"west": "X", "south": "Y"}
RING_VSS = {"west": 359080, "south": 359440}  # middle of the core ring's VSS on TopMetal2, across the gap
WALL_EXTEND = 2000          # nm beyond each end of a run
WALL_OWN_CLEARANCE = 600    # nm from every discriminator shape on the wall's layer
WALL_OTHER_CLEARANCE = 800  # nm from every other drawn shape
WALL_MIN_LENGTH = 1500      # nm, shorter pieces are dropped
STITCH_PITCH = 5000         # nm between the vias that join a wall's layers
SPOKE_PITCH = 60000         # nm between spokes along the gap
SPOKE_CLEARANCE = 800       # nm from every other shape on the spoke's layer
TOP_CLEARANCE = 3000        # nm from every TopMetal1 shape around the ring's via stack
SHIELD_CLEARANCE = 500      # nm between a comb and a shield wall
PIN_SITE_DEPTH = 24000      # nm of the gap kept for a pin's comb, with shield walls
# With shield walls the load combs are guarded: the net's fingers alternate with VSS fingers, 0.24 um
# apart, so that a comb loads its net densely and couples to nothing but VSS
GUARD_PITCH = 880           # nm between the net's fingers
GUARD_GAP = 440             # nm from a finger's end to the spine it does not join
MIN_GUARD = 3000            # nm, shortest guarded comb
GUARDED_FF_PER_UM = 0.2     # first guess for a guarded finger, before any extraction
STACK_PAD = (150, 260)      # nm, half sizes across and along the gap of a landing between stacked vias
JUMPER_REACH = 12000        # nm from a guarded comb's back spine to the wall it may join


def statement_points(statement):
    words = statement.replace("+ ROUTED", "NEW").split()
    points = []
    index = 2
    while index < len(words):
        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
            x, y = words[index + 1], words[index + 2]
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            index += 4
        else:
            index += 1
    return words[1], points, "TAPER" in words


def find_pin_entry(parsed, pin_layer, block_u, v_pin, frame):
    """The router's tapered wires on the pin's layer that reach the block's pin from the gap, and
    the point where they leave the block's edge. The router may enter straight along the pin's line
    or step along the block's edge inside it, so the wires are followed from the pin outward."""
    wires = []
    for statement, layer, uvs, taper in parsed:
        if not taper or layer != pin_layer or len(uvs) < 2 or "RECT" in statement \
                or statement.split()[-1].startswith("Via") or min(u for u, _ in uvs) < block_u - 1500:
            continue
        wires.append((statement, set(uvs)))
    reached = {statement for statement, points in wires
               if any(u >= block_u and v == v_pin for u, v in points)}
    growing = True
    while growing:
        growing = False
        ends = {point for statement, points in wires if statement in reached for point in points}
        for statement, points in wires:
            if statement not in reached and points & ends:
                reached.add(statement)
                growing = True
    outside = sorted((u, abs(v - v_pin), v) for statement, points in wires if statement in reached
                     for u, v in points if u < block_u)
    if not outside:
        return entry_from_above(parsed, pin_layer, block_u, v_pin, frame)
    # the router's patches on those wires, which fill the notch of a jog into the pin
    spans = [points for statement, points in wires if statement in reached]
    for statement, layer, uvs, taper in parsed:
        if taper and layer == pin_layer and "RECT" in statement and len(uvs) == 1:
            u, v = uvs[0]
            if any(min(pu for pu, _ in points) <= u <= max(pu for pu, _ in points)
                   and min(pv for _, pv in points) <= v <= max(pv for _, pv in points) for points in spans):
                reached.add(statement)
    return reached, outside[0][0], outside[0][2]


def entry_from_above(parsed, pin_layer, block_u, v_pin, frame):
    """The router may reach the pin on a layer above and drop onto it through vias inside the
    pin. The same tapered wire is then drawn on the pin's layer, as the router draws it for the
    other nets, and the vias and the wire above are left out."""
    pin_number = int(pin_layer[len("Metal"):])
    via = "Via%d_" % pin_number
    drops = {uvs[0] for statement, layer, uvs, taper in parsed
             if layer == pin_layer and statement.split()[-1].startswith(via) and len(uvs) == 1
             and uvs[0][0] >= block_u and uvs[0][1] == v_pin}
    for statement, layer, uvs, taper in parsed:
        if taper and layer.startswith("Metal") and int(layer[len("Metal"):]) > pin_number \
                and len(uvs) == 2 and "RECT" not in statement \
                and not statement.split()[-1].startswith("Via") and uvs[0][1] == uvs[1][1] == v_pin \
                and drops & set(uvs) and min(u for u, _ in uvs) < block_u:
            points = " ".join("( %d %d )" % frame.point(u, v) for u, v in sorted(uvs))
            return {f"NEW {pin_layer} TAPER {points}"}, min(u for u, _ in uvs), v_pin
    return set(), None, None


def route(args, pads, nets, block_origin, frames):
    """New routing of every discriminator net in the gap: the pad's first segment, one run along
    the gap on a track of its own, and the block's pin, without crossings. Returns, per net, the
    routing statements and the shapes that they draw."""
    block_u = {"west": block_origin[0], "south": block_origin[1]}
    block_v = {"west": block_origin[1], "south": block_origin[0]}
    inner = args.ring_inner
    result = {}
    u_max = min(block_u.values()) - args.track_margin
    bridge_end = u_max + args.track_pitch // 2
    if args.walls:
        bridge_end = u_max + args.track_pitch // 2 + BRIDGE_OFFSET + 100
    for side in ("west", "south"):
        frame = frames[side]
        layers = SIDE_LAYERS[side]
        members = sorted(d for d in nets if frames[d].side == side)
        info = {}
        for position, disc in enumerate(members):
            v_pin = block_v[side] + args.pin_offset + args.pin_pitch * position
            parsed = []
            v_pad = None
            for statement in nets[disc]["statements"]:
                layer, points, taper = statement_points(statement)
                uvs = [frame.uv(x, y) for x, y in points]
                parsed.append((statement, layer, uvs, taper))
                if layer == layers["released_across"] and len(uvs) == 2 and min(u for u, _ in uvs) == inner + 1000 \
                        and uvs[0][1] == uvs[1][1] and not taper:
                    v_pad = uvs[0][1]
            if v_pad is None:
                fail(f"disc[{disc}]: no first segment from the pad")
            if layers["released_across"] != layers["across"]:
                # the new first segment starts inside the pad's pin on its own layer, along the pin's middle
                v_pad = (pads[disc][0] if side == "south" else pads[disc][1]) + args.pad_pin_middle
            entry_wires, pin_entry, v_entry = find_pin_entry(parsed, layers["pin"], block_u[side], v_pin, frame)
            if pin_entry is None:
                fail(f"disc[{disc}]: no entry into the block's pin")
            keep, anchor_end, branch, ties = [], None, [], []
            for statement, layer, uvs, taper in parsed:
                us = [u for u, _ in uvs]
                vs = [v for _, v in uvs]
                is_via = statement.rstrip().split()[-1].startswith("Via")
                if max(us) <= inner + 1000:
                    if layers["released_across"] == layers["across"]:
                        keep.append(statement)                # at the pad
                elif statement in entry_wires:
                    keep.append(statement)                    # into the block's pin
                elif layer == layers["across"] == layers["released_across"] and len(uvs) == 2 \
                        and vs[0] == vs[1] == v_pad and not is_via and "RECT" not in statement:
                    keep.append(statement)                    # the pad's first segment, and on to the branch
                    anchor_end = max(us) if anchor_end is None else max(anchor_end, max(us))
                elif side == "west" and min(us) >= block_u[side] and all(abs(v - v_pad) <= 10000 for v in vs):
                    branch.append(statement)                  # towards the scan gate beside the pad
                elif side == "west" and max(us) > bridge_end and all(abs(v - v_pad) <= 10000 for v in vs) \
                        and layer != layers["across"] and len(uvs) == 2 and vs[0] == vs[1] and not is_via \
                        and not taper and "RECT" not in statement:
                    # The router left the first segment inside the gap and crosses the runs above
                    # them. The wire is cut back to the bridge's inner riser, which is extended to it.
                    branch.append("NEW %s %s" % (layer, " ".join("( %d %d )" % frame.point(pu, vs[0])
                                                                 for pu in (bridge_end, max(us)))))
                    ties.append((layer, vs[0]))
            for layer, v_tie in ties:
                low, high = min(v_pad + BRIDGE_RISE, v_tie), max(v_pad + BRIDGE_RISE, v_tie)
                if low < high:
                    keep.append("NEW Metal4 %s" % " ".join("( %d %d )" % frame.point(bridge_end, pv)
                                                         for pv in (low, high)))
                if layer != "Metal4":
                    keep.append("NEW %s ( %d %d ) %s" % ("Metal4" if layer == "Metal5" else layer,
                                                        *frame.point(bridge_end, v_tie),
                                                        "Via4_YX" if layer == "Metal5" else "Via3_XY"))
            keep += sorted(entry_wires - {statement for statement, _, _, _ in parsed})
            branch = prune_branch(branch, keep)
            if ties:
                branch = drop_loose_vias(branch, keep)
            if branch:
                # the first segment is drawn again below, with a bridge on Metal5 ahead of the branch
                keep = [statement for statement in keep if not (
                    statement_points(statement)[0] == layers["across"]
                    and not statement_points(statement)[2]
                    and {frame.uv(x, y)[1] for x, y in statement_points(statement)[1]} == {v_pad})]
            if args.runs == "single" and not branch and anchor_end is not None:
                # the released first segment may reach past the new track, across the higher nets'
                # runs on the same layer: it is drawn again up to the track
                keep = [statement for statement in keep if not (
                    statement_points(statement)[0] == layers["across"]
                    and not statement_points(statement)[2]
                    and {frame.uv(x, y)[1] for x, y in statement_points(statement)[1]} == {v_pad}
                    and min(frame.uv(x, y)[0] for x, y in statement_points(statement)[1]) >= inner + 1000)]
                anchor_end = inner + 1000
            keep += branch
            if branch and not ties and anchor_end is not None and anchor_end < bridge_end:
                fail(f"disc[{disc}]: the scan gate's branch leaves the first segment inside the gap")
            info[disc] = {"keep": keep, "v_pad": v_pad, "v_pin": v_entry, "v_site": v_pin, "anchor_end": anchor_end,
                          "pin_entry": pin_entry, "branch": bool(branch), "tied": bool(ties)}
        # Tracks: from the highest pad down, each run takes the place nearest the core that keeps
        # the pitch from every run beside it; a run's pad lies beyond every lower net's pin, so
        # the runs never cross.
        for disc in sorted(members, reverse=True):
            low = min(info[disc]["v_pad"], info[disc]["v_pin"]) - args.track_pitch
            high = max(info[disc]["v_pad"], info[disc]["v_pin"]) + args.track_pitch
            u = u_max
            for other in members:
                if other > disc and "u" in info[other]:
                    o_low = min(info[other]["v_pad"], info[other]["v_pin"])
                    o_high = max(info[other]["v_pad"], info[other]["v_pin"])
                    if o_low < high and o_high > low:
                        u = min(u, info[other]["u"] - args.track_pitch)
            info[disc]["u"] = u
        for disc in members:
            entry = info[disc]
            u, v_pad, v_pin = entry["u"], entry["v_pad"], entry["v_pin"]
            if u < inner + args.track_margin:
                fail(f"disc[{disc}]: no track left in the gap")
            statements = list(entry["keep"])

            def path(layer, *uvs):
                points = " ".join("( %d %d )" % frame.point(pu, pv) for pu, pv in uvs)
                statements.append(f"NEW {layer} {points}")

            def via(layer, pu, pv, name):
                statements.append("NEW %s ( %d %d ) %s" % (layer, *frame.point(pu, pv), name))

            run_layer, run_via = layers["runs"][disc % 2] if args.runs == "alternate" else (layers["across"], None)
            # The scan gate's input would see the whole net's Metal2 to Metal4 while those layers are
            # etched, and the pad's output counts no diffusion: the first segment reaches the gate's
            # branch over a Metal5 bridge, from half a track beyond its run to half a track beyond
            # the last track. The outermost run has no run between it and the branch.
            bridge_start = u + args.track_pitch // 2
            if args.walls:
                # the shield walls stand half a pitch off each run: the risers go between them
                bridge_start = u + BRIDGE_OFFSET
            if entry["branch"] and bridge_start >= bridge_end:
                path(layers["across"], (inner + 1000, v_pad), (entry["anchor_end"], v_pad))
            elif entry["branch"]:
                path(layers["across"], (inner + 1000, v_pad), (bridge_start, v_pad))
                for bridge_u in (bridge_start, bridge_end):
                    if bridge_u == bridge_end and entry["tied"]:
                        # the inner riser goes up to the branch, not down to the first segment
                        via("Metal4", bridge_u, v_pad + BRIDGE_RISE, "Via4_YX")
                        continue
                    via(layers["across"], bridge_u, v_pad, "Via3_XY")
                    path("Metal4", (bridge_u, v_pad), (bridge_u, v_pad + BRIDGE_RISE))
                    via("Metal4", bridge_u, v_pad + BRIDGE_RISE, "Via4_YX")
                path("Metal5", (bridge_start, v_pad + BRIDGE_RISE), (bridge_end, v_pad + BRIDGE_RISE))
                if not entry["tied"]:
                    path(layers["across"], (bridge_end, v_pad), (entry["anchor_end"], v_pad))
            elif entry["anchor_end"] is None:
                path(layers["across"], (inner - 100, v_pad), (u, v_pad))    # from inside the pad's pin
            elif entry["anchor_end"] < u:
                path(layers["across"], (entry["anchor_end"], v_pad), (u, v_pad))
            if run_via:
                via(layers["across"], u, v_pad, run_via)
            if v_pin != v_pad:
                path(run_layer, (u, v_pad), (u, v_pin))
            if run_via:
                via(layers["pin"], u, v_pin, run_via)
            path(layers["pin"], (u, v_pin), (entry["pin_entry"], v_pin))
            result[disc] = {"statements": statements, "u": u, "v_pad": v_pad, "v_pin": v_pin,
                            "v_site": entry["v_site"], "side": side}
    return result


def via_layers(name):
    number = int(name[len("Via")])
    return f"Metal{number}", f"Metal{number + 1}"


def element_shapes(statement):
    """Every (layer, box) that a statement draws, a via on both of its layers."""
    shapes = [(layer, box) for layer, box, _ in statement_shapes(statement)]
    words = statement.split()
    if words and words[-1].startswith("Via") and "_" in words[-1]:
        lower, upper = via_layers(words[-1])
        _, points, _ = statement_points(statement)
        x, y = points[0]
        shapes = [(lower, db.Box(x - 10, y - 10, x + 10, y + 10)), (upper, db.Box(x - 10, y - 10, x + 10, y + 10))]
    return shapes


def prune_branch(branch, kept):
    """The wires between the pad's first segment and the scan gate: dangling pieces of the old run
    are taken off leaf by leaf, keeping the gate's own access (its taper and via statements)."""
    elements = [(statement, element_shapes(statement)) for statement in branch]
    anchors = [shape for statement in kept for shape in element_shapes(statement)]
    protected = {index for index, (statement, _) in enumerate(elements) if "TAPER" in statement.split()}

    def touching(first, second):
        return any(la == lb and a.touches(b) for la, a in first for lb, b in second)

    alive = set(range(len(elements)))
    while True:
        leaves = []
        for index in alive - protected:
            degree = sum(1 for other in alive if other != index and touching(elements[index][1], elements[other][1]))
            degree += 1 if touching(elements[index][1], anchors) else 0
            if degree <= 1:
                leaves.append(index)
        if not leaves:
            break
        alive -= set(leaves)
    return [elements[index][0] for index in sorted(alive)]


def drop_loose_vias(branch, kept):
    """Vias of a cut branch whose lower landing no longer meets a wire: the router's climb
    that the cut left out ended there."""
    others = [(statement, element_shapes(statement)) for statement in branch + kept]
    result = []
    for statement in branch:
        words = statement.split()
        if "TAPER" not in words and words[-1].startswith("Via") and "_" in words[-1]:
            lower, _ = via_layers(words[-1])
            _, points, _ = statement_points(statement)
            x, y = points[0]
            landing = db.Box(x - 10, y - 10, x + 10, y + 10)
            if not any(other != statement and layer == lower and box.touches(landing)
                       for other, shapes in others for layer, box in shapes):
                continue
        result.append(statement)
    return result


def shapes_of(statements):
    region_by_layer = {}
    for statement in statements:
        for layer, box, _ in statement_shapes(statement):
            region_by_layer.setdefault(layer, db.Region()).insert(box)
        words = statement.split()
        if words and words[-1].startswith("Via") and "_" in words[-1]:
            lower, upper = via_layers(words[-1])
            _, points, _ = statement_points(statement)
            x, y = points[0]
            region_by_layer.setdefault(upper, db.Region()).insert(db.Box(x - VIA_HALF, y - VIA_HALF,
                                                                          x + VIA_HALF, y + VIA_HALF))
    return region_by_layer


def merge_spans(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def plan_shields(args, routes, frames, everything_by_layer, new_by_net, block_box):
    """VSS walls beside every run, their stitching vias and the spokes to the core ring. Returns the
    SHIELD statements and the walls' shapes by layer."""
    disc_by_layer = {}
    for by_layer in new_by_net.values():
        for layer, region in by_layer.items():
            disc_by_layer.setdefault(layer, db.Region()).insert(region)
    half = args.track_pitch // 2
    statements, shapes = [], {}
    summary = []
    for side in ("west", "south"):
        frame = frames[side]
        wall_layers = WALL_LAYERS[side]
        # The track nearest the core has no run beyond it, so its wall on that side may stand
        # further off (--core-wall-offset), which takes capacitance off the longest runs. Where
        # that line is not free on every wall layer, the wall keeps half a pitch.
        u_top = max(route_info["u"] for route_info in routes.values() if route_info["side"] == side)
        wide = args.core_wall_offset if args.core_wall_offset > half else None
        if wide and u_top + wide + HALF_WIDTH + WALL_OTHER_CLEARANCE > min(block_box.left, block_box.bottom) + CLEARANCE:
            fail(f"a core-side wall {wide} nm off the track at {u_top} lies beyond the shapes read from the GDS")
        lines, wide_lines = {}, {}
        for disc, route_info in routes.items():
            if route_info["side"] != side:
                continue
            v1, v2 = sorted((route_info["v_pad"], route_info["v_pin"]))
            span = (v1 - WALL_EXTEND, v2 + WALL_EXTEND)
            lines.setdefault(route_info["u"] - half, []).append(span)
            if wide and route_info["u"] == u_top:
                wide_lines.setdefault(route_info["u"] + wide, []).append(span)
            else:
                lines.setdefault(route_info["u"] + half, []).append(span)
        obstacles = {}
        for layer in wall_layers + [SPOKE_LAYER[side], "Metal5"]:
            region = disc_by_layer.get(layer, db.Region()).sized(WALL_OWN_CLEARANCE)
            region += everything_by_layer.get(layer, db.Region()).sized(WALL_OTHER_CLEARANCE)
            region.insert(block_box.enlarged(WALL_OTHER_CLEARANCE, WALL_OTHER_CLEARANCE))
            obstacles[layer] = region.merged()

        # wall pieces: a line is cut wherever anything comes within its clearance across its width
        def free_spans(layer, u_wall, v1, v2, reach=HALF_WIDTH):
            strip = db.Region(frame.box(u_wall - HALF_WIDTH, v1, u_wall + reach, v2))
            cuts = []
            for polygon in (obstacles[layer] & strip).each():
                box = polygon.bbox()
                low = frame.uv(box.left, box.bottom)[1]
                high = frame.uv(box.right, box.top)[1]
                cuts.append((min(low, high), max(low, high)))
            spans, start = [], v1
            for low, high in merge_spans(cuts) + [[v2, v2]]:
                if low - start >= WALL_MIN_LENGTH:
                    spans.append((start, low))
                start = max(start, high)
            return spans

        pieces = {layer: [] for layer in wall_layers}
        for u_wide, spans in sorted(wide_lines.items()):
            u_half = u_wide - wide + half
            for v1, v2 in merge_spans(spans):
                common = [(v1, v2)]
                for layer in wall_layers:
                    # the spokes end 0.3 um beyond the wall, so that much must be free as well
                    free = free_spans(layer, u_wide, v1, v2, reach=300)
                    common = [(max(a1, b1), min(a2, b2)) for a1, a2 in common for b1, b2 in free
                              if min(a2, b2) - max(a1, b1) >= 2 * STITCH_PITCH]
                for layer in wall_layers:
                    pieces[layer] += [(u_wide, a1, a2) for a1, a2 in common]
                start = v1
                for low, high in common + [(v2, v2)]:
                    if low > start:
                        lines.setdefault(u_half, []).append((max(v1, start - WALL_EXTEND), min(v2, low + WALL_EXTEND)))
                    start = high
        for layer in wall_layers:
            for u_wall, spans in sorted(lines.items()):
                for v1, v2 in merge_spans(spans):
                    pieces[layer] += [(u_wall, low, high) for low, high in free_spans(layer, u_wall, v1, v2)]

        # stitches between neighbouring layers of a wall
        parent = {}

        def find(node):
            while parent.setdefault(node, node) != node:
                node = parent[node]
            return node

        def join(first, second):
            parent[find(first)] = find(second)

        vias = []
        # the walls of the other edge cross these below the corner block
        corner_end = (block_box.bottom if side == "west" else block_box.left) + 1000
        for lower, upper in zip(wall_layers, wall_layers[1:]):
            name = f"Via{lower[len('Metal'):]}_{ALONG[side]}{ALONG[side]}"
            for i, (u_low, a1, a2) in enumerate(pieces[lower]):
                for j, (u_high, b1, b2) in enumerate(pieces[upper]):
                    if u_low != u_high or min(a2, b2) - max(a1, b1) < 1000:
                        continue
                    v = max(a1, b1) + 500
                    while v <= min(a2, b2) - 500:
                        if v >= corner_end:
                            vias.append((name, u_low, v))
                            join((lower, i), (upper, j))
                        v += STITCH_PITCH

        # where the core-side wall steps between its two offsets, a short wire across joins the two
        # lines on each layer, so that the short pieces need no spoke of their own
        jogs = []
        for u_wide in wide_lines:
            u_half = u_wide - wide + half
            for layer in wall_layers:
                for i, (u_a, a1, a2) in enumerate(pieces[layer]):
                    for j, (u_b, b1, b2) in enumerate(pieces[layer]):
                        if u_a != u_wide or u_b != u_half or min(a2, b2) - max(a1, b1) < 1000:
                            continue
                        v = (max(a1, b1) + min(a2, b2)) // 2 // 10 * 10
                        box = frame.box(u_half - HALF_WIDTH, v - HALF_WIDTH, u_wide + HALF_WIDTH, v + HALF_WIDTH)
                        if (obstacles[layer] & db.Region(box)).is_empty():
                            jogs.append((layer, i, j, box))
                            join((layer, i), (layer, j))

        # spokes across the gap on the layer above the walls, each joined to the ring's VSS
        top = wall_layers[-1]
        spoke_layer = SPOKE_LAYER[side]
        ring_u = RING_VSS[side]
        spoke_via = f"Via{top[len('Metal'):]}_{ALONG[side]}{ACROSS[side]}"
        top_metal = everything_by_layer.get("TopMetal1", db.Region())
        crossed = set()
        spokes = []

        def try_spoke(v_wanted):
            for shift in [0] + [sign * step * 1000 for step in range(1, 21) for sign in (1, -1)]:
                v = (v_wanted + shift) // 10 * 10
                if v < corner_end or any(abs(v - other) < 4000 for other, _, _ in spokes):
                    continue
                present = [(i, u) for i, (u, v1, v2) in enumerate(pieces[top]) if v1 + 400 <= v <= v2 - 400]
                if not present:
                    continue
                u1 = min([ring_u] + [u for _, u in present]) - 300
                u2 = max([ring_u] + [u for _, u in present]) + 300
                spoke = db.Region(frame.box(u1, v - HALF_WIDTH, u2, v + HALF_WIDTH))
                stack = db.Region(frame.box(ring_u - 950, v - 950, ring_u + 950, v + 3750))
                if not (obstacles[spoke_layer] & spoke.sized(SPOKE_CLEARANCE - WALL_OTHER_CLEARANCE)).is_empty():
                    continue
                if not (top_metal & stack.sized(TOP_CLEARANCE)).is_empty():
                    continue
                if spoke_layer != "Metal5" and not (obstacles["Metal5"] & stack).is_empty():
                    continue
                return v, u1, u2, present
            return None

        # a piece joined by a jog to one that a spoke crosses needs no spoke of its own
        def linked(index):
            group, grown = {index}, True
            while grown:
                grown = False
                for layer, i, j, _ in jogs:
                    if layer == top and (i in group) != (j in group):
                        group |= {i, j}
                        grown = True
            return group

        v_all = [v for _, v1, v2 in pieces[top] for v in (v1, v2)]
        wanted = list(range(min(v_all) + SPOKE_PITCH // 2, max(v_all), SPOKE_PITCH)) if v_all else []
        while True:
            for v_wanted in wanted:
                found = try_spoke(v_wanted)
                if found:
                    v, u1, u2, present = found
                    spokes.append((v, u1, u2))
                    for i, u in present:
                        vias.append((spoke_via, u, v))
                        join((top, i), "ring")
                        crossed.add(i)
            missing = [i for i in range(len(pieces[top])) if not linked(i) & crossed]
            wanted = [(pieces[top][i][1] + pieces[top][i][2]) // 2 for i in missing]
            if not missing or len(spokes) > 400:
                break
            before = len(crossed)
            for v_wanted in wanted:
                found = try_spoke(v_wanted)
                if found:
                    v, u1, u2, present = found
                    spokes.append((v, u1, u2))
                    for i, u in present:
                        vias.append((spoke_via, u, v))
                        join((top, i), "ring")
                        crossed.add(i)
            if len(crossed) == before:
                break
            wanted = []

        # what does not reach the ring is left out
        kept = {layer: [] for layer in wall_layers}
        dropped = 0
        for layer in wall_layers:
            for i, piece in enumerate(pieces[layer]):
                if find((layer, i)) == find("ring"):
                    kept[layer].append(piece)
                else:
                    dropped += 1
        for layer in wall_layers:
            for u, v1, v2 in kept[layer]:
                box = frame.box(u - HALF_WIDTH, v1, u + HALF_WIDTH, v2)
                statements.append(f"SWIRE {layer} {box.left} {box.bottom} {box.right} {box.top}")
                shapes.setdefault(layer, db.Region()).insert(box)
        for layer, i, _, box in jogs:
            if find((layer, i)) == find("ring"):
                statements.append(f"SWIRE {layer} {box.left} {box.bottom} {box.right} {box.top}")
                shapes.setdefault(layer, db.Region()).insert(box)
        kept_vias = [(name, u, v) for name, u, v in vias
                     if any(p[0] == u and p[1] <= v <= p[2] for layer in wall_layers for p in kept[layer])]
        for name, u, v in kept_vias:
            x, y = frame.point(u, v)
            statements.append(f"SVIA {name} {x} {y}")
        for v, u1, u2 in spokes:
            box = frame.box(u1, v - HALF_WIDTH, u2, v + HALF_WIDTH)
            statements.append(f"SWIRE {spoke_layer} {box.left} {box.bottom} {box.right} {box.top}")
            shapes.setdefault(spoke_layer, db.Region()).insert(box)
            x, y = frame.point(ring_u, v)
            if spoke_layer != "Metal5":
                statements.append(f"SVIA Via{spoke_layer[len('Metal'):]}_{ACROSS[side]}{ACROSS[side]} {x} {y}")
            statements.append(f"SVIA TopVia1EWNS {x} {y}")
            box = frame.box(ring_u - 950, v - 950, ring_u + 950, v + 3750)
            statements.append(f"SWIRE TopMetal1 {box.left} {box.bottom} {box.right} {box.top}")
            shapes.setdefault("TopMetal1", db.Region()).insert(box)
            shapes.setdefault("Metal5", db.Region()).insert(frame.box(ring_u - 310, v - 310, ring_u + 310, v + 310))
            x, y = frame.point(ring_u, v + 2800)
            statements.append(f"SVIA TopVia2EWNS {x} {y}")
        wall_um = sum(v2 - v1 for layer in wall_layers for _, v1, v2 in kept[layer]) / 1000.0
        summary.append(f"{side}: {sum(len(kept[layer]) for layer in wall_layers)} wall pieces, {wall_um:.0f} um, "
                       f"{len(kept_vias)} vias, {len(spokes)} spokes, {dropped} pieces left out")
    for line in summary:
        print(f"disc_load: shields {line}")
    return statements, shapes


def find_jumper(guard, frame, layer, back_u, lo_v, hi_v):
    """A short wire on a wall's layer from a guarded comb's back spine to the nearest wall."""
    walls = guard["shields"].get(layer, db.Region())
    others = guard["everything"].get(layer, db.Region()).dup()
    for by_layer in guard["new_by_net"].values():
        if layer in by_layer:
            others += by_layer[layer]
    others += guard["obstacles"].get(layer, db.Region())
    for v_spoke in range(lo_v, hi_v + 1, GUARD_PITCH):
        for reach in range(1000, JUMPER_REACH + 1, 250):
            for way in (+1, -1):
                end = back_u + way * reach
                probe = db.Region(frame.box(end - 50, v_spoke - 300, end + 50, v_spoke + 300))
                touched = (walls & probe).merged()
                if touched.is_empty() or touched.area() != probe.area():
                    continue
                u1, u2 = sorted((back_u, end))
                path = db.Region(frame.box(u1 - 150, v_spoke - HALF_WIDTH, u2 + 150, v_spoke + HALF_WIDTH))
                if not (others & path.sized(SPOKE_CLEARANCE)).is_empty():
                    continue
                return v_spoke, u1 - 150, u2 + 150, layer
    return None


def guarded_comb(disc, side, frame, layer, line_v, band, spine_u, direction, u_limits, free, needed, guard):
    """A load comb whose fingers alternate with VSS fingers, on each side of the site's line: the
    net's spine, its fingers, and a VSS back spine at the far end joined to the core ring by a spoke.
    Returns the length of the net's wire added."""
    added = 0
    spoke_layer = SPOKE_LAYER[side]
    ring_u = RING_VSS[side]
    number = int(layer[len("Metal"):])
    for sign in (+1, -1):
        if added >= needed:
            break
        count = 0
        while True:
            v = line_v + sign * (count + 1) * GUARD_PITCH
            if v - HALF_WIDTH < band[0] or v + HALF_WIDTH > band[1]:
                break
            low, high = sorted((line_v, v))
            if not free(spine_u - HALF_WIDTH, low - HALF_WIDTH, spine_u + HALF_WIDTH, high + HALF_WIDTH):
                break
            count += 1
        best = None
        for fingers in sorted({count, count * 3 // 4, count // 2, count // 4} - {0}, reverse=True):
            v_first = line_v + sign * GUARD_PITCH // 2
            v_last = line_v + sign * fingers * GUARD_PITCH
            low, high = sorted((v_first, v_last))
            far = u_limits[1] if direction > 0 else u_limits[0]

            def clear(length):
                u1, u2 = sorted((spine_u - direction * HALF_WIDTH, spine_u + direction * (length + HALF_WIDTH)))
                return free(u1, low - HALF_WIDTH, u2, high + HALF_WIDTH)
            if not clear(MIN_GUARD):
                continue
            short, long = MIN_GUARD, abs(far - spine_u)
            while long - short > 100:
                middle = (short + long) // 2
                if clear(middle):
                    short = middle
                else:
                    long = middle
            length = short // GRID_STEP * GRID_STEP
            if best is None or fingers * length > best[0] * best[1]:
                best = (fingers, length)
        if best is None:
            continue
        fingers, length = best
        finger_length = length - GUARD_GAP
        per_finger = finger_length + GUARD_PITCH
        fingers = min(fingers, max(1, -(-int(needed - added) // per_finger)))
        back_u = spine_u + direction * length
        v_first = line_v + sign * GUARD_PITCH // 2
        v_last = line_v + sign * fingers * GUARD_PITCH
        vss_last = line_v + sign * (fingers * GUARD_PITCH - GUARD_PITCH // 2)

        # the VSS spoke from the back spine to the ring, on a free line along the back spine
        spoke = None
        obstacles = db.Region()
        for region in (guard["everything"].get(spoke_layer), guard["shields"].get(spoke_layer),
                       guard["obstacles"].get(spoke_layer)):
            if region is not None:
                obstacles += region
        for by_layer in guard["new_by_net"].values():
            if spoke_layer in by_layer:
                obstacles += by_layer[spoke_layer]
        top_metal = guard["everything"].get("TopMetal1", db.Region()) + guard["shields"].get("TopMetal1", db.Region()) \
            + guard["obstacles"].get("TopMetal1", db.Region())
        upper = guard["everything"].get("Metal5", db.Region()) + guard["shields"].get("Metal5", db.Region()) \
            + guard["obstacles"].get("Metal5", db.Region())
        lo_v, hi_v = sorted((v_first, vss_last))

        # first choice: a jumper one layer up onto the nearest wall
        jumper = None
        for jumper_layer in (f"Metal{number + 1}", f"Metal{number - 1}"):
            if jumper_layer not in WALL_LAYERS[side]:
                continue
            jumper = find_jumper(guard, frame, jumper_layer, back_u, lo_v, hi_v)
            if jumper:
                break
        for v_spoke in ([] if jumper else range(lo_v, hi_v + 1, GUARD_PITCH)):
            u1, u2 = sorted((back_u, ring_u))
            line = db.Region(frame.box(u1 - 300, v_spoke - HALF_WIDTH, u2 + 300, v_spoke + HALF_WIDTH))
            if not (obstacles & line.sized(SPOKE_CLEARANCE)).is_empty():
                continue
            stack = db.Region(frame.box(ring_u - 950, v_spoke - 950, ring_u + 950, v_spoke + 3750))
            if not (top_metal & stack.sized(TOP_CLEARANCE)).is_empty():
                continue
            if spoke_layer != "Metal5" and not (upper & stack.sized(SPOKE_CLEARANCE)).is_empty():
                continue
            spoke = (v_spoke, u1 - 300, u2 + 300)
            break
        if spoke is None and jumper is None:
            continue

        # the net's spine and fingers
        spine_low, spine_high = sorted((line_v, v_last))
        guard["combs"][disc].append("NEW %s ( %d %d ) ( %d %d )" % (layer, *frame.point(spine_u, spine_low),
                                                                     *frame.point(spine_u, spine_high)))
        added += spine_high - spine_low
        for index in range(1, fingers + 1):
            v = line_v + sign * index * GUARD_PITCH
            guard["combs"][disc].append("NEW %s ( %d %d ) ( %d %d )" % (
                layer, *frame.point(spine_u, v), *frame.point(spine_u + direction * finger_length, v)))
            added += finger_length

        # VSS fingers, the back spine and the stack up to the spoke
        statements = guard["statements"]
        box = frame.box(back_u - HALF_WIDTH, min(v_first, vss_last) - HALF_WIDTH, back_u + HALF_WIDTH,
                        max(v_first, vss_last) + HALF_WIDTH)
        statements.append(f"SWIRE {layer} {box.left} {box.bottom} {box.right} {box.top}")
        for index in range(fingers):
            v = v_first + sign * index * GUARD_PITCH
            u1, u2 = sorted((back_u, spine_u + direction * GUARD_GAP))
            box = frame.box(u1, v - HALF_WIDTH, u2, v + HALF_WIDTH)
            statements.append(f"SWIRE {layer} {box.left} {box.bottom} {box.right} {box.top}")
        if jumper:
            v_spoke, u1, u2, jumper_layer = jumper
            x, y = frame.point(back_u, v_spoke)
            level = min(number, int(jumper_layer[len("Metal"):]))
            # both pads along the VSS finger, so that none reaches towards the net's own line
            statements.append(f"SVIA Via{level}_{ACROSS[side]}{ACROSS[side]} {x} {y}")
            box = frame.box(u1, v_spoke - HALF_WIDTH, u2, v_spoke + HALF_WIDTH)
            statements.append(f"SWIRE {jumper_layer} {box.left} {box.bottom} {box.right} {box.top}")
            guard["obstacles"].setdefault(jumper_layer, db.Region()).insert(box)
            u1, u2 = sorted((spine_u, back_u))
            guard["placed"].append(frame.box(u1 - HALF_WIDTH, min(line_v, v_last) - HALF_WIDTH, u2 + HALF_WIDTH,
                                             max(line_v, v_last) + HALF_WIDTH))
            continue
        v_spoke, u1, u2 = spoke
        x, y = frame.point(back_u, v_spoke)
        for level in range(number, int(spoke_layer[len("Metal"):])):
            letters = ACROSS[side] + ACROSS[side]
            statements.append(f"SVIA Via{level}_{letters} {x} {y}")
            if level > number:
                # a landing between two stacked vias is too small alone for the layer's minimum area
                box = frame.box(back_u - STACK_PAD[0], v_spoke - STACK_PAD[1], back_u + STACK_PAD[0],
                                v_spoke + STACK_PAD[1])
                statements.append(f"SWIRE Metal{level} {box.left} {box.bottom} {box.right} {box.top}")
        box = frame.box(u1, v_spoke - HALF_WIDTH, u2, v_spoke + HALF_WIDTH)
        statements.append(f"SWIRE {spoke_layer} {box.left} {box.bottom} {box.right} {box.top}")
        guard["obstacles"].setdefault(spoke_layer, db.Region()).insert(box)
        x, y = frame.point(ring_u, v_spoke)
        if spoke_layer != "Metal5":
            statements.append(f"SVIA Via{spoke_layer[len('Metal'):]}_{ACROSS[side]}{ACROSS[side]} {x} {y}")
            guard["obstacles"].setdefault("Metal5", db.Region()).insert(frame.box(ring_u - 310, v_spoke - 310,
                                                                                   ring_u + 310, v_spoke + 310))
        statements.append(f"SVIA TopVia1EWNS {x} {y}")
        box = frame.box(ring_u - 950, v_spoke - 950, ring_u + 950, v_spoke + 3750)
        statements.append(f"SWIRE TopMetal1 {box.left} {box.bottom} {box.right} {box.top}")
        guard["obstacles"].setdefault("TopMetal1", db.Region()).insert(box)
        x, y = frame.point(ring_u, v_spoke + 2800)
        statements.append(f"SVIA TopVia2EWNS {x} {y}")
        u1, u2 = sorted((spine_u, back_u))
        guard["placed"].append(frame.box(u1 - HALF_WIDTH, min(line_v, v_last) - HALF_WIDTH, u2 + HALF_WIDTH,
                                         max(line_v, v_last) + HALF_WIDTH))
    return added


def plan(args):
    pads, nets, block_origin = read_def(args.def_path)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if abs(layout.dbu - 0.001) > 1e-9:
        fail(f"{args.gds}: database unit {layout.dbu}, expected 0.001")
    inner = args.ring_inner
    frames = {"west": Frame("west"), "south": Frame("south")}
    for disc, (x, y, _) in pads.items():
        frames[disc] = frames["west"] if x < inner and y >= inner else frames["south"]

    totals = read_spef_totals(args.spef, [nets[d]["name"] for d in nets])
    calibration = {}
    if args.calibration:
        with open(args.calibration) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    calibration[words[0]] = (None if words[1] == "-" else float(words[1]), float(words[2]))

    routes = route(args, pads, nets, block_origin, frames)
    if args.keep_routes:
        # the released routing stays; the site beside the pin starts where the net's last
        # segment on the pin's layer starts
        for disc in nets:
            frame = frames[disc]
            pin_layer = SIDE_LAYERS[frame.side]["pin"]
            starts = []
            for statement in nets[disc]["statements"]:
                layer, points, _ = statement_points(statement)
                uvs = [frame.uv(x, y) for x, y in points]
                if layer == pin_layer and len(uvs) == 2 and uvs[0][1] == uvs[1][1] == routes[disc]["v_pin"]:
                    starts.append(min(u for u, _ in uvs))
            routes[disc]["statements"] = list(nets[disc]["statements"])
            routes[disc]["u"] = min(starts) if starts else block_origin[0]

    pad_width = 80000
    block_box = db.Box(block_origin[0], block_origin[1], block_origin[0] + args.block_size[0],
                       block_origin[1] + args.block_size[1])
    gap_end = min(block_box.left, block_box.bottom)

    # Every drawn shape near the gap, the old discriminator wiring taken out and the new put in
    gap = db.Region()
    gap.insert(db.Box(inner, inner, gap_end, args.gap_length))
    gap.insert(db.Box(inner, inner, args.gap_length, gap_end))
    old = db.Region()
    for disc in nets:
        for statement in nets[disc]["statements"]:
            for _, box, _ in statement_shapes(statement):
                old.insert(box)
    everything = db.Region()
    everything_by_layer = {}
    for layer_name, (layer, datatype) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        found = db.Region(top.begin_shapes_rec_touching(index, gap.bbox().enlarged(CLEARANCE, CLEARANCE)))
        everything_by_layer[layer_name] = (found - old.sized(400)).merged()
        everything += found
    everything = (everything - old.sized(400)).merged()
    # with shield walls, the supply straps on the top layers no longer keep combs away
    comb_everything = db.Region()
    for layer_name, region in everything_by_layer.items():
        if not layer_name.startswith("Top"):
            comb_everything += region
    comb_everything.merge()
    new_by_net = {disc: shapes_of(routes[disc]["statements"]) for disc in routes}
    shield_statements, shield_shapes = [], {}
    if args.walls:
        shield_statements, shield_shapes = plan_shields(args, routes, frames, everything_by_layer, new_by_net,
                                                        block_box)

    placed = db.Region()
    report = []
    combs = {disc: [] for disc in nets}
    # each net's site beside its pin is kept for that net
    pin_sites = {}
    for disc in nets:
        frame = frames[disc]
        v_pin = routes[disc]["v_site"]
        site_u = routes[disc]["u"]
        if args.walls:
            # the runs spread over the whole gap, so a pin's site must leave room for the pads beside it
            site_u = max(site_u, gap_end - PIN_SITE_DEPTH)
        pin_sites[disc] = db.Region(frame.box(site_u, v_pin - args.pin_pitch // 2 + BAND_MARGIN,
                                              gap_end, v_pin + args.pin_pitch // 2 - BAND_MARGIN))
    guard = {"statements": shield_statements, "obstacles": {}, "combs": combs, "placed": [],
             "everything": everything_by_layer, "new_by_net": new_by_net, "shields": shield_shapes}
    for disc in sorted(nets, key=lambda d: totals[nets[d]["name"]]):
        name = nets[disc]["name"]
        frame = frames[disc]
        side = frame.side
        layer = SIDE_LAYERS[side]["across"]
        x, y, _ = pads[disc]
        v0 = routes[disc]["v_pad"]
        # the capacitance of the net after the new routing, estimated from the old one
        length_change = route_length(routes[disc]["statements"]) - route_length(nets[disc]["statements"])
        rate_route = args.route_ff_per_um
        routed = totals[name] + rate_route * length_change / 1000.0
        ff_per_um, base = calibration.get(name, (None, routed))
        ff_per_um = ff_per_um or (GUARDED_FF_PER_UM if args.walls else DEFAULT_FF_PER_UM)
        need = args.target - base
        if need < args.least:
            report.append((disc, name, totals[name], base, 0.0, 0.0, 0, 0.0, "at or above the target"))
            continue
        v_pin, v_site = routes[disc]["v_pin"], routes[disc]["v_site"]
        pin_layer = SIDE_LAYERS[side]["pin"]
        pad_v = y if side == "west" else x
        sites = [  # line, layer, band, spine places, direction of the fingers
            (v0, layer, (pad_v + BAND_MARGIN, pad_v + pad_width - BAND_MARGIN),
             [inner + 2600 + 100 * step for step in range(60)], +1),
            (v_pin, pin_layer, (v_site - args.pin_pitch // 2 + BAND_MARGIN, v_site + args.pin_pitch // 2 - BAND_MARGIN),
             [gap_end - BLOCK_CLEARANCE - HALF_WIDTH - 100 * step for step in range(60)], -1)]
        v_all = [pad_v, pad_v + pad_width, v_site - args.pin_pitch, v_site + args.pin_pitch]
        window = db.Region(frame.box(inner - 2 * CLEARANCE, min(v_all) - 2 * CLEARANCE,
                                     gap_end + 2 * CLEARANCE, max(v_all) + 2 * CLEARANCE))
        base_blocked = ((comb_everything if args.walls else everything) & window).sized(CLEARANCE)
        own_by_layer = {}
        for other, by_layer in new_by_net.items():
            for shape_layer, region in by_layer.items():
                local = region & window
                if local.is_empty():
                    continue
                if other != disc:
                    base_blocked += local.sized(CLEARANCE)
                else:
                    own_by_layer[shape_layer] = local
        base_blocked.insert(block_box.enlarged(BLOCK_CLEARANCE, BLOCK_CLEARANCE))
        for shield_layer in {SIDE_LAYERS[side]["across"], SIDE_LAYERS[side]["pin"]}:
            if shield_layer in shield_shapes:
                base_blocked += (shield_shapes[shield_layer] & window).sized(SHIELD_CLEARANCE)
        for guard_box in guard["placed"]:
            base_blocked.insert(guard_box.enlarged(CLEARANCE, CLEARANCE))
        # a net named in --free-pin-sites may comb into the sites kept for other pins; their own combs
        # placed before it still block it
        for other, site in pin_sites.items():
            if other != disc and disc not in args.free_pin_sites:
                base_blocked += (site & window).sized(CLEARANCE)
        u_limits = (inner + 2600, gap_end - BLOCK_CLEARANCE - HALF_WIDTH)

        length_needed = need / ff_per_um * 1000.0
        added = 0
        fingers_total = 0
        for line_v, site_layer, (v_low, v_high), spine_places, direction in sites:
            if added >= length_needed:
                break
            line = db.Region(frame.box(inner - 2000, line_v - HALF_WIDTH, gap_end, line_v + HALF_WIDTH))
            blocked = base_blocked.dup()
            if site_layer in own_by_layer:
                blocked += (own_by_layer[site_layer] - line).sized(OWN_CLEARANCE)
            blocked += (placed & window).sized(CLEARANCE)
            blocked.merge()

            def free(u1, v1, u2, v2):
                return db.Region(frame.box(u1, v1, u2, v2)).interacting(blocked).is_empty()

            # the spine crosses the site's line where the line is the net's own wire
            own_line = own_by_layer.get(site_layer, db.Region()) & line
            spine_u = None
            for u in spine_places:
                if own_line.interacting(db.Region(frame.box(u - HALF_WIDTH, line_v - HALF_WIDTH,
                                                            u + HALF_WIDTH, line_v + HALF_WIDTH))).is_empty():
                    continue
                if free(u - HALF_WIDTH, line_v - 3 * HALF_WIDTH, u + HALF_WIDTH, line_v + 3 * HALF_WIDTH):
                    spine_u = u
                    break
            if spine_u is None:
                continue
            if args.walls:
                before = len(guard["placed"])
                added += guarded_comb(disc, side, frame, site_layer, line_v, (v_low, v_high), spine_u, direction,
                                      u_limits, free, length_needed - added, guard)
                if added >= length_needed:
                    continue
                # where no guarded comb joins VSS, plain fingers take the rest of the site
                for guard_box in guard["placed"][before:]:
                    blocked.insert(guard_box.enlarged(OWN_CLEARANCE, OWN_CLEARANCE))
                blocked.merge()
                spine_u = None
                for u in spine_places:
                    if own_line.interacting(db.Region(frame.box(u - HALF_WIDTH, line_v - HALF_WIDTH,
                                                                u + HALF_WIDTH, line_v + HALF_WIDTH))).is_empty():
                        continue
                    if free(u - HALF_WIDTH, line_v - 3 * HALF_WIDTH, u + HALF_WIDTH, line_v + 3 * HALF_WIDTH):
                        spine_u = u
                        break
                if spine_u is None:
                    continue
            fingers = []
            spine_low, spine_high = line_v, line_v
            reach = {+1: True, -1: True}
            k = 1
            while added < length_needed and (reach[+1] or reach[-1]) and k < 200:
                for sign in (+1, -1):
                    if added >= length_needed or not reach[sign]:
                        continue
                    v = line_v + sign * k * args.pitch
                    if v - HALF_WIDTH < v_low or v + HALF_WIDTH > v_high:
                        reach[sign] = False
                        continue
                    s1, s2 = (min(v, spine_low), max(v, spine_high))
                    if not free(spine_u - HALF_WIDTH, s1 - HALF_WIDTH, spine_u + HALF_WIDTH, s2 + HALF_WIDTH):
                        reach[sign] = False
                        continue
                    far = u_limits[1] if direction > 0 else u_limits[0]

                    def clear(end):
                        return free(min(spine_u, end) - HALF_WIDTH, v - HALF_WIDTH, max(spine_u, end) + HALF_WIDTH,
                                    v + HALF_WIDTH)
                    if not clear(spine_u + direction * MIN_FINGER):
                        continue
                    low, high = MIN_FINGER, abs(far - spine_u)
                    while high - low > 100:
                        middle = (low + high) // 2
                        if clear(spine_u + direction * middle):
                            low = middle
                        else:
                            high = middle
                    length = low // GRID_STEP * GRID_STEP
                    spine_extra = (v - spine_high if v > spine_high else spine_low - v if v < spine_low else 0)
                    remaining = length_needed - added - spine_extra
                    if remaining < length:
                        length = max(MIN_FINGER, int(remaining / GRID_STEP) * GRID_STEP)
                    spine_low, spine_high = min(spine_low, v), max(spine_high, v)
                    added += length + spine_extra
                    fingers.append((v, spine_u + direction * length))
                k += 1
            comb = db.Region()
            if spine_high > spine_low:
                combs[disc].append("NEW %s ( %d %d ) ( %d %d )" % (site_layer, *frame.point(spine_u, spine_low),
                                                                    *frame.point(spine_u, spine_high)))
                comb.insert(frame.box(spine_u - HALF_WIDTH, spine_low - HALF_WIDTH, spine_u + HALF_WIDTH,
                                      spine_high + HALF_WIDTH))
            for v, end in fingers:
                combs[disc].append("NEW %s ( %d %d ) ( %d %d )" % (site_layer, *frame.point(spine_u, v),
                                                                    *frame.point(end, v)))
                comb.insert(frame.box(min(spine_u, end) - HALF_WIDTH, v - HALF_WIDTH, max(spine_u, end) + HALF_WIDTH,
                                      v + HALF_WIDTH))
            placed += comb
            fingers_total += len(fingers)
        short = length_needed - added
        note = "" if short <= 1000 else f"{short / 1000:.1f} um short of the estimate: no more free space"
        report.append((disc, name, totals[name], base, need, ff_per_um, fingers_total, added / 1000.0, note))

    with open(args.output, "w") as handle:
        handle.write("# routing of the 36 discriminator nets, DEF statements in database units, "
                     "written by flow/disc_load.py plan\n")
        for disc in sorted(nets):
            handle.write(f"NET {nets[disc]['name']} disc[{disc}] track_um {routes[disc]['u'] / 1000:.3f}\n")
            for statement in routes[disc]["statements"]:
                handle.write(statement.replace("+ ROUTED", "NEW") + "\n")
            handle.write("COMB\n")
            for statement in combs[disc]:
                handle.write(statement + "\n")
        if shield_statements:
            handle.write("SHIELD VSS\n")
            for statement in shield_statements:
                handle.write(statement + "\n")
    with open(args.report, "w") as handle:
        handle.write(f"# target {args.target} fF of net capacitance, pitch {args.pitch / 1000} um, "
                     f"written by flow/disc_load.py plan\n")
        handle.write("# disc net routed_fF rerouted_fF need_fF fF_per_um fingers added_um note\n")
        for disc, name, total, base, need, ff, count, length, note in sorted(report):
            handle.write(f"{disc} {name} {total:.2f} {base:.2f} {need:.2f} {ff:.4f} {count} {length:.1f} {note}\n")
    short_nets = [row for row in report if row[8] and row[8] != "at or above the target"]
    print(f"disc_load: 36 nets rerouted, combs on {sum(1 for disc in combs if combs[disc])} nets, "
          f"{sum(row[7] for row in report):.0f} um of comb; {len(short_nets)} nets short of space")
    for row in short_nets:
        print(f"disc_load: disc[{row[0]}] {row[8]}")


def route_length(statements):
    total = 0
    for statement in statements:
        words = statement.split()
        if words[-1].startswith("Via") or "RECT" in words:
            continue
        _, points, _ = statement_points(statement)
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            total += abs(x2 - x1) + abs(y2 - y1)
    return total


def calibrate(args):
    """Capacitance of each net after the new routing, and what its comb added per micrometre, from
    the extractions without and with the combs."""
    lengths = {}
    with open(args.report) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                lengths[words[1]] = float(words[7])
    before = read_spef_totals(args.before, list(lengths))
    after = read_spef_totals(args.after, list(lengths))
    with open(args.output, "w") as handle:
        handle.write("# net fF_per_um routed_fF, from the extractions without and with the combs "
                     "(flow/disc_load.py calibrate)\n")
        for name in sorted(lengths):
            if lengths[name] > 0:
                rate = (after[name] - before[name]) / lengths[name]
                if rate <= 0:
                    fail(f"{name}: its comb added {after[name] - before[name]:.2f} fF")
                handle.write(f"{name} {rate:.5f} {before[name]:.3f}\n")
            else:
                handle.write(f"{name} - {before[name]:.3f}\n")
    print(f"disc_load: calibrated {sum(1 for v in lengths.values() if v > 0)} combs on {len(lengths)} nets")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("plan")
    p.add_argument("--def", dest="def_path", required=True)
    p.add_argument("--gds", required=True)
    p.add_argument("--spef", required=True)
    p.add_argument("--calibration")
    p.add_argument("--target", type=float, required=True, help="net capacitance to reach, fF")
    p.add_argument("--least", type=float, default=1.0, help="smallest shortfall worth a comb, fF")
    p.add_argument("--pitch", type=int, default=1680, help="finger pitch, nm")
    p.add_argument("--ring-inner", type=int, default=320000, help="inner edge of the pad ring, nm")
    p.add_argument("--gap-length", type=int, default=1950000, help="end of the gap along each edge, nm")
    p.add_argument("--block-size", type=int, nargs=2, default=[616320, 616140])
    p.add_argument("--pin-offset", type=int, default=16800, help="first discriminator pin from the block's corner, nm")
    p.add_argument("--pin-pitch", type=int, default=33600, help="discriminator pin pitch, nm")
    p.add_argument("--track-pitch", type=int, default=2400, help="pitch of the runs along the gap, nm")
    p.add_argument("--track-margin", type=int, default=2600, help="runs' distance from the core, nm")
    p.add_argument("--core-wall-offset", type=int, default=0,
                   help="offset of the wall on the core side of the track nearest the core, nm (half a pitch if less)")
    p.add_argument("--pad-pin-middle", type=int, default=39975, help="middle of the pad's output pin, nm")
    p.add_argument("--keep-routes", action="store_true", help="keep the released routing, add combs only")
    p.add_argument("--runs", choices=["alternate", "single"], default="alternate",
                   help="runs on two layers by turns, or on the layer of the pad's first segment")
    p.add_argument("--walls", action="store_true", help="VSS shield walls beside every run")
    p.add_argument("--free-pin-sites", type=lambda text: {int(word) for word in text.split(",")}, default=set(),
                   help="nets, by discriminator index, whose combs ignore the other nets' pin sites")
    p.add_argument("--route-ff-per-um", type=float, default=0.08, help="capacitance of a routed wire, fF/um")
    p.add_argument("--output", required=True)
    p.add_argument("--report", required=True)
    c = sub.add_parser("calibrate")
    c.add_argument("--report", required=True)
    c.add_argument("--before", required=True)
    c.add_argument("--after", required=True)
    c.add_argument("--output", required=True)
    args = parser.parse_args()
    plan(args) if args.command == "plan" else calibrate(args)


if __name__ == "__main__":
    main()
