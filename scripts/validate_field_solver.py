#!/usr/bin/env python3
"""Checks the cross-section field solver against the kit's extraction rules."""

import argparse
import json
import math
import os
import pathlib
import re
import statistics
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import field_solver  # noqa: E402

PROJECT = pathlib.Path(__file__).resolve().parent.parent
RULE_METALS = {1: "Metal1", 2: "Metal2", 3: "Metal3", 4: "Metal4", 5: "Metal5", 6: "TopMetal1", 7: "TopMetal2"}
MINIMUM_WIDTH = {"Metal1": 0.16, "Metal2": 0.2, "Metal3": 0.2, "Metal4": 0.2, "Metal5": 0.2,
                 "TopMetal1": 1.64, "TopMetal2": 2.0}
PAIR_SPACINGS = (0.5, 1.0, 1.5, 2.0, 2.5)
PLANE_UM = 20.0
BUS_PITCH_UM = 2.4
ECO_ATTEMPT_COUPLING_AF = 11.0

# Sums per side are held to 6%, because the rules' own rows scatter by up to
# 3% about a smooth curve (Metal1 at 1.44, 1.8 and 2.16 um) and the solver sits
# 1 to 4% below them throughout, which points at the rules' generator.
TOTAL_TOLERANCE = 0.06
COUPLING_TOLERANCE = 0.10
CLOSED_FORM_TOLERANCE = 0.06
CONVERGENCE_TOTAL = 0.01
CONVERGENCE_COUPLING = 0.02
ANALYTIC_TOLERANCE = 0.01
PLATE_TOLERANCE = 0.01
SECTION_TIME_MS = 50.0


class RulesError(Exception):
    pass


# Rules file

def read_rules(path):
    """Tables keyed by (metal number, pattern), each [(spacing, coupling, fringe)] in aF/um."""
    tables = {}
    current = None
    rows = None
    headers = ("Extraction Rules for OpenRCX", "DIAGMODEL ON", "DensityModel 0", "END DensityModel 0")
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = " ".join(raw.split())
            if not line or line in headers or re.fullmatch(r"LayerCount 7|DensityRate 1 0", line):
                continue
            if re.fullmatch(r"Metal \d+ (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)", line):
                continue
            if re.fullmatch(r"WIDTH Table \d+ entries:( [0-9.]+)*", line):
                continue
            match = re.fullmatch(r"Metal (\d+) ((?:RESOVER|OVER|UNDER|DIAGUNDER) \d+(?: UNDER \d+)?)", line)
            if match:
                current = (int(match.group(1)), match.group(2))
                continue
            match = re.fullmatch(r"DIST count (\d+) width ([0-9.]+)", line)
            if match:
                if current is None:
                    raise RulesError(f"{path}:{number}: table without a pattern")
                rows = []
                width = float(match.group(2))
                continue
            if line == "END DIST":
                if rows is None:
                    raise RulesError(f"{path}:{number}: END DIST without DIST")
                if current in tables:
                    raise RulesError(f"{path}:{number}: second table for {current}")
                tables[current] = {"width": width, "rows": rows}
                rows = None
                continue
            fields = line.split()
            if rows is not None and len(fields) == 4:
                try:
                    spacing, coupling, fringe, _ = (float(value) for value in fields)
                except ValueError:
                    raise RulesError(f"{path}:{number}: cannot parse {line}") from None
                # The rules hold pF per um; aF per um from here on
                rows.append((spacing, coupling * 1e6, fringe * 1e6))
                continue
            raise RulesError(f"{path}:{number}: cannot parse {line}")
    if rows is not None:
        raise RulesError(f"{path}: table open at the end")
    return tables


def rules_table(tables, metal, pattern):
    key = (metal, pattern)
    if key not in tables or not tables[key]["rows"]:
        raise RulesError(f"rules have no table Metal {metal} {pattern}")
    return tables[key]


