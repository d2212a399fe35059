#!/usr/bin/env python3
"""Write the corner block's abstract (LEF) and its Liberty view for each corner."""

import argparse
from pathlib import Path

# block outline, on the 0.48 um vertical and 0.42 um horizontal routing tracks
WIDTH = 616.32
HEIGHT = 616.14
X_PITCH = 0.48
Y_PITCH = 0.42

PERIOD = 8.3167
OUTPUT_DELAY = round(0.40 * PERIOD, 3)
INPUT_SETUP = round(0.35 * PERIOD, 3)
INPUT_HOLD = 0.05
ASSUMED_POWER_MW = 20.0

DISCS = 36
SLICES = 6
DISCS_PER_SLICE = DISCS // SLICES

PIN_WIDTH = 0.20
PIN_LENGTH = 1.00
DISC_PIN_WIDTH = 0.40
SIGNAL_PITCH_TRACKS = 4
DISC_PITCH = 33.6

CORNERS = {
    "slow": ("slow_1p08V_125C", 1.08, 125.0),
    "typ": ("typ_1p20V_25C", 1.20, 25.0),
    "fast": ("fast_1p32V_m40C", 1.32, -40.0),
}


def slice_bits(s):
    """Output bits of slice s, in pin order."""
    bits = []
    for local in range(DISCS_PER_SLICE):
        d = DISCS_PER_SLICE * s + local
        bits += [f"cb_fine[{5 * d + b}]" for b in range(5)]
    bits += [f"cb_pol[{DISCS_PER_SLICE * s + local}]" for local in range(DISCS_PER_SLICE)]
    bits += [f"cb_valid[{DISCS_PER_SLICE * s + local}]" for local in range(DISCS_PER_SLICE)]
    return bits


def control_pins():
    pins = [("cb_lock", "OUTPUT")]
    pins += [(f"cb_cfg[{b}]", "INPUT") for b in range(16)]
    pins += [("cb_rst_n", "INPUT"), ("clk", "INPUT"), ("cb_cal_pulse", "INPUT")]
    return pins


def snap(value, pitch):
    return round(round(value / pitch) * pitch, 3)


