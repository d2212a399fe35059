"""Two-dimensional capacitance of interconnect cross-sections over the substrate."""

import ctypes
import glob
import math
import os
import re

# The panel systems are a few hundred unknowns. A threaded BLAS on a shared
# machine spends far longer starting and waiting on its threads than solving,
# so we hold it to one thread (this also applies to the caller's process).
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np


def single_thread_blas():
    folder = os.path.join(os.path.dirname(np.__file__), os.pardir, "numpy.libs")
    for path in glob.glob(os.path.join(folder, "*openblas*")):
        try:
            library = ctypes.CDLL(path)
        except OSError:
            continue
        for name in ("scipy_openblas_set_num_threads64_", "openblas_set_num_threads64_",
                     "openblas_set_num_threads"):
            setter = getattr(library, name, None)
            if setter is not None:
                setter(1)
                return


single_thread_blas()

EPSILON_0 = 8.8541878128e-3

GROUND_KEYS = frozenset({"VDD", "VSS", "vdd", "vss", "VPWR", "VGND", "ground"})
GROUND_PREFIX = "@ground"

# Validated range
METAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIA_LAYERS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
MAX_WIDTH_UM = 60.0
MIN_VIA_WIDTH_UM = 0.19
MIN_SPACING_UM = 0.18
MAX_SPAN_UM = 150.0
MIN_WINDOW_UM = 1.0
MAX_WINDOW_UM = 200.0
WINDOW_UM = 25.0
MAX_ASPECT = 150.0
MAX_RECTANGLES = 400
MAX_HEIGHT_UM = 15.0

# Convergence held against a solve at half the panel density
CONVERGENCE_TOTAL = 0.02
CONVERGENCE_MUTUAL = 0.03
CONVERGENCE_FLOOR = 0.003

# A section that fails the check is solved again with the panels halved, at
# most twice, and each solve is held against the one before it. The finer
# systems grow quickly, so a section that would need more panels is refused.
REFINED_DENSITIES = (2.0, 4.0)
MAX_REFINED_PANELS = 6000

# Panels grow from every corner towards the middle of a side
END_PANEL_UM = 0.07
PANEL_GROWTH = 1.5
LARGEST_PANEL_UM = 0.3
LONG_SIDE_UM = 2.0
FAR_SHARE = 0.1
THIN_DIELECTRIC_UM = 0.1
INTERFACE_GROWTH = 1.35
INTERFACE_REACH_UM = 12.0
NEAR_FACTOR = 4.0
FAR_UM = 3.0


class SolverError(Exception):
    pass


class Stack:
    def __init__(self, dielectrics, conductors, vias):
        self.dielectrics = dielectrics
        self.conductors = conductors
        self.vias = vias
        self.layers = {}
        self.wmin = {}
        self.smin = {}
        for name, (bottom, top, wmin, smin) in conductors.items():
            self.layers[name] = (bottom, top)
            self.wmin[name] = wmin
            self.smin[name] = smin
        for name, (lower, upper) in vias.items():
            self.layers[name] = (conductors[lower][1], conductors[upper][0])
        self.eps = [(bottom, top, er) for (_, bottom, top, er) in dielectrics]
        self.slabs = merge_thin_slabs(self.eps)

    def permittivity(self, z):
        for bottom, top, er in self.slabs:
            if bottom <= z < top:
                return er
        if z >= self.slabs[-1][1]:
            return self.slabs[-1][2]
        raise SolverError(f"height {z:.3f} um lies below the stack")