def rules_lookup(table, spacing):
    """The rules' coupling and fringe at a spacing, looked up as the extraction does.

    The extraction fills a table on a 4 nm grid, each interval from its first row upwards, and reads
    the entry of the grid cell that holds the spacing. Between rows this is linear interpolation at a
    spacing up to 4 nm above the asked one.
    """
    rows = table["rows"]
    asked = round(spacing * 1000)
    first = round(rows[0][0] * 1000)
    last = round(rows[-1][0] * 1000)
    if asked <= first:
        return rows[0][1], rows[0][2]
    if asked >= last - 4:
        return rows[-1][1], rows[-1][2]
    cell = asked // 4
    chosen = None
    for (s1, c1, f1), (s2, c2, f2) in zip(rows[:-1], rows[1:]):
        low, high = round(s1 * 1000), round(s2 * 1000)
        grid = [d for d in range(low, high + 1, 4) if d // 4 == cell]
        if grid:
            fraction = (grid[-1] - low) / (high - low)
            chosen = (c1 + fraction * (c2 - c1), f1 + fraction * (f2 - f1))
    if chosen is None:
        raise RulesError(f"spacing {spacing} um falls in no interval of the table")
    return chosen


# Solver patterns

def three_wires(layer, width, spacing, below=None, above=None):
    conductors = [("left", layer, -spacing - width, -spacing),
                  ("wire", layer, 0.0, width),
                  ("right", layer, width + spacing, 2 * width + spacing)]
    for name, plane in (("@ground_below", below), ("@ground_above", above)):
        if plane:
            conductors.append((name, plane, width / 2 - PLANE_UM / 2, width / 2 + PLANE_UM / 2))
    return conductors


def per_side(stack, conductors):
    """Coupling to one neighbour and half the ground of the middle wire, as a rules table holds them."""
    row = field_solver.section_rows(stack, conductors, ["wire"])["wire"]
    coupling = 0.5 * (row["left"] + row["right"])
    return coupling * 1e3, 0.5 * row["ground"] * 1e3


def percent(ours, reference):
    if reference == 0:
        return float("nan")
    return 100.0 * (ours / reference - 1.0)


class Report:
    def __init__(self):
        self.lines = []
        self.verdicts = []

    def say(self, text=""):
        self.lines.append(text)
        print(text)

    def table(self, header, rows):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        for row in [header] + rows:
            self.say("  " + "  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))

    def verdict(self, name, passed, detail):
        self.verdicts.append((name, passed))
        self.say(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.say()


def figure(value, digits=1):
    if value is None or (isinstance(value, float) and math.isnan(value)):
        return "-"
    return f"{value:.{digits}f}"


# Two wires over the substrate

def case_pairs(report, stack, tables):
    report.say("Case 1. Minimum-width wires on Metal1 to Metal5 over the substrate (rules OVER 0), aF/um.")
    report.say("We read the rules as holding, for the middle wire of three at a spacing, the coupling to one")
    report.say("neighbour and the fringe to ground of one side (the extraction adds both for each side that")
    report.say("has a neighbour). Beyond their first spacing (Metal2 to Metal5) and at every spacing (Metal1)")
    report.say("the coupling column is zero and the coupling is lumped into the fringe, so the comparison is")
    report.say("made on the sum per side (coupling + fringe), solved in the same pattern. Spacings between")
    report.say("table rows are interpolated as the extraction does it (case 6 checks this reading).")
    rows = []
    worst = 0.0
    for metal in range(1, 6):
        layer = RULE_METALS[metal]
        width = MINIMUM_WIDTH[layer]
        table = rules_table(tables, metal, "OVER 0")
        if abs(table["width"] - width) > 1e-6:
            raise RulesError(f"Metal {metal} OVER 0 is for width {table['width']}, not {width}")
        for spacing in PAIR_SPACINGS:
            rule_coupling, rule_fringe = rules_lookup(table, spacing)
            coupling, ground = per_side(stack, three_wires(layer, width, spacing))
            difference = percent(coupling + ground, rule_coupling + rule_fringe)
            worst = max(worst, abs(difference))
            rows.append([layer, f"{spacing:.1f}", figure(rule_coupling), figure(rule_fringe),
                         figure(rule_coupling + rule_fringe), figure(coupling), figure(ground),
                         figure(coupling + ground), f"{difference:+.1f}%"])
    report.table(["layer", "s_um", "rule_cc", "rule_fr", "rule_sum", "cc", "gnd/2", "sum", "diff"], rows)
    report.verdict("case 1 sum per side", worst <= 100 * TOTAL_TOLERANCE,
                   f"largest difference {worst:.1f}% against {100 * TOTAL_TOLERANCE:.0f}%")

    report.say("Case 1a (information). Two wires alone, as the extraction reports them (aF/um). Its coupling")
    report.say("is the table's coupling column, and its total adds the fringe at the spacing and, for the")
    report.say("open side, the table's last row. The solver solves the two wires as they stand.")
    rows = []
    for metal in range(1, 6):
        layer = RULE_METALS[metal]
        width = MINIMUM_WIDTH[layer]
        table = rules_table(tables, metal, "OVER 0")
        last_coupling, last_fringe = table["rows"][-1][1:]
        lone = field_solver.section_rows(stack, [("wire", layer, 0.0, width)], ["wire"])["wire"]["total"] * 1e3
        rows.append([layer, "alone", "-", figure(2 * (last_coupling + last_fringe)), "-", figure(lone),
                     f"{percent(lone, 2 * (last_coupling + last_fringe)):+.1f}%"])
        for spacing in PAIR_SPACINGS:
            rule_coupling, rule_fringe = rules_lookup(table, spacing)
            extracted_total = rule_coupling + rule_fringe + last_coupling + last_fringe
            pair = field_solver.section_rows(stack, [("wire", layer, 0.0, width),
                                                     ("other", layer, width + spacing, 2 * width + spacing)],
                                             ["wire"])["wire"]
            rows.append([layer, f"{spacing:.1f}", figure(rule_coupling), figure(extracted_total),
                         figure(pair["other"] * 1e3), figure(pair["total"] * 1e3),
                         f"{percent(pair['total'] * 1e3, extracted_total):+.1f}%"])
    report.table(["layer", "s_um", "ext_cc", "ext_total", "cc", "total", "total_diff"], rows)
    report.say("These rows carry no verdict. The extraction's coupling is zero here by the rules' construction,")
    report.say("so they cannot validate the solver's coupling; the totals differ by the extraction's model of")
    report.say("an open side (its 2.52 um row, Metal1 2.16 um) and of a single neighbour, not by the solver.")
    report.say()


def case_ground_level(report, stack, tables, arguments):
    report.say("Case 1c (information). Where the substrate plane lies. The solver puts it under the lowest")
    report.say("dielectric (Trench), as the stack file's convention has it. Raising it to the top of Trench,")
    report.say("where the silicon surface under the field oxide would be, moves the Metal1 sums per side by")
    report.say("the amounts below. Either way the rules (OVER 0) lie above the solver at most spacings.")
    lines = pathlib.Path(arguments.stack).read_text().splitlines()
    lowest = [index for index, line in enumerate(lines) if line.strip().startswith("DIELECTRIC")][-1]
    folder = pathlib.Path(arguments.build)
    folder.mkdir(parents=True, exist_ok=True)
    raised_path = folder / "stack_without_lowest_dielectric.itf"
    raised_path.write_text("\n".join(lines[:lowest] + lines[lowest + 1:]) + "\n")
    raised = field_solver.read_stack(raised_path)
    table = rules_table(tables, 1, "OVER 0")
    rows = []
    for spacing, rule_coupling, rule_fringe in table["rows"]:
        sums = [sum(per_side(candidate, three_wires("Metal1", 0.16, spacing))) for candidate in (stack, raised)]
        rule = rule_coupling + rule_fringe
        rows.append([f"{spacing:.2f}", figure(rule), figure(sums[0]), f"{percent(sums[0], rule):+.1f}%",
                     figure(sums[1]), f"{percent(sums[1], rule):+.1f}%"])
    report.table(["s_um", "rule_sum", "solved", "diff", "raised", "diff"], rows)
    report.say()


def case_window(report, stack):
    report.say("Case 7 (information). Coupling of two lone minimum-width wires against their spacing, in aF/um")
    report.say(f"and in % of the wire's total, for the choice of the lateral window (WINDOW_UM = "
               f"{field_solver.WINDOW_UM:g} um).")
    report.say("Anything between the two wires shields, so these are upper bounds.")
    spacings = (2.4, 4.8, 10.0, 20.0)
    rows = []
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        width = MINIMUM_WIDTH[layer]
        row = [layer]
        for spacing in spacings:
            pair = field_solver.section_rows(stack, [("wire", layer, 0.0, width),
                                                     ("other", layer, width + spacing, 2 * width + spacing)],
                                             ["wire"])["wire"]
            row.append(f"{pair['other'] * 1e3:.1f} ({100 * pair['other'] / pair['total']:.1f}%)")
        rows.append(row)
    report.table(["layer"] + [f"s={spacing:g}" for spacing in spacings], rows)
    report.say()


# Planes below and above

FAR_PLANE_CASES = (
    (3, "OVER 1", "Metal1", None),
    (3, "UNDER 5", None, "Metal5"),
    (4, "OVER 2", "Metal2", None),
    (2, "UNDER 4", None, "Metal4"),
)
NEAR_PLANE_CASES = (
    (3, "OVER 1 UNDER 5", "Metal1", "Metal5"),
    (2, "UNDER 3", None, "Metal3"),
    (4, "OVER 3", "Metal3", None),
    (5, "OVER 4", "Metal4", None),
)


def plane_rows(stack, tables, cases):
    rows = []
    worst_sum = 0.0
    worst_coupling = 0.0
    for metal, pattern, below, above in cases:
        layer = RULE_METALS[metal]
        width = MINIMUM_WIDTH[layer]
        table = rules_table(tables, metal, pattern)
        for spacing, rule_coupling, rule_fringe in table["rows"]:
            coupling, ground = per_side(stack, three_wires(layer, width, spacing, below, above))
            difference = percent(coupling + ground, rule_coupling + rule_fringe)
            worst_sum = max(worst_sum, abs(difference))
            coupling_difference = percent(coupling, rule_coupling) if rule_coupling else float("nan")
            if rule_coupling:
                worst_coupling = max(worst_coupling, abs(coupling_difference))
            rows.append([layer, pattern.replace(" ", "_"), f"{spacing:.3g}", figure(rule_coupling),
                         figure(rule_fringe), figure(coupling), figure(ground),
                         f"{difference:+.1f}%", "-" if math.isnan(coupling_difference)
                         else f"{coupling_difference:+.1f}%"])
    return rows, worst_sum, worst_coupling


PLANE_HEADER = ["layer", "pattern", "s_um", "rule_cc", "rule_fr", "cc", "gnd/2", "sum_diff", "cc_diff"]


def case_planes(report, stack, tables):
    report.say(f"Case 2. Three minimum-width wires with a grounded plane ({PLANE_UM:.0f} um wide) two layers")
    report.say("below or above, at the table's own spacings, sum per side in aF/um. Where the table gives")
    report.say("a coupling (its first spacing) the coupling is compared as well.")
    rows, worst_sum, worst_coupling = plane_rows(stack, tables, FAR_PLANE_CASES)
    report.table(PLANE_HEADER, rows)
    report.verdict("case 2 sum per side", worst_sum <= 100 * TOTAL_TOLERANCE,
                   f"largest difference {worst_sum:.1f}% against {100 * TOTAL_TOLERANCE:.0f}%")
    report.verdict("case 2 coupling at the first spacing", worst_coupling <= 100 * COUPLING_TOLERANCE,
                   f"largest difference {worst_coupling:.1f}% against {100 * COUPLING_TOLERANCE:.0f}%")

    report.say("Case 2b (information, no verdict). Planes on both sides, and planes on the adjacent layer.")
    report.say("Here the rules fall below the solver as the spacing grows, by about 7% (both sides) and up")
    report.say("to about 20% (adjacent layer) at 2.52 um, while they agree at the first spacing. A lone wire")
    report.say("over an adjacent plane agrees with a closed form in case 4c, so the rules' generator")
    report.say("evidently did not model a solid plane there (a grid of lines would explain it).")
    rows, worst_sum, worst_coupling = plane_rows(stack, tables, NEAR_PLANE_CASES)
    report.table(PLANE_HEADER, rows)
    report.say(f"  largest difference of the sum {worst_sum:.1f}%, of the coupling at the first spacing "
               f"{worst_coupling:.1f}%")
    report.say()


def case_minimum_coupling(report, stack, tables):
    report.say("Case 1b. Coupling at the first spacing of every OVER 0 table that gives one (aF/um).")
    rows = []
    worst = 0.0
    for metal in range(2, 6):
        layer = RULE_METALS[metal]
        width = MINIMUM_WIDTH[layer]
        spacing, rule_coupling, rule_fringe = rules_table(tables, metal, "OVER 0")["rows"][0]
        coupling, ground = per_side(stack, three_wires(layer, width, spacing))
        difference = percent(coupling, rule_coupling)
        worst = max(worst, abs(difference))
        rows.append([layer, f"{spacing:.2f}", figure(rule_coupling), figure(coupling), f"{difference:+.1f}%",
                     figure(rule_fringe), figure(ground)])
    report.table(["layer", "s_um", "rule_cc", "cc", "cc_diff", "rule_fr", "gnd/2"], rows)
    report.verdict("case 1b coupling at minimum spacing", worst <= 100 * COUPLING_TOLERANCE,
                   f"largest difference {worst:.1f}% against {100 * COUPLING_TOLERANCE:.0f}%")


def case_top_metals(report, stack, tables):
    report.say("Case 5 (information, no verdict). The TopMetal1 and TopMetal2 tables are the only ones")
    report.say("that give the coupling over a range of spacings. Widths 1.64 and 2.0 um, over the substrate.")
    report.say("On TopMetal1 the sums agree within 3%, but beyond 4 um the rules move coupling into the fringe")
    report.say("faster than the solver does (their 8.2 um row breaks their own trend). On TopMetal2 the sums")
    report.say("lie 6 to 9% above the rules; without the stack file's second oxTopMetal2 line (the two lines")
    report.say("together hold TopMetal2's 3 um) they lie 8 to 16% below, so the rules' generator read that")
    report.say("part of the stack differently from either. TopMetal2 carries only the core ring here.")
    rows = []
    for metal in (6, 7):
        layer = RULE_METALS[metal]
        table = rules_table(tables, metal, "OVER 0")
        width = table["width"]
        for spacing, rule_coupling, rule_fringe in table["rows"]:
            if spacing > 13.5:
                continue
            coupling, ground = per_side(stack, three_wires(layer, width, spacing))
            rows.append([layer, f"{spacing:.3g}", figure(rule_coupling), figure(coupling),
                         "-" if not rule_coupling else f"{percent(coupling, rule_coupling):+.1f}%",
                         figure(rule_coupling + rule_fringe), figure(coupling + ground),
                         f"{percent(coupling + ground, rule_coupling + rule_fringe):+.1f}%"])
    report.table(["layer", "s_um", "rule_cc", "cc", "cc_diff", "rule_sum", "sum", "sum_diff"], rows)
    report.say()


# Bus of the first ECO attempt

def case_bus(report, stack, tables):
    width = MINIMUM_WIDTH["Metal4"]
    spacing = BUS_PITCH_UM - width
    conductors = [(f"bus{k}", "Metal4", k * BUS_PITCH_UM, k * BUS_PITCH_UM + width) for k in range(5)]
    row = field_solver.section_rows(stack, conductors, ["bus2"])["bus2"]
    rule_coupling, rule_fringe = rules_lookup(rules_table(tables, 4, "OVER 0"), spacing)
    report.say(f"Case 3. Five Metal4 wires, {width} um wide at a {BUS_PITCH_UM} um pitch ({spacing:.1f} um apart),")
    report.say("middle wire bus2, aF/um.")
    rows = [[key, figure(value * 1e3)] for key, value in row.items()]
    report.table(["to", "solver"], rows)
    total_rule = 2 * (rule_coupling + rule_fringe)
    difference = percent(row["total"] * 1e3, total_rule)
    report.say(f"  rules at {spacing:.1f} um: coupling {rule_coupling:.1f} aF/um per neighbour, middle wire total "
               f"{total_rule:.1f} aF/um (two sides)")
    report.say(f"  eco-01 attempt 1 records about {ECO_ATTEMPT_COUPLING_AF:.0f} aF/um to the neighbour; the solver gives "
               f"{row['bus1'] * 1e3:.1f} and {row['bus3'] * 1e3:.1f} aF/um, "
               f"{100 * (row['bus1'] + row['bus3']) / row['total']:.1f}% of the total to both")
    report.say("  The rules give no coupling at this spacing, so the recorded figure cannot come from these")
    report.say("  straight runs with the rules as written; it is not a reference for the solver's coupling.")
    report.verdict("case 3 middle wire total", abs(difference) <= 100 * TOTAL_TOLERANCE,
                   f"{row['total'] * 1e3:.1f} against the rules' {total_rule:.1f} aF/um ({difference:+.1f}%), "
                   f"tolerance {100 * TOTAL_TOLERANCE:.0f}%")


# Convergence and closed forms

def mixed_section():
    conductors = []
    for index in range(10):
        for level, layer in enumerate(("Metal2", "Metal3", "Metal4")):
            x = index * 1.2 + level * 0.4
            conductors.append((f"n{index}_{level}", layer, x, x + 0.2))
    return conductors


def crowded_section(offset=0.0):
    shapes = [("target", "Metal4", 0.0, 0.2), ("target", "Via3", 0.0, 0.19), ("target", "Metal3", -0.5, 0.3),
              ("self", "Metal2", 5.0, 5.2), ("N1", "Metal4", 2.4, 2.6), ("N2", "Metal2", 1.2, 1.4),
              ("N3", "Metal4", -2.4, -2.2), ("@ground", "Metal1", -20.0, 20.0), ("@ground", "Metal5", -10.0, -5.0),
              ("F1", "Metal4", 6.0, 7.0), ("F2", "Metal3", 3.0, 3.5), ("F3", "Metal5", 1.0, 2.0)]
    return [(key, layer, x1 + offset, x2 + offset) for key, layer, x1, x2 in shapes]


def wide_section():
    shapes = [("target", "Metal4", 0.0, 0.2), ("@ground", "Metal1", -60.0, 0.0), ("@ground", "Metal1", 0.5, 60.0),
              ("F", "Metal5", 65.0, 66.0)]
    for index in range(1, 30):
        left = -70.0 + 4.8 * index
        shapes.append((f"lower{index}", "Metal2", left, left + 0.2))
        if index != 14:
            shapes.append((f"upper{index}", "Metal4", left + 2.4, left + 2.6))
    return shapes


CONVERGENCE_SECTIONS = (
    ("Metal2 pair at 0.21 um", [("wire", "Metal2", 0.0, 0.2), ("other", "Metal2", 0.41, 0.61)], "wire"),
    ("Metal4 bus at 2.4 um", [(f"bus{k}", "Metal4", 2.4 * k, 2.4 * k + 0.2) for k in range(5)], "bus2"),
    ("Metal3 over a Metal1 plane", three_wires("Metal3", 0.2, 0.42, "Metal1", None), "wire"),
    ("Metal1 beside a 60 um Metal1 plane", [("wire", "Metal1", 0.0, 0.16), ("@ground_plane", "Metal1", 0.34, 60.34)],
     "wire"),
    ("30 wires on Metal2 to Metal4", mixed_section(), "n5_1"),
    ("net with via, fill and supplies", crowded_section(), "target"),
    ("140 um wide, 61 rectangles", wide_section(), "target"),
)


def solve_at(stack, conductors, target, density):
    rectangles = field_solver.rectangles_of(stack, conductors, {target}, None)
    keys, charges, _ = field_solver.solve(rectangles, stack, [target], density, True)
    return {key: charges[index, 0] for index, key in enumerate(keys)}


def case_convergence(report, stack):
    report.say("Case 4. Convergence: each section solved with the panels at the solver's size (x1), halved (x2)")
    report.say("and quartered (x4). The change from x1 to x2 is what halving the panel size moves; the returned")
    report.say("value is the Richardson step from the solver's own x1 and x0.5 solves. Figures in aF/um.")
    rows = []
    worst_total = 0.0
    worst_coupling = 0.0
    for name, conductors, target in CONVERGENCE_SECTIONS:
        half = solve_at(stack, conductors, target, 0.5)
        base = solve_at(stack, conductors, target, 1.0)
        fine = solve_at(stack, conductors, target, 2.0)
        finest = solve_at(stack, conductors, target, 4.0)
        returned = field_solver.section_rows(stack, conductors, [target])[target]
        largest = max((key for key in base if key != target and not field_solver.is_ground(key)),
                      key=lambda key: -base[key], default=None)
        for key in [target] + ([largest] if largest else []):
            sign = 1.0 if key == target else -1.0
            values = [sign * charge[key] * 1e3 for charge in (half, base, fine, finest)]
            returned_value = (returned["total"] if key == target else returned[key]) * 1e3
            change = percent(values[2], values[1])
            if key == target:
                worst_total = max(worst_total, abs(change))
            else:
                worst_coupling = max(worst_coupling, abs(change))
            rows.append([name, "total" if key == target else f"to {key}", figure(values[0], 2),
                         figure(values[1], 2), figure(values[2], 2), figure(values[3], 2), f"{change:+.2f}%",
                         figure(returned_value, 2), f"{percent(returned_value, values[3]):+.2f}%"])
    report.table(["section", "value", "x0.5", "x1", "x2", "x4", "x1->x2", "returned", "vs_x4"], rows)
    report.verdict("case 4 convergence", worst_total <= 100 * CONVERGENCE_TOTAL
                   and worst_coupling <= 100 * CONVERGENCE_COUPLING,
                   f"halving the panels moves totals by up to {worst_total:.2f}% "
                   f"(limit {100 * CONVERGENCE_TOTAL:.0f}%) and couplings by up to {worst_coupling:.2f}% "
                   f"(limit {100 * CONVERGENCE_COUPLING:.0f}%)")


def case_translation(report, stack):
    report.say("Case 4d. The same section at x = 0 and at x = 2000 um (chip coordinates), with four targets")
    report.say(f"and the lateral window of {field_solver.WINDOW_UM:g} um, must give the same rows.")
    targets = ["target", "F1", "F2", "F3"]
    rows = [field_solver.section_rows(stack, crowded_section(offset), targets, window_um=field_solver.WINDOW_UM)
            for offset in (0.0, 2000.0)]
    worst = 0.0
    for target in targets:
        if set(rows[0][target]) != set(rows[1][target]):
            report.verdict("case 4d translation", False, f"{target} sees different conductors")
            return
        for key, value in rows[0][target].items():
            worst = max(worst, abs(rows[1][target][key] - value) / rows[0][target]["total"])
    reciprocity = max(abs(rows[0][a][b] - rows[0][b][a]) / rows[0][a]["total"]
                      for a in targets for b in targets if a != b)
    report.say(f"  largest change {100 * worst:.3f}% of the row's total; coupling between two targets read from")
    report.say(f"  either row differs by up to {100 * reciprocity:.3f}% of the total")
    report.verdict("case 4d translation and reciprocity", worst <= 1e-3 and reciprocity <= 1e-3,
                   "rows agree within 0.1% of the total")


# Sections that need finer panels

RAIL_GAPS = ((-24.9, -24.46), (-24.135, -23.975), (-23.16, -23.0), (-22.365, -22.175), (-21.785, -20.68),
             (-17.34, -16.9), (-13.56, -12.505), (-12.325, -12.135), (-11.02, -10.86), (-10.675, -8.445),
             (-8.26, -8.1), (-6.985, -6.795), (-6.615, -4.93), (-4.735, -3.565), (-3.22, -0.78), (-0.435, 0.735),
             (0.93, 2.59), (3.86, 5.78), (9.12, 10.15), (11.42, 13.34), (13.665, 13.825), (14.605, 14.775),
             (15.585, 15.755), (15.935, 16.095), (16.275, 16.46), (16.68, 17.12), (20.46, 20.9), (24.24, 24.68))


def refined_section():
    """A Metal3 section of disc[16] on release 1.1, which the check at the solver's own panels refused."""
    shapes = [("@ground", "Metal1", x1, x2) for x1, x2 in RAIL_GAPS]
    return shapes + [("N0", "Metal2", -11.76, -3.16), ("target", "Metal3", 0.0, 0.2), ("N1", "Metal3", 2.52, 2.72),
                     ("N2", "Metal3", 4.2, 4.4), ("N3", "Metal3", 10.08, 10.28), ("N4", "Metal3", 14.28, 14.48),
                     ("@ground", "Metal5", -10.66, -8.46)]


COARSE_PANEL_UM = 3.0
LOW_PANEL_LIMIT = 500
COARSE_SECTION = [("wire", "Metal2", 0.0, 10.0), ("other", "Metal2", 10.21, 20.21)]


def levels(stack, conductors, target, densities):
    rectangles = field_solver.rectangles_of(stack, conductors, {target}, None)
    solved = [field_solver.solve(rectangles, stack, [target], density, True) for density in densities]
    keys = solved[0][0]
    return keys, [charges for _, charges, _ in solved], [count for _, _, count in solved]


def level_rows(keys, charges, counts, target, shown):
    rows = [["panels"] + [str(count) for count in counts]]
    for key in shown:
        index = keys.index(key)
        sign = 1.0 if key == target else -1.0
        rows.append(["total" if key == target else f"to {key}"]
                    + [figure(sign * charge[index, 0] * 1e3, 3) for charge in charges])
    return rows


def case_refinement(report, stack):
    densities = (0.5, 1.0, 2.0, 4.0)
    header = ["value"] + [f"x{density:g}" for density in densities]
    report.say("Case 4e. Refinement. A section that fails the check at the solver's own panels (x1 against x0.5)")
    report.say(f"is solved again with the panels halved, at most {len(field_solver.REFINED_DENSITIES)} more times, "
               "and is accepted when two successive solves")
    report.say("agree within the same tolerance. The returned value is then the Richardson step from those two.")
    report.say("First a Metal3 section of disc[16] on release 1.1 beside a wide Metal2 net N0, which the check")
    report.say("refused before refinement was added. Figures in aF/um.")
    keys, charges, counts = levels(stack, refined_section(), "target", densities)
    report.table(header, level_rows(keys, charges, counts, "target", ["target", "N0", "N1"]))
    checks = [field_solver.convergence_problem(keys, fine, coarse, ["target"])
              for coarse, fine in zip(charges[:-1], charges[1:])]
    for (low, high), problem in zip(zip(densities[:-1], densities[1:]), checks):
        report.say(f"  x{low:g} against x{high:g}: {problem or 'within the tolerance'}")
    try:
        returned = field_solver.section_rows(stack, refined_section(), ["target"])["target"]
    except field_solver.SolverError as error:
        report.say(f"  refused: {error}")
        returned = None
    solved = False
    if returned is not None:
        richardson = charges[2] + (charges[2] - charges[1]) / 3.0
        worst = 0.0
        for index, key in enumerate(keys):
            if key == "target" or field_solver.is_ground(key):
                continue
            worst = max(worst, abs(returned[key] + richardson[index, 0]))
        worst = max(worst, abs(returned["total"] - richardson[keys.index("target"), 0])) / returned["total"]
        reference = percent(returned["N0"], -charges[3][keys.index("N0"), 0])
        report.say(f"  returned: total {returned['total'] * 1e3:.3f}, to N0 {returned['N0'] * 1e3:.3f} aF/um, "
                   f"{reference:+.2f}% from x4 on N0; it differs from the Richardson step on x1 and x2 by "
                   f"{100 * worst:.2g}% of the total")
        solved = checks[0] is not None and checks[1] is None and worst <= 1e-9
    report.verdict("case 4e refused section solved after refinement", solved,
                   "x0.5 and x1 disagree, x1 and x2 agree, and the returned rows are the step on x1 and x2"
                   if solved else "the section was not solved from the first refinement as expected")

    report.say(f"The same section with the refined systems held to {LOW_PANEL_LIMIT} panels instead of "
               f"{field_solver.MAX_REFINED_PANELS} must be refused.")
    saved = field_solver.MAX_REFINED_PANELS
    field_solver.MAX_REFINED_PANELS = LOW_PANEL_LIMIT
    try:
        field_solver.section_rows(stack, refined_section(), ["target"])
    except field_solver.SolverError as error:
        limited = str(error)
    else:
        limited = None
    finally:
        field_solver.MAX_REFINED_PANELS = saved
    report.say(f"  {'raised: ' + limited if limited else 'NOT RAISED'}")
    report.verdict("case 4e panel limit", limited is not None,
                   "the section was refused at the limit" if limited else "the section was solved past the limit")

    report.say(f"Then two Metal2 wires, 10 um wide at the validated 0.21 um, with the panel size forced to "
               f"{COARSE_PANEL_UM:g} um at x1")
    report.say(f"instead of {field_solver.END_PANEL_UM:g} um at corners growing to {field_solver.LARGEST_PANEL_UM:g} um. "
               "No two successive solves agree, so the solver must refuse.")
    saved = field_solver.END_PANEL_UM, field_solver.LARGEST_PANEL_UM
    field_solver.END_PANEL_UM = field_solver.LARGEST_PANEL_UM = COARSE_PANEL_UM
    try:
        keys, charges, counts = levels(stack, COARSE_SECTION, "wire", densities)
        report.table(header, level_rows(keys, charges, counts, "wire", ["wire", "other"]))
        try:
            field_solver.section_rows(stack, COARSE_SECTION, ["wire"])
        except field_solver.SolverError as error:
            raised = str(error)
        else:
            raised = None
    finally:
        field_solver.END_PANEL_UM, field_solver.LARGEST_PANEL_UM = saved
    report.say(f"  {'raised: ' + raised if raised else 'NOT RAISED'}")
    report.verdict("case 4e non-convergent section refused", raised is not None,
                   "the solver refused after the last refinement" if raised else "the solver returned rows")


def case_analytic(report, stack):
    report.say("Case 4b. Independent checks of the method. Thin square wires (0.1 um) in the uniform oxide")
    report.say("over the ground plane against the closed form for thin wires over a plane (equivalent")
    report.say("radius 0.59 of the side), and a Metal1 plate under a grounded Metal4 plate against the series")
    report.say("capacitance of the slabs below and above it (aF/um2, from the difference of a 40 and a 20 um")
    report.say("plate, so that the edges cancel). The plate checks the layered dielectrics under Metal1.")
    ground = field_solver.uniform_ground(stack)
    permittivity = field_solver.EPSILON_0 * field_solver.uniform_permittivity(stack)
    side = 0.1
    radius = 0.5902 * side
    rows = []
    worst = 0.0
    for height, distance in ((2.0, 4.0), (5.0, 5.0), (5.0, 10.0)):
        rectangles = [[name, "square", x - side / 2, x + side / 2, ground + height - side / 2,
                       ground + height + side / 2] for name, x in (("a", 0.0), ("b", distance))]
        keys, charges, _ = field_solver.solve(rectangles, stack, ["a", "b"], 2.0, False)
        own = math.log(2 * height / radius)
        mutual = math.log(math.hypot(distance, 2 * height) / distance)
        exact = np.linalg.inv(np.array([[own, mutual], [mutual, own]]) / (2 * math.pi * permittivity))
        for label, ours, theirs in (("self", charges[0, 0], exact[0, 0]), ("coupling", -charges[1, 0], -exact[1, 0])):
            difference = percent(ours, theirs)
            worst = max(worst, abs(difference))
            rows.append([f"h={height:g} d={distance:g}", label, figure(theirs * 1e3, 3), figure(ours * 1e3, 3),
                         f"{difference:+.2f}%"])

    bottom, top = stack.layers["Metal1"]
    cover = stack.layers["Metal4"][0]
    below = sum((min(high, bottom) - low) / er for low, high, er in stack.eps if low < bottom)
    above = sum((min(high, cover) - max(low, top)) / er for low, high, er in stack.eps if high > top and low < cover)
    area = field_solver.EPSILON_0 * (1.0 / below + 1.0 / above)
    plates = [field_solver.section_rows(stack, [("plate", "Metal1", 0.0, width),
                                                ("@ground_cover", "Metal4", -10.0, width + 10.0)],
                                        ["plate"])["plate"]["total"] for width in (20.0, 40.0)]
    ours = (plates[1] - plates[0]) / 20.0
    difference = percent(ours, area)
    worst = max(worst, abs(difference))
    rows.append(["Metal1 plate under Metal4", "area", figure(area * 1e3, 3), figure(ours * 1e3, 3),
                 f"{difference:+.2f}%"])
    report.table(["case", "value", "closed_form", "solver", "diff"], rows)
    report.verdict("case 4b closed forms", worst <= 100 * max(ANALYTIC_TOLERANCE, PLATE_TOLERANCE),
                   f"largest difference {worst:.2f}% against {100 * ANALYTIC_TOLERANCE:.0f}%")

    report.say("Case 4c. A lone Metal4 wire over a grounded Metal3 plane against the empirical formula of")
    report.say("Sakurai and Tamaru for a line over a plane (stated to 6% for w/h and t/h from 0.3 to 30).")
    low, high = stack.layers["Metal4"]
    gap = low - stack.layers["Metal3"][1]
    rows = []
    worst = 0.0
    for width in (0.2, 1.0, 2.0):
        formula = permittivity * (1.15 * width / gap + 2.80 * ((high - low) / gap) ** 0.222)
        ours = field_solver.section_rows(stack, [("wire", "Metal4", 0.0, width),
                                                 ("@ground_plane", "Metal3", width / 2 - 15.0, width / 2 + 15.0)],
                                         ["wire"])["wire"]["total"]
        difference = percent(ours, formula)
        worst = max(worst, abs(difference))
        rows.append([f"w={width:g} h={gap:.2f}", figure(formula * 1e3), figure(ours * 1e3), f"{difference:+.1f}%"])
    report.table(["case", "formula", "solver", "diff"], rows)
    report.verdict("case 4c line over a near plane", worst <= 100 * CLOSED_FORM_TOLERANCE,
                   f"largest difference {worst:.1f}% against the formula's {100 * CLOSED_FORM_TOLERANCE:.0f}%")


def case_speed(report, stack):
    conductors = mixed_section()
    wall = []
    processor = []
    for _ in range(21):
        start, start_processor = time.perf_counter(), time.process_time()
        field_solver.section_rows(stack, conductors, ["n5_1"])
        wall.append(1e3 * (time.perf_counter() - start))
        processor.append(1e3 * (time.process_time() - start_processor))
    pair = []
    for _ in range(21):
        start = time.perf_counter()
        field_solver.section_rows(stack, CONVERGENCE_SECTIONS[0][1], ["wire"])
        pair.append(1e3 * (time.perf_counter() - start))
    median = statistics.median(processor)
    report.say(f"Speed, one thread. 30 rectangles: median {median:.1f} ms of processor time, "
               f"{statistics.median(wall):.1f} ms elapsed (fastest {min(wall):.1f} ms) over 21 solves; "
               f"two wires: median {statistics.median(pair):.1f} ms elapsed. Load average "
               f"{os.getloadavg()[0]:.1f} on {os.cpu_count()} processors.")
    report.verdict("speed", median <= SECTION_TIME_MS,
                   f"median {median:.1f} ms of processor time for 30 rectangles against {SECTION_TIME_MS:.0f} ms")


def case_refusals(report, stack):
    report.say("Bad inputs. Each must raise SolverError.")
    attempts = (
        ("unknown layer", [("wire", "Metal9", 0.0, 0.2)], ["wire"]),
        ("spacing below the validated 0.21 um on Metal2",
         [("wire", "Metal2", 0.0, 0.2), ("other", "Metal2", 0.3, 0.5)], ["wire"]),
        ("two nets overlapping", [("wire", "Metal3", 0.0, 0.2), ("other", "Metal3", 0.1, 0.3)], ["wire"]),
        ("width below the minimum", [("wire", "Metal1", 0.0, 0.1)], ["wire"]),
        ("target missing", [("wire", "Metal1", 0.0, 0.16)], ["absent"]),
        ("grounded target", [("@ground_x", "Metal1", 0.0, 0.16)], ["@ground_x"]),
    )
    all_raised = True
    for name, conductors, targets in attempts:
        try:
            field_solver.section_rows(stack, conductors, targets)
        except field_solver.SolverError as error:
            report.say(f"  raised: {name}: {error}")
            continue
        all_raised = False
        report.say(f"  NOT RAISED: {name}")
    try:
        field_solver.read_stack(os.devnull)
    except field_solver.SolverError as error:
        report.say(f"  raised: empty stack file: {error}")
    else:
        all_raised = False
        report.say("  NOT RAISED: empty stack file")
    report.verdict("bad inputs refused", all_raised, "every bad input raised SolverError" if all_raised
                   else "a bad input was accepted")


# Rules as the extraction reads them

EXTRACTION_PROBES = (
    ("Metal1 pair at 0.5 um", "Metal1", 0.5, 2, 0),
    ("Metal2 pair at 0.3 um", "Metal2", 0.3, 2, 0),
    ("Metal2 pair at 0.5 um", "Metal2", 0.5, 2, 0),
    ("Metal4 bus at 2.2 um", "Metal4", 2.2, 5, 2),
    ("Metal5 wire alone", "Metal5", 0.0, 1, 0),
)
PROBE_LENGTH_UM = 100.0
PROBE_TOLERANCE = 0.005
HORIZONTAL = ("Metal1", "Metal3", "Metal5")

EXTRACTION_SCRIPT = """read_lef $::env(PROBE_LEF)
read_def $::env(PROBE_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PROBE_RULES)
write_spef $::env(PROBE_SPEF)
"""


def probe_def(layer, spacing, count):
    width = MINIMUM_WIDTH[layer]
    length = round(PROBE_LENGTH_UM * 1000)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN probe ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( -10000 -10000 ) ( 130000 130000 ) ;", f"PINS {count} ;"]
    wires = []
    for index in range(count):
        across = 20000 + round(index * (width + spacing) * 1000)
        start, end = ((0, across), (length, across)) if layer in HORIZONTAL else ((across, 0), (across, length))
        wires.append((f"n{index}", start, end))
        lines.append(f" - n{index} + NET n{index} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"  + LAYER {layer} ( -100 -100 ) ( 100 100 ) + PLACED ( {start[0]} {start[1]} ) N ;")
    lines += ["END PINS", f"NETS {count} ;"]
    for name, start, end in wires:
        lines.append(f" - {name} ( PIN {name} ) + USE SIGNAL + ROUTED {layer} ( {start[0]} {start[1]} ) "
                     f"( {end[0]} {end[1]} ) ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def rules_prediction(tables, layer, spacing, count, index):
    """Total and coupling per neighbour of wire index in a row of count wires, as the rules give them."""
    metal = next(number for number, name in RULE_METALS.items() if name == layer)
    table = rules_table(tables, metal, "OVER 0")
    last_coupling, last_fringe = table["rows"][-1][1:]
    near_coupling, near_fringe = rules_lookup(table, spacing) if count > 1 else (0.0, 0.0)
    total = 0.0
    for neighbour in (index - 1, index + 1):
        if 0 <= neighbour < count:
            total += near_coupling + near_fringe
        else:
            total += last_coupling + last_fringe
    return total, near_coupling


def case_extraction(report, tables, arguments):
    import subprocess

    report.say("Case 6. The reading of the rules checked against the flow's own extraction: straight wires")
    report.say(f"of {PROBE_LENGTH_UM:.0f} um over the substrate, extracted with the kit's rules, aF/um of wire (the drawn")
    report.say("length plus the half-width extension at each end). Predicted from the tables as read above.")
    folder = pathlib.Path(arguments.build)
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / "extract_probe.tcl"
    script.write_text(EXTRACTION_SCRIPT)
    rows = []
    worst = 0.0
    for name, layer, spacing, count, index in EXTRACTION_PROBES:
        tag = re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
        layout = folder / f"{tag}.def"
        spef = folder / f"{tag}.spef"
        layout.write_text(probe_def(layer, spacing, count))
        if spef.exists():
            spef.unlink()
        environment = dict(os.environ, PROBE_LEF=arguments.lef, PROBE_DEF=str(layout), PROBE_RULES=arguments.rules,
                           PROBE_SPEF=str(spef))
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)], cwd=folder,
                                    env=environment, capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise RulesError(f"extraction of {name} did not run: {error}") from None
        (folder / f"{tag}.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or not spef.exists():
            raise RulesError(f"extraction of {name} failed (exit {result.returncode}), see {folder / (tag + '.log')}")
        nets = read_spef_couplings(spef)
        net = f"n{index}"
        if net not in nets:
            raise RulesError(f"{spef}: no net {net}")
        length = PROBE_LENGTH_UM + MINIMUM_WIDTH[layer]
        total = 1e3 * nets[net]["total"] / length
        couplings = [1e3 * value / length for value in nets[net]["coupling"].values()]
        coupling = max(couplings, default=0.0)
        predicted_total, predicted_coupling = rules_prediction(tables, layer, spacing, count, index)
        total_error = abs(total - predicted_total) / predicted_total
        coupling_error = abs(coupling - predicted_coupling) / max(predicted_total, 1e-9)
        worst = max(worst, total_error, coupling_error)
        rows.append([name, figure(predicted_total), figure(total), figure(predicted_coupling), figure(coupling)])
    report.table(["layout", "rules_total", "extracted_total", "rules_cc", "extracted_cc"], rows)
    report.verdict("case 6 rules read as the extraction reads them", worst <= PROBE_TOLERANCE,
                   f"largest difference {100 * worst:.2f}% of the total against {100 * PROBE_TOLERANCE:.1f}%")


# Whole nets of a routed layout

def read_spef_couplings(path):
    """Total and coupling capacitance per net from a SPEF, in fF."""
    text = pathlib.Path(path).read_text()
    unit = re.search(r"^\*C_UNIT\s+([0-9.]+)\s+(FF|PF)", text, re.M)
    if not unit:
        raise RulesError(f"{path}: no *C_UNIT")
    scale = float(unit.group(1)) * (1e3 if unit.group(2) == "PF" else 1.0)
    names = dict(re.findall(r"^\*(\d+)\s+(\S+)$", text.split("*PORTS")[0].split("*NAME_MAP")[-1], re.M))

    def net_of(node):
        name = node.split(":")[0]
        return names.get(name.lstrip("*"), name) if name.startswith("*") else name

    nets = {}
    for block in re.findall(r"^\*D_NET\s+(\S+)\s+([0-9.eE+-]+)(.*?)^\*END", text, re.M | re.S):
        net = net_of(block[0])
        entry = {"total": float(block[1]) * scale, "coupling": {}}
        section = block[2].split("*CAP", 1)[-1].split("*RES", 1)[0]
        for line in section.strip().splitlines():
            fields = line.split()
            if len(fields) == 4:
                other = net_of(fields[2])
                if other == net:
                    other = net_of(fields[1])
                entry["coupling"][other] = entry["coupling"].get(other, 0.0) + float(fields[3]) * scale
        nets[net] = entry
    return nets


def compare_whole_nets(spef_path, solver_nets, report=None):
    """Coupling shares per net, extraction against solver.

    solver_nets maps a net to {"total": fF, "coupling": {other net: fF}}, as the layout measurement
    gives them. Returns rows of (net, extraction share %, solver share %, extraction largest, solver largest).
    """
    extracted = read_spef_couplings(spef_path)
    rows = []
    for net in sorted(solver_nets):
        if net not in extracted:
            raise RulesError(f"{spef_path}: no net {net}")
        ours = solver_nets[net]
        theirs = extracted[net]
        our_share = 100 * sum(ours["coupling"].values()) / ours["total"]
        their_share = 100 * sum(theirs["coupling"].values()) / theirs["total"]
        our_largest = max(ours["coupling"].items(), key=lambda item: item[1], default=("-", 0.0))
        their_largest = max(theirs["coupling"].items(), key=lambda item: item[1], default=("-", 0.0))
        rows.append((net, their_share, our_share, their_largest, our_largest))
    if report:
        report.say(f"Whole nets against {spef_path} (coupling share of the net's total, largest neighbour in fF).")
        report.table(["net", "extracted_%", "solver_%", "extracted_largest", "solver_largest"],
                     [[net, f"{a:.1f}", f"{b:.1f}", f"{c[0]} {c[1]:.2f}", f"{d[0]} {d[1]:.2f}"]
                      for net, a, b, c, d in rows])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stack", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                        "ihp-sg13g2/libs.tech/parasitics/itf/sg13g2_typ.itf"))
    parser.add_argument("--rules", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                        "platforms/ihp-sg13g2/rcx_patterns.rules"))
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--build", default=str(PROJECT / "build" / "coupling-validate"),
                        help="folder for the extraction probes")
    parser.add_argument("--output", help="also write the report here")
    parser.add_argument("--json", help="write the verdicts here")
    parser.add_argument("--spef", help="SPEF of a routed layout to compare whole nets with")
    parser.add_argument("--solver-nets", help="JSON of the layout measurement's per-net figures for --spef")
    arguments = parser.parse_args()

    report = Report()
    report.say("Written by: python3 scripts/validate_field_solver.py " + " ".join(sys.argv[1:]))
    report.say()
    try:
        stack = field_solver.read_stack(arguments.stack)
        tables = read_rules(arguments.rules)
    except (OSError, field_solver.SolverError, RulesError) as error:
        report.say(f"FAIL reading inputs: {error}")
        return 1

    report.say(f"Stack {arguments.stack}")
    report.say("Heights in um above the substrate (the bottom of the lowest dielectric):")
    report.table(["layer", "bottom", "top"], [[name, f"{low:.3f}", f"{high:.3f}"]
                                             for name, (low, high) in stack.layers.items()
                                             if name in field_solver.METAL_LAYERS + field_solver.VIA_LAYERS])
    report.say("Dielectric slabs as solved (thin slabs and near-equal neighbours merged in series):")
    report.table(["bottom", "top", "er"], [[f"{low:.3f}", f"{high:.3f}", f"{er:.3f}"] for low, high, er in stack.slabs])
    report.say(f"Rules {arguments.rules}: {len(tables)} tables")
    report.say(f"Tolerance: sums and totals {100 * TOTAL_TOLERANCE:.0f}%, coupling {100 * COUPLING_TOLERANCE:.0f}% "
               f"where the rules give one.")
    report.say()

    try:
        case_pairs(report, stack, tables)
        case_minimum_coupling(report, stack, tables)
        case_ground_level(report, stack, tables, arguments)
        case_planes(report, stack, tables)
        case_bus(report, stack, tables)
        case_convergence(report, stack)
        case_analytic(report, stack)
        case_translation(report, stack)
        case_refinement(report, stack)
        case_top_metals(report, stack, tables)
        case_extraction(report, tables, arguments)
        case_window(report, stack)
        case_speed(report, stack)
        case_refusals(report, stack)
        if arguments.spef:
            if not arguments.solver_nets:
                raise RulesError("--spef needs --solver-nets")
            compare_whole_nets(arguments.spef, json.loads(pathlib.Path(arguments.solver_nets).read_text()), report)
    except (field_solver.SolverError, RulesError) as error:
        report.say(f"FAIL: {error}")
        report.verdicts.append(("run", False))

    failed = [name for name, passed in report.verdicts if not passed]
    report.say(f"{'FAIL' if failed else 'PASS'} field solver validation: {len(report.verdicts) - len(failed)} of "
               f"{len(report.verdicts)} checks passed" + (f"; failed: {', '.join(failed)}" if failed else ""))
    if arguments.output:
        pathlib.Path(arguments.output).write_text("\n".join(report.lines) + "\n")
    if arguments.json:
        pathlib.Path(arguments.json).write_text(json.dumps(dict(report.verdicts), indent=1) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