def pin_layout():
    """Return (name, direction, use, layer, rect) for every signal pin."""
    pins = []
    step_x = 2 * X_PITCH
    step_y = SIGNAL_PITCH_TRACKS * Y_PITCH

    # north edge, slices 5 down to 1 from west to east
    x = snap(10.0, X_PITCH)
    for s in range(SLICES - 1, 0, -1):
        for name in slice_bits(s):
            pins.append((name, "OUTPUT", "SIGNAL", "Metal2",
                         (x - PIN_WIDTH / 2, HEIGHT - PIN_LENGTH, x + PIN_WIDTH / 2, HEIGHT)))
            x = round(x + step_x, 3)
        x = round(x + 4 * step_x, 3)

    # north edge, clock and control at the east end
    x = snap(WIDTH - 10.0 - step_x * (len(control_pins()) - 1), X_PITCH)
    for name, direction in control_pins():
        pins.append((name, direction, "CLOCK" if name == "clk" else "SIGNAL", "Metal2",
                     (x - PIN_WIDTH / 2, HEIGHT - PIN_LENGTH, x + PIN_WIDTH / 2, HEIGHT)))
        x = round(x + step_x, 3)

    # east edge, slice 0 above the strip's macros
    y = snap(260.0, Y_PITCH)
    for name in slice_bits(0):
        pins.append((name, "OUTPUT", "SIGNAL", "Metal3",
                     (WIDTH - PIN_LENGTH, y - PIN_WIDTH / 2, WIDTH, y + PIN_WIDTH / 2)))
        y = round(y + step_y, 3)

    # analog inputs: west edge from the south up, then south edge from the west
    for d in range(DISCS // 2):
        y = snap(DISC_PITCH / 2 + DISC_PITCH * d, Y_PITCH)
        pins.append((f"disc[{d}]", "INPUT", "ANALOG", "Metal3",
                     (0.0, y - DISC_PIN_WIDTH / 2, PIN_LENGTH, y + DISC_PIN_WIDTH / 2)))
    for d in range(DISCS // 2, DISCS):
        x = snap(DISC_PITCH / 2 + DISC_PITCH * (d - DISCS // 2), X_PITCH)
        pins.append((f"disc[{d}]", "INPUT", "ANALOG", "Metal2",
                     (x - DISC_PIN_WIDTH / 2, 0.0, x + DISC_PIN_WIDTH / 2, PIN_LENGTH)))
    return pins


def supply_stripes():
    """Metal5 stripes across the block, alternately VDD and VSS, for the grid's TopMetal1 straps."""
    stripes = {"VDD": [], "VSS": []}
    width = 6.0
    pitch = 37.8
    y = 20.0
    index = 0
    while y + width < HEIGHT - 20.0:
        net = "VDD" if index % 2 == 0 else "VSS"
        stripes[net].append((2.0, y, WIDTH - 2.0, y + width))
        y = round(y + pitch, 3)
        index += 1
    return stripes


def fmt(value):
    return f"{value:.3f}"


def write_lef(path):
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO tdc_corner",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN tdc_corner 0 0 ;",
        f"  SIZE {fmt(WIDTH)} BY {fmt(HEIGHT)} ;",
        "  SYMMETRY X Y ;",
    ]
    for name, direction, use, layer, rect in pin_layout():
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction} ;",
            f"    USE {use} ;",
        ]
        if direction == "INPUT" and use != "ANALOG":
            lines.append("    ANTENNAGATEAREA 0.06 ;")
        if direction == "OUTPUT":
            lines.append("    ANTENNADIFFAREA 0.5 ;")
        lines += [
            "    PORT",
            f"      LAYER {layer} ;",
            "        RECT " + " ".join(fmt(v) for v in rect) + " ;",
            "    END",
            f"  END {name}",
        ]
    for net, rects in supply_stripes().items():
        lines += [
            f"  PIN {net}",
            "    DIRECTION INOUT ;",
            f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;",
            "    PORT",
            "      LAYER Metal5 ;",
        ]
        lines += ["        RECT " + " ".join(fmt(v) for v in rect) + " ;" for rect in rects]
        lines += ["    END", f"  END {net}"]

    # pins cut into the obstruction by a margin of 1 um at the edges
    lines += ["  OBS"]
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 1.500 1.500 {fmt(WIDTH - 1.5)} {fmt(HEIGHT - 1.5)} ;"]
    lines += ["    LAYER Metal5 ;"]
    stripes = sorted(r for rects in supply_stripes().values() for r in rects)
    y = 1.5
    for _, y0, _, y1 in stripes:
        lines.append(f"      RECT 1.500 {fmt(y)} {fmt(WIDTH - 1.5)} {fmt(y0 - 1.0)} ;")
        y = y1 + 1.0
    lines.append(f"      RECT 1.500 {fmt(y)} {fmt(WIDTH - 1.5)} {fmt(HEIGHT - 1.5)} ;")
    lines += ["  END", "END tdc_corner", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def bus_pin(name, width, body):
    return [f"    bus ({name}) {{", f"      bus_type : bus{width} ;", "      direction : "
            + body[0] + " ;"] + ["      " + line for line in body[1:]] + ["    }"]


def output_timing():
    return [
        "timing () {",
        "  related_pin : \"clk\" ;",
        "  timing_type : rising_edge ;",
        f"  cell_rise (scalar) {{ values (\"{OUTPUT_DELAY}\") ; }}",
        f"  cell_fall (scalar) {{ values (\"{OUTPUT_DELAY}\") ; }}",
        "  rise_transition (scalar) { values (\"0.15\") ; }",
        "  fall_transition (scalar) { values (\"0.15\") ; }",
        "}",
    ]


def input_timing():
    return [
        "timing () {",
        "  related_pin : \"clk\" ;",
        "  timing_type : setup_rising ;",
        f"  rise_constraint (scalar) {{ values (\"{INPUT_SETUP}\") ; }}",
        f"  fall_constraint (scalar) {{ values (\"{INPUT_SETUP}\") ; }}",
        "}",
        "timing () {",
        "  related_pin : \"clk\" ;",
        "  timing_type : hold_rising ;",
        f"  rise_constraint (scalar) {{ values (\"{INPUT_HOLD}\") ; }}",
        f"  fall_constraint (scalar) {{ values (\"{INPUT_HOLD}\") ; }}",
        "}",
    ]


def write_lib(path, corner):
    name, voltage, temperature = CORNERS[corner]
    leakage_nw = ASSUMED_POWER_MW * 1e6
    lines = [
        f"library (tdc_corner_{name}) {{",
        "  technology (cmos) ;",
        "  delay_model : table_lookup ;",
        "  time_unit : \"1ns\" ;",
        "  voltage_unit : \"1V\" ;",
        "  current_unit : \"1mA\" ;",
        "  pulling_resistance_unit : \"1kohm\" ;",
        "  leakage_power_unit : \"1nW\" ;",
        "  capacitive_load_unit (1, pf) ;",
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 30 ;",
        "  slew_upper_threshold_pct_rise : 70 ;",
        "  slew_lower_threshold_pct_fall : 30 ;",
        "  slew_upper_threshold_pct_fall : 70 ;",
        "  slew_derate_from_library : 1 ;",
        "  nom_process : 1 ;",
        f"  nom_voltage : {voltage} ;",
        f"  nom_temperature : {temperature} ;",
        f"  operating_conditions ({name}) {{",
        "    process : 1 ;",
        f"    voltage : {voltage} ;",
        f"    temperature : {temperature} ;",
        "  }",
        f"  default_operating_conditions : {name} ;",
        f"  voltage_map (VDD, {voltage}) ;",
        "  voltage_map (VSS, 0.0) ;",
        "  default_max_transition : 1.0 ;",
        "  default_fanout_load : 1 ;",
        "  default_input_pin_cap : 0.005 ;",
        "  default_output_pin_cap : 0.0 ;",
        "  default_inout_pin_cap : 0.0 ;",
        "  default_cell_leakage_power : 0 ;",
        "  default_leakage_power_density : 0 ;",
    ]
    for width in (16, 36, 180):
        lines += [
            f"  type (bus{width}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {width} ;",
            f"    bit_from : {width - 1} ;",
            "    bit_to : 0 ;",
            "    downto : true ;",
            "  }",
        ]
    lines += [
        "  cell (tdc_corner) {",
        f"    area : {WIDTH * HEIGHT:.1f} ;",
        "    is_macro_cell : true ;",
        "    dont_touch : true ;",
        "    dont_use : true ;",
        "    interface_timing : true ;",
        f"    cell_leakage_power : {leakage_nw:.1f} ;",
        "    pg_pin (VDD) { voltage_name : VDD ; pg_type : primary_power ; }",
        "    pg_pin (VSS) { voltage_name : VSS ; pg_type : primary_ground ; }",
        "    pin (clk) {",
        "      direction : input ;",
        "      clock : true ;",
        "      capacitance : 0.012 ;",
        "      related_power_pin : VDD ;",
        "      related_ground_pin : VSS ;",
        "    }",
    ]
    # discriminator inputs are analog, so they carry no timing
    lines += bus_pin("disc", 36, ["input", "capacitance : 0.020 ;",
                                  "related_power_pin : VDD ;", "related_ground_pin : VSS ;"])
    control = ["input", "capacitance : 0.004 ;", "related_power_pin : VDD ;",
               "related_ground_pin : VSS ;"] + input_timing()
    lines += bus_pin("cb_cfg", 16, control)
    for pin in ("cb_rst_n", "cb_cal_pulse"):
        lines += [f"    pin ({pin}) {{", "      direction : input ;"]
        lines += ["      " + line for line in control[1:]]
        lines += ["    }"]
    output = ["output", "max_capacitance : 0.300 ;", "related_power_pin : VDD ;",
              "related_ground_pin : VSS ;"] + output_timing()
    lines += bus_pin("cb_fine", 180, output)
    lines += bus_pin("cb_pol", 36, output)
    lines += bus_pin("cb_valid", 36, output)
    lines += ["    pin (cb_lock) {", "      direction : output ;"]
    lines += ["      " + line for line in output[1:]]
    lines += ["    }", "  }", "}", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent)
    args = parser.parse_args()
    write_lef(args.out / "tdc_corner.lef")
    for corner in CORNERS:
        write_lib(args.out / f"tdc_corner_{corner}.lib", corner)


if __name__ == "__main__":
    main()