def merge_thin_slabs(slabs):
    # A slab thinner than THIN_DIELECTRIC_UM joins the slab below it with the
    # series permittivity of the pair, and neighbours within 1% of each other
    # join too. This keeps interface panels off the nitride's 0.04 um and off
    # the faces of Metal1.
    merged = [list(slab) for slab in slabs]
    index = 0
    while index < len(merged):
        bottom, top, er = merged[index]
        thin = top - bottom < THIN_DIELECTRIC_UM
        close = index > 0 and abs(er / merged[index - 1][2] - 1.0) < 0.01
        if (thin or close) and len(merged) > 1:
            other = index - 1 if index > 0 else index + 1
            ob, ot, oe = merged[other]
            low, high = min(bottom, ob), max(top, ot)
            series = (top - bottom) / er + (ot - ob) / oe
            merged[min(index, other)] = [low, high, (high - low) / series]
            del merged[max(index, other)]
            index = max(min(index, other), 0)
            continue
        index += 1
    return [tuple(slab) for slab in merged]


ITF_LINE = re.compile(r"^(DIELECTRIC|CONDUCTOR|VIA)\s+(\w+)\s*\{([^}]*)\}\s*$")
ITF_FIELD = re.compile(r"(\w+)\s*=\s*(\S+)")


def read_stack(itf_path):
    entries = []
    with open(itf_path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("$"):
                continue
            if re.match(r"^TECHNOLOGY\s*=\s*\w+$", line):
                continue
            match = ITF_LINE.match(line)
            if not match:
                raise SolverError(f"{itf_path}:{number}: cannot parse: {line}")
            kind, name, body = match.groups()
            fields = dict(ITF_FIELD.findall(body))
            if ITF_FIELD.sub("", body).strip():
                raise SolverError(f"{itf_path}:{number}: cannot parse fields: {body.strip()}")
            entries.append((number, kind, name, fields))

    def number_of(fields, key, number):
        try:
            value = float(fields[key])
        except (KeyError, ValueError):
            raise SolverError(f"{itf_path}:{number}: missing or bad {key}") from None
        if not math.isfinite(value) or value < 0:
            raise SolverError(f"{itf_path}:{number}: bad {key} {fields[key]}")
        return value

    # Heights from the substrate up. The file lists layers from the top down.
    # Each dielectric stacks on the one below it, and a conductor's bottom lies
    # at the bottom of the dielectric listed just above it (the ITF convention),
    # so Metal1 sits on dummyOx at 1.48 um and Metal2 0.92 um higher.
    dielectrics = []
    conductors = {}
    vias = {}
    height = 0.0
    for number, kind, name, fields in reversed(entries):
        if kind == "DIELECTRIC":
            thickness = number_of(fields, "THICKNESS", number)
            er = number_of(fields, "ER", number)
            if thickness <= 0 or er < 1:
                raise SolverError(f"{itf_path}:{number}: bad dielectric {name}")
            dielectrics.append((name, height, height + thickness, er))
            height += thickness
        elif kind == "CONDUCTOR":
            thickness = number_of(fields, "THICKNESS", number)
            wmin = number_of(fields, "WMIN", number)
            smin = number_of(fields, "SMIN", number)
            if name in conductors:
                raise SolverError(f"{itf_path}:{number}: conductor {name} given twice")
            conductors[name] = (height, height + thickness, wmin, smin)
        else:
            if "FROM" not in fields or "TO" not in fields:
                raise SolverError(f"{itf_path}:{number}: via {name} without FROM and TO")
            vias[name] = (fields["FROM"], fields["TO"], number)

    checked = {}
    for name, (lower, upper, number) in vias.items():
        if lower not in conductors or upper not in conductors:
            raise SolverError(f"{itf_path}:{number}: via {name} joins an unknown conductor")
        checked[name] = (lower, upper)
    for name in METAL_LAYERS:
        if name not in conductors:
            raise SolverError(f"{itf_path}: conductor {name} is missing")
    for name in VIA_LAYERS:
        if name not in checked:
            raise SolverError(f"{itf_path}: via {name} is missing")
    if not dielectrics:
        raise SolverError(f"{itf_path}: no dielectric")
    return Stack(dielectrics, conductors, checked)


def is_ground(key):
    return (isinstance(key, str) and key.startswith(GROUND_PREFIX)) or key in GROUND_KEYS


# Section checks

def layer_extent(stack, layer):
    if layer not in METAL_LAYERS and layer not in VIA_LAYERS:
        raise SolverError(f"layer {layer!r} is outside the validated layers")
    if layer not in stack.layers:
        raise SolverError(f"layer {layer!r} is missing from the stack")
    return stack.layers[layer]


def rectangles_of(stack, conductors, targets, window_um):
    rectangles = []
    for entry in conductors:
        if len(entry) != 4:
            raise SolverError(f"conductor entry {entry!r} is not (key, layer, x1, x2)")
        key, layer, x1, x2 = entry
        bottom, top = layer_extent(stack, layer)
        x1, x2 = float(x1), float(x2)
        if not (math.isfinite(x1) and math.isfinite(x2)) or x2 <= x1:
            raise SolverError(f"conductor {key!r} on {layer} has no width ({x1}, {x2})")
        rectangles.append([key, layer, x1, x2, bottom, top])

    target_rectangles = [r for r in rectangles if r[0] in targets]
    for target in targets:
        if is_ground(target):
            raise SolverError(f"target {target!r} is a grounded key")
        if not any(r[0] == target for r in rectangles):
            raise SolverError(f"target {target!r} has no conductor in the section")

    if window_um is not None:
        window_um = float(window_um)
        if not MIN_WINDOW_UM <= window_um <= MAX_WINDOW_UM:
            raise SolverError(f"window {window_um} um is outside {MIN_WINDOW_UM} to {MAX_WINDOW_UM} um")
        left = min(r[2] for r in target_rectangles) - window_um
        right = max(r[3] for r in target_rectangles) + window_um
        kept = []
        for r in rectangles:
            if r[2] >= left and r[3] <= right:
                kept.append(r)
                continue
            # A shape cut by the window keeps its inner part, unless that part
            # is a sliver narrower than the layer's minimum width.
            x1, x2 = max(r[2], left), min(r[3], right)
            if x2 - x1 >= minimum_width(stack, r[1]):
                kept.append([r[0], r[1], x1, x2, r[4], r[5]])
        rectangles = kept

    rectangles = merge_same_layer(rectangles)
    if len(rectangles) > MAX_RECTANGLES:
        raise SolverError(f"{len(rectangles)} rectangles, more than {MAX_RECTANGLES}")
    span = max(r[3] for r in rectangles) - min(r[2] for r in rectangles)
    if span > MAX_SPAN_UM:
        raise SolverError(f"section spans {span:.1f} um, more than {MAX_SPAN_UM} um")

    for key, layer, x1, x2, bottom, top in rectangles:
        width = x2 - x1
        if width < minimum_width(stack, layer) - 1e-6:
            raise SolverError(f"{key!r} on {layer} is {width:.3f} um wide, below the minimum")
        if width > MAX_WIDTH_UM:
            raise SolverError(f"{key!r} on {layer} is {width:.1f} um wide, above {MAX_WIDTH_UM} um")
        if max(width, top - bottom) / min(width, top - bottom) > MAX_ASPECT:
            raise SolverError(f"{key!r} on {layer} exceeds the aspect limit {MAX_ASPECT}")
        if top > MAX_HEIGHT_UM + 1e-9:
            raise SolverError(f"{key!r} on {layer} reaches above {MAX_HEIGHT_UM} um")

    check_spacing(stack, rectangles)
    return rectangles


def merge_same_layer(rectangles):
    merged = []
    for r in sorted(rectangles, key=lambda r: (str(r[0]), r[1], r[2])):
        last = merged[-1] if merged else None
        if last and last[0] == r[0] and last[1] == r[1] and r[2] <= last[3] + 1e-9:
            last[3] = max(last[3], r[3])
        else:
            merged.append(list(r))
    return merged


def minimum_width(stack, layer):
    if layer in stack.wmin:
        return stack.wmin[layer]
    return MIN_VIA_WIDTH_UM


def check_spacing(stack, rectangles):
    order = sorted(range(len(rectangles)), key=lambda i: rectangles[i][2])
    for position, i in enumerate(order):
        a = rectangles[i]
        for j in order[position + 1:]:
            b = rectangles[j]
            if b[2] - a[3] > 2 * MIN_SPACING_UM + 2.0:
                break
            if a[0] == b[0]:
                continue
            dx = max(b[2] - a[3], a[2] - b[3], 0.0)
            dz = max(b[4] - a[5], a[4] - b[5], 0.0)
            gap = math.hypot(dx, dz)
            limit = MIN_SPACING_UM
            if a[1] == b[1] and a[1] in stack.smin:
                limit = max(limit, stack.smin[a[1]])
            if gap < limit - 1e-6:
                raise SolverError(
                    f"{a[0]!r} on {a[1]} and {b[0]!r} on {b[1]} stand {gap:.3f} um apart, "
                    f"below the validated {limit:.3f} um")


# Panels

def graded(length, density):
    first = END_PANEL_UM / density
    largest = LARGEST_PANEL_UM / density
    sizes = []
    covered_length = 0.0
    while covered_length < 0.5 * length - 1e-12:
        size = min(first * PANEL_GROWTH ** len(sizes), largest)
        sizes.append(size)
        covered_length += size
    half = np.array(sizes) * (0.5 * length / covered_length)
    return np.concatenate(([0.0], np.cumsum(np.concatenate((half, half[::-1])))))


def graded_long(length, density, distance):
    # On a long side the panels may also grow with the distance from the
    # nearest target, so that a wide plane costs little away from the nets.
    first = END_PANEL_UM / density
    samples = np.linspace(0.0, length, max(16, int(length / 0.02)))
    corner = np.minimum(samples, length - samples)
    largest = np.maximum(LARGEST_PANEL_UM, FAR_SHARE * distance(samples)) / density
    size = np.minimum(first + (PANEL_GROWTH - 1.0) * corner, largest)
    steps = np.concatenate(([0.0], np.cumsum(np.diff(samples) * 0.5 * (1.0 / size[1:] + 1.0 / size[:-1]))))
    count = max(2, int(math.ceil(steps[-1] - 1e-9)))
    return np.interp(np.linspace(0.0, steps[-1], count + 1), steps, samples)


def covered(point, rectangles, skip):
    x, z = point
    for index, (x1, x2, z1, z2) in enumerate(rectangles):
        if index != skip and x1 - 1e-9 <= x <= x2 + 1e-9 and z1 - 1e-9 <= z <= z2 + 1e-9:
            return True
    return False


def distance_along(origin, direction, start, aimed):
    def distance(samples):
        x = origin[0] + direction[0] * (start + samples)
        z = origin[1] + direction[1] * (start + samples)
        across = np.maximum(np.maximum(aimed[None, :, 0] - x[:, None], x[:, None] - aimed[None, :, 1]), 0.0)
        upward = np.maximum(np.maximum(aimed[None, :, 2] - z[:, None], z[:, None] - aimed[None, :, 3]), 0.0)
        return np.hypot(across, upward).min(axis=1)
    return distance


def conductor_panels(rectangles, conductor_index, stack, density, targets):
    # Conductors away from every target get panels twice as long: their
    # charge shapes the targets' rows far less than that of the near ones.
    bounds = np.array([r[2:6] for r in rectangles])
    aimed = bounds[[r[0] in targets for r in rectangles]]
    across = np.maximum(np.maximum(aimed[None, :, 0] - bounds[:, None, 1], bounds[:, None, 0] - aimed[None, :, 1]), 0.0)
    upward = np.maximum(np.maximum(aimed[None, :, 2] - bounds[:, None, 3], bounds[:, None, 2] - aimed[None, :, 3]), 0.0)
    near = (np.hypot(across, upward).min(axis=1) <= FAR_UM).tolist()
    spacing = {}
    boxes = {}
    local_density = {}
    for rectangle, close in zip(rectangles, near):
        key, _, x1, x2, bottom, top = rectangle
        boxes.setdefault(key, []).append((x1, x2, bottom, top))
        local_density[(key, len(boxes[key]) - 1)] = density if close else 0.5 * density
    breaks_z = sorted({b for b, _, _ in stack.slabs} | {t for _, t, _ in stack.slabs})

    pieces = []
    for key, own in boxes.items():
        owner = conductor_index[key]
        for index, (x1, x2, z1, z2) in enumerate(own):
            rectangle_density = local_density[(key, index)]
            sides = (
                ((x1, z1), (1.0, 0.0), x2 - x1, (0.0, -1.0)),
                ((x1, z2), (1.0, 0.0), x2 - x1, (0.0, 1.0)),
                ((x1, z1), (0.0, 1.0), z2 - z1, (-1.0, 0.0)),
                ((x2, z1), (0.0, 1.0), z2 - z1, (1.0, 0.0)),
            )
            for origin, direction, length, normal in sides:
                cuts = {0.0, length}
                if len(own) > 1:
                    for ox1, ox2, oz1, oz2 in own:
                        for value in ((ox1, ox2) if direction[0] else (oz1, oz2)):
                            offset = value - (origin[0] if direction[0] else origin[1])
                            if 0.0 < offset < length:
                                cuts.add(offset)
                if direction[1]:
                    for value in breaks_z:
                        offset = value - origin[1]
                        if 1e-6 < offset < length - 1e-6:
                            cuts.add(offset)
                cuts = sorted(cuts)
                for start, stop in zip(cuts[:-1], cuts[1:]):
                    middle = 0.5 * (start + stop)
                    outside = (origin[0] + direction[0] * middle + normal[0] * 1e-6,
                               origin[1] + direction[1] * middle + normal[1] * 1e-6)
                    if len(own) > 1 and covered(outside, own, index):
                        continue
                    piece = (round(stop - start, 9), rectangle_density)
                    if piece[0] > LONG_SIDE_UM:
                        nodes = graded_long(*piece, distance_along(origin, direction, start, aimed))
                        offsets, sizes = nodes[:-1], np.diff(nodes)
                    else:
                        if piece not in spacing:
                            nodes = graded(*piece)
                            spacing[piece] = (nodes[:-1], np.diff(nodes))
                        offsets, sizes = spacing[piece]
                    pieces.append((origin[0] + direction[0] * (start + offsets),
                                   origin[1] + direction[1] * (start + offsets),
                                   direction, sizes, owner, stack.permittivity(outside[1])))

    table = np.empty((sum(len(piece[3]) for piece in pieces), 7))
    row = 0
    for x, z, direction, sizes, owner, er in pieces:
        table[row:row + len(sizes)] = np.column_stack(
            (x, z, np.full_like(sizes, direction[0]), np.full_like(sizes, direction[1]), sizes,
             np.full_like(sizes, owner), np.full_like(sizes, er)))
        row += len(sizes)
    return table


def interface_panels(rectangles, stack, density):
    left = min(r[2] for r in rectangles)
    right = max(r[3] for r in rectangles)
    lowest = min(r[4] for r in rectangles)
    highest = max(r[5] for r in rectangles)
    panels = []
    for (_, top, below), (_, _, above) in zip(stack.slabs[:-1], stack.slabs[1:]):
        if abs(above - below) < 1e-9:
            continue
        z = top
        gap = max(lowest - z, z - highest, 0.0)
        if gap > INTERFACE_REACH_UM:
            continue
        size = min(max(0.5 * gap, 0.1), 1.0) / density
        margin = 3.0 * max(z, gap) + 4.0
        edges = [left]
        while edges[-1] < right - 1e-9:
            edges.append(min(edges[-1] + size, right))
        step = size
        while edges[-1] < right + margin:
            step *= INTERFACE_GROWTH
            edges.append(edges[-1] + step)
        step = size
        head = [left]
        while head[-1] > left - margin:
            step *= INTERFACE_GROWTH
            head.append(head[-1] - step)
        edges = sorted(set(head[1:] + edges))

        blocked = [(r[2], r[3]) for r in rectangles if r[4] - 1e-9 <= z <= r[5] + 1e-9]
        for a, b in zip(edges[:-1], edges[1:]):
            pieces = [(a, b)]
            for x1, x2 in blocked:
                split = []
                for p, q in pieces:
                    if q <= x1 or p >= x2:
                        split.append((p, q))
                        continue
                    if p < x1:
                        split.append((p, x1))
                    if q > x2:
                        split.append((x2, q))
                pieces = split
            for p, q in pieces:
                if q - p > 1e-6:
                    panels.append((p, z, 1.0, 0.0, q - p, below, above))
    return np.array(panels).reshape(-1, 7)


# Kernels

def log_integral(u, h, length):
    h = np.abs(h)

    def primitive(t):
        square = t * t + h * h
        with np.errstate(divide="ignore", invalid="ignore"):
            value = 0.5 * t * np.log(square) - t + h * np.arctan2(t, h)
        return np.where(square > 0.0, value, 0.0)

    return primitive(length - u) - primitive(-u)


def field_z(u, h, length, dz, nz):
    with np.errstate(divide="ignore", invalid="ignore"):
        near = u * u + h * h
        far = (u - length) ** 2 + h * h
        parallel = 0.5 * np.log(np.where(far > 0.0, near / np.where(far > 0.0, far, 1.0), 1.0))
    magnitude = np.abs(h)
    perpendicular = np.sign(h) * (np.arctan2(length - u, magnitude) - np.arctan2(-u, magnitude))
    return parallel * dz + perpendicular * nz


def local(px, pz, ox, oz, dx, dz):
    rx = px - ox
    rz = pz - oz
    return rx * dx + rz * dz, -rx * dz + rz * dx


def near_correction(i, j, ox, oz, dx, dz, length, px, pz, image, field):
    sz, sdz = (-oz, -dz) if image else (oz, dz)
    u, h = local(px[i], pz[i], ox[j], sz[j], dx[j], sdz[j])
    offset = pz[i] - sz[j] - 0.5 * length[j] * sdz[j]
    spread = (px[i] - px[j]) ** 2 + offset ** 2
    if field:
        exact = field_z(u, h, length[j], sdz[j], dx[j])
        with np.errstate(divide="ignore", invalid="ignore"):
            midpoint = np.where(spread > 0.0, length[j] * offset / np.where(spread > 0.0, spread, 1.0), 0.0)
        return exact - midpoint
    exact = log_integral(u, h, length[j])
    midpoint = 0.5 * length[j] * np.log(np.where(i == j, 1.0, spread))
    return exact - midpoint


def potential_midpoint(i, j, px, pz, length):
    across = (px[i] - px[j]) ** 2
    real = np.where(i == j, 1.0, across + (pz[i] - pz[j]) ** 2)
    return 0.5 * length[j] * np.log((across + (pz[i] + pz[j]) ** 2) / real)


def near_pairs(px, pz, cz, length, columns):
    reach = NEAR_FACTOR * length[columns]
    order = np.argsort(px, kind="stable")
    sorted_x = px[order]
    low = np.searchsorted(sorted_x, px[columns] - reach, side="left")
    high = np.searchsorted(sorted_x, px[columns] + reach, side="right")
    counts = high - low
    column = np.repeat(np.arange(len(columns)), counts)
    start = np.repeat(low - np.concatenate(([0], np.cumsum(counts)[:-1])), counts)
    rows = order[start + np.arange(counts.sum())]
    columns_full = columns[column]
    distance = (px[rows] - px[columns_full]) ** 2 + (pz[rows] - cz[columns_full]) ** 2
    keep = distance < reach[column] ** 2
    return rows[keep], columns_full[keep]


def solve(rectangles, stack, target_keys, density, layered, max_panels=None):
    keys = []
    for r in rectangles:
        if r[0] not in keys:
            keys.append(r[0])
    conductor_index = {key: index for index, key in enumerate(keys)}
    panels = conductor_panels(rectangles, conductor_index, stack, density, set(target_keys))
    count = len(panels)
    if layered:
        panels = np.vstack([panels, interface_panels(rectangles, stack, density)])
        ground_z = 0.0
    else:
        ground_z = uniform_ground(stack)
    total = len(panels)
    if max_panels is not None and total > max_panels:
        raise SolverError(f"{total} panels at density {density:g}, more than {max_panels}")

    ox = panels[:, 0]
    oz = panels[:, 1] - ground_z
    dx = panels[:, 2]
    dz = panels[:, 3]
    length = panels[:, 4]
    px = ox + 0.5 * length * dx
    pz = oz + 0.5 * length * dz
    if np.any(pz[:count] <= 0.0):
        raise SolverError("a conductor reaches the substrate plane")

    # Far pairs by the midpoint rule in single precision, near pairs again in
    # double precision and then integrated exactly. Coordinates are taken from
    # the section's middle so that single precision holds at chip coordinates.
    matrix = np.empty((total, total))
    x = (px - 0.5 * (px.min() + px.max())).astype(np.float32)
    z = pz.astype(np.float32)
    across = np.subtract.outer(x[:count], x)
    np.multiply(across, across, out=across)
    real = np.subtract.outer(z[:count], z)
    np.multiply(real, real, out=real)
    real += across
    real[np.arange(count), np.arange(count)] = 1.0
    image = np.add.outer(z[:count], z)
    np.multiply(image, image, out=image)
    image += across
    np.divide(image, real, out=image)
    np.log(image, out=image)
    np.multiply(image, (0.5 * length).astype(np.float32), out=matrix[:count])
    if total > count:
        across = np.subtract.outer(px[count:], px) ** 2
        rise = np.subtract.outer(pz[count:], pz)
        lift = np.add.outer(pz[count:], pz)
        real = across + rise * rise
        real[np.arange(total - count), np.arange(count, total)] = 1.0
        matrix[count:] = length * (rise / real - lift / (across + lift * lift))

    everything = np.arange(total)
    low_columns = np.nonzero(pz + pz.min() < NEAR_FACTOR * length)[0]
    pairs = (near_pairs(px, pz, pz, length, everything), near_pairs(px, pz, -pz, length, low_columns))
    i = np.concatenate([pair[0] for pair in pairs])
    j = np.concatenate([pair[1] for pair in pairs])
    head = i < count
    matrix[i[head], j[head]] = potential_midpoint(i[head], j[head], px, pz, length)
    for mirrored, (i, j) in zip((False, True), pairs):
        head = i < count
        sign = 1.0 if mirrored else -1.0
        ci, cj = i[head], j[head]
        matrix[ci, cj] += sign * near_correction(ci, cj, ox, oz, dx, dz, length, px, pz, mirrored, False)
        fi, fj = i[~head], j[~head]
        matrix[fi, fj] -= sign * near_correction(fi, fj, ox, oz, dx, dz, length, px, pz, mirrored, True)

    if total > count:
        below = panels[count:, 5]
        above = panels[count:, 6]
        interfaces = np.arange(count, total)
        matrix[count:] *= (above - below)[:, None]
        matrix[interfaces, interfaces] = (above + below) * np.pi

    owner = panels[:count, 5].astype(int)
    er = panels[:count, 6]
    right = np.zeros((total, len(target_keys)))
    for column, key in enumerate(target_keys):
        right[:count, column] = owner == conductor_index[key]
    try:
        charge = np.linalg.solve(matrix, right)
    except np.linalg.LinAlgError as error:
        raise SolverError(f"panel system is singular: {error}") from None
    if not np.all(np.isfinite(charge)):
        raise SolverError("panel system gave no finite solution")

    if not layered:
        er = np.full(count, uniform_permittivity(stack))
    weights = 2.0 * np.pi * EPSILON_0 * er * length[:count]
    per_conductor = np.zeros((len(keys), len(target_keys)))
    np.add.at(per_conductor, owner, weights[:, None] * charge[:count])
    return keys, per_conductor, count


def uniform_permittivity(stack):
    metal_bottom = stack.layers["Metal1"][0]
    return stack.permittivity(metal_bottom + 1e-6)


def uniform_ground(stack):
    # Slabs under Metal1 become an equivalent thickness of the Metal1 oxide.
    reference = uniform_permittivity(stack)
    metal_bottom = stack.layers["Metal1"][0]
    shift = 0.0
    for bottom, top, er in stack.slabs:
        top = min(top, metal_bottom)
        if top > bottom:
            shift += (top - bottom) * (1.0 - reference / er)
    return shift


def rows_from(keys, per_conductor, target_keys):
    rows = {}
    for column, target in enumerate(target_keys):
        total = per_conductor[keys.index(target), column]
        row = {"total": float(total)}
        coupled = 0.0
        for index, key in enumerate(keys):
            if key == target or is_ground(key):
                continue
            mutual = -float(per_conductor[index, column])
            row[key] = mutual
            coupled += mutual
        row["ground"] = float(total) - coupled
        rows[target] = row
    return rows


def section_rows(stack, conductors, targets, window_um=None):
    """Rows of the capacitance matrix per um of section length, in fF/um.

    conductors holds (key, layer, x1_um, x2_um); rectangles sharing a key form
    one conductor, and grounded keys are lumped into "ground". Each target row
    holds "total", the coupling to every other ungrounded key and "ground".
    With window_um, conductors are clipped to that lateral distance from the
    targets. Raises SolverError outside the validated range or when halving
    the panels still moves the answer too far after two further halvings.
    """
    targets = list(dict.fromkeys(targets))
    if not targets:
        raise SolverError("no target")
    rectangles = rectangles_of(stack, conductors, set(targets), window_um)

    keys, fine, _ = solve(rectangles, stack, targets, 1.0, True)
    _, coarse, _ = solve(rectangles, stack, targets, 0.5, True)
    first = convergence_problem(keys, fine, coarse, targets)
    problem = first

    # Refine while two successive solves disagree
    for density in REFINED_DENSITIES:
        if problem is None:
            break
        coarse = fine
        try:
            _, fine, _ = solve(rectangles, stack, targets, density, True, MAX_REFINED_PANELS)
        except SolverError as error:
            raise SolverError(f"{first} when the panels were halved, and refining stopped at {error}") from None
        problem = convergence_problem(keys, fine, coarse, targets)
    if problem is not None:
        raise SolverError(f"{first} when the panels were halved, and {problem} at the last of "
                          f"{len(REFINED_DENSITIES)} further halvings")
    check_signs(keys, fine, targets)

    # The panel error falls with the square of the panel size, so one
    # Richardson step on the last two solves removes most of what is left.
    return rows_from(keys, fine + (fine - coarse) / 3.0, targets)


def convergence_problem(keys, fine, coarse, targets):
    for column, target in enumerate(targets):
        index = keys.index(target)
        total = fine[index, column]
        if not math.isfinite(total) or total <= 0.0:
            raise SolverError(f"{target!r}: no positive self capacitance")
        if abs(coarse[index, column] - total) > CONVERGENCE_TOTAL * total:
            return (f"{target!r}: total moved {abs(coarse[index, column] / total - 1):.1%} "
                    f"(limit {CONVERGENCE_TOTAL:.0%})")
        for other, key in enumerate(keys):
            if other == index:
                continue
            value = -fine[other, column]
            change = abs(coarse[other, column] + value)
            if change > max(CONVERGENCE_MUTUAL * abs(value), CONVERGENCE_FLOOR * total):
                return f"{target!r} to {key!r}: coupling moved {change:.2e} fF/um"
    return None


def check_signs(keys, fine, targets):
    for column, target in enumerate(targets):
        index = keys.index(target)
        total = fine[index, column]
        for other, key in enumerate(keys):
            if other != index and -fine[other, column] < -CONVERGENCE_FLOOR * total:
                raise SolverError(f"{target!r} to {key!r}: negative coupling {-fine[other, column]:.2e} fF/um")
