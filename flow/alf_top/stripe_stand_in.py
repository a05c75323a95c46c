#!/usr/bin/env python3
"""Writes stand-in LEF and Liberty views of alf_stripe for the top's layout.

Usage: stripe_stand_in.py STRIPE_RTL PACKAGE_RTL OUT_DIR WIDTH HEIGHT
"""

import os
import re
import sys

# outline in um, from the top's floorplan settings
WIDTH, HEIGHT = None, None

# pin plan of the partition floorplan
PIN_LAYER = "M5"
PIN_WIDTH, PIN_DEPTH = 0.024, 0.288
PIN_PITCH = 0.576
PIN_GROUP_GAP = 4.032
M5_OFFSET, M5_PITCH = 0.012, 0.048
PIN_GROUPS = [
    ["halo_w_*"],
    ["pix_*"],
    ["cfg_*"],
    ["stripe_id*", "scan_in*", "scan_en", "rst_n", "core_clk", "test_mode", "scan_out*"],
    ["out_luma_*", "out_chroma_*"],
    ["out_hold"],
    ["halo_e_*"],
]

# supply straps of the partition grid: M6 from the core's lower edge, full width; the
# partition's core keeps these margins from its outline below and above
CORE_MARGIN_LOW, CORE_MARGIN_HIGH = 1.08, 1.26
STRAP_WIDTH, STRAP_SPACING, STRAP_PITCH, STRAP_OFFSET = 0.288, 0.096, 5.4, 0.513
OBS_CLEARANCE = 0.064

# port budget: 0.50 ns outside the partition, 35 ps uncertainty, 1,111 ps period
PERIOD_PS, BUDGET_PS, UNCERTAINTY_PS = 1111.0, 500.0, 35.0
INSIDE_PS = PERIOD_PS - BUDGET_PS - UNCERTAINTY_PS
CORNERS = {
    "slow": {"voltage": 0.63, "temperature": 100.0, "clock_to_output": INSIDE_PS, "setup": INSIDE_PS},
    "fast": {"voltage": 0.77, "temperature": 0.0, "clock_to_output": 40.0, "setup": INSIDE_PS},
}
# scan pins move data in shift mode only, at 10 ns, so they spend no budget
SHIFT_PINS = ("scan_in", "scan_en", "test_mode", "scan_out")
SHIFT_SETUP_PS, SHIFT_CLOCK_TO_OUTPUT_PS = 30.0, 60.0
INPUT_CAP_FF = 1.0
OUTPUT_SLEW_PS = 20.0


def read_package(path):
    values = {}
    with open(path) as handle:
        for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*(-?\d+)\s*;", handle.read()):
            values[match.group(1)] = int(match.group(2))
    return values


def read_ports(path, package):
    """Ports of the module header as (name, direction, msb, lsb); scalars have msb None."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    header = re.search(r"module\s+alf_stripe\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"stand-in: no alf_stripe header in {path}")
    ports = []
    direction = None
    for item in header.group(1).split(","):
        declaration = re.fullmatch(r"\s*(?:(input|output)\s+logic\s*)?(\[[^\]]+\])?\s*(\w+)\s*", item)
        if not declaration:
            sys.exit(f"stand-in: can't read the port {item.strip()}")
        given, bounds, name = declaration.groups()
        direction = given or direction
        msb = lsb = None
        if bounds:
            expression = re.sub(r"alf_pkg::(\w+)", lambda m: str(package[m.group(1)]), bounds[1:-1])
            if not re.fullmatch(r"[\d\s+\-*/():]+", expression):
                sys.exit(f"stand-in: can't size {bounds}")
            left, right = expression.split(":")
            msb, lsb = int(eval(left)), int(eval(right))
        ports.append((name, direction, msb, lsb))
    if not ports:
        sys.exit(f"stand-in: no ports in {path}")
    return ports


def bits(port):
    name, _, msb, lsb = port
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(lsb, msb - step, -step)]


def pin_order(ports):
    placed = set()
    groups = []
    for patterns in PIN_GROUPS:
        group = []
        for pattern in patterns:
            regex = re.compile(pattern.replace("*", ".*") + "$")
            matched = [port for port in ports if regex.match(port[0]) and port[0] not in placed]
            if not matched:
                sys.exit(f"stand-in: no port matches {pattern}")
            names = sorted((bit for port in matched for bit in bits(port)), key=dictionary_key)
            group.extend(names)
            placed.update(port[0] for port in matched)
        groups.append(group)
    missing = [port[0] for port in ports if port[0] not in placed]
    if missing:
        sys.exit(f"stand-in: ports outside the pin groups: {missing}")
    return groups


def dictionary_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pin_positions(groups):
    offsets = []
    x = 0.0
    for group in groups:
        for name in group:
            offsets.append((name, x))
            x += PIN_PITCH
        x += PIN_GROUP_GAP
    clock = dict(offsets)["core_clk"]
    shift = M5_OFFSET + round((WIDTH / 2 - M5_OFFSET - clock) / M5_PITCH) * M5_PITCH
    positions = [(name, round(shift + offset, 4)) for name, offset in offsets]
    if positions[0][1] < 1.0 or positions[-1][1] > WIDTH - 1.0:
        sys.exit("stand-in: the pin row is wider than the north edge")
    return positions


def straps():
    shapes = {"VDD": [], "VSS": []}
    y = CORE_MARGIN_LOW + STRAP_OFFSET
    while y + 2 * STRAP_WIDTH + STRAP_SPACING <= HEIGHT - CORE_MARGIN_HIGH:
        shapes["VDD"].append((y, y + STRAP_WIDTH))
        low = y + STRAP_WIDTH + STRAP_SPACING
        shapes["VSS"].append((low, low + STRAP_WIDTH))
        y += STRAP_PITCH
    return shapes


def write_lef(path, ports, positions, supply):
    direction = {}
    for port in ports:
        for bit in bits(port):
            direction[bit] = port[1].upper()
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO alf_stripe",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN alf_stripe 0 0 ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for name, x in positions:
        use = "CLOCK" if name == "core_clk" else "SIGNAL"
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction[name]} ;",
            f"    USE {use} ;",
            "    PORT",
            f"      LAYER {PIN_LAYER} ;",
            f"        RECT {x - PIN_WIDTH / 2:.4f} {HEIGHT - PIN_DEPTH:.4f} {x + PIN_WIDTH / 2:.4f} {HEIGHT:.4f} ;",
            "    END",
            f"  END {name}",
        ]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        lines += [f"        RECT 0.000 {low:.4f} {WIDTH:.3f} {high:.4f} ;" for low, high in supply[net]]
        lines += ["    END", f"  END {net}"]

    # obstructions: M1 to M4 whole, M5 short of the pin row, M6 between the straps
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
    lines += ["    LAYER M5 ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT - PIN_DEPTH - 0.5:.4f} ;"]
    edges = sorted(edge for net in supply.values() for edge in net)
    gaps = [(0.0, edges[0][0])] + [(edges[i][1], edges[i + 1][0]) for i in range(len(edges) - 1)]
    gaps.append((edges[-1][1], HEIGHT))
    lines.append("    LAYER M6 ;")
    for low, high in gaps:
        low, high = low + OBS_CLEARANCE, high - OBS_CLEARANCE
        if high - low > 0.064:
            lines.append(f"      RECT 0.000 {low:.4f} {WIDTH:.3f} {high:.4f} ;")
    lines += ["  END", "END alf_stripe", "", "END LIBRARY", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def table(template, value):
    return [
        f"        {template}(stand_in_2x2) {{",
        '          index_1 ("5, 100");',
        '          index_2 ("1, 50");',
        f'          values ("{value:.1f}, {value:.1f}", "{value:.1f}, {value:.1f}");',
        "        }",
    ]


def write_liberty(path, corner, ports):
    values = CORNERS[corner]
    lines = [
        f"library (alf_stripe_{corner}) {{",
        "  technology (cmos);",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  leakage_power_unit : "1nW";',
        '  pulling_resistance_unit : "1kohm";',
        "  capacitive_load_unit (1, ff);",
        "  nom_process : 1;",
        f"  nom_voltage : {values['voltage']};",
        f"  nom_temperature : {values['temperature']};",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  lu_table_template (stand_in_2x2) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        '    index_1 ("5, 100");',
        '    index_2 ("1, 50");',
        "  }",
        "  lu_table_template (stand_in_constraint) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        '    index_1 ("5, 100");',
        '    index_2 ("1, 50");',
        "  }",
    ]
    widths = sorted({abs(msb - lsb) + 1 for _, _, msb, lsb in ports if msb is not None})
    for width in widths:
        lines += [
            f"  type (bus_{width}) {{",
            "    base_type : array;",
            "    data_type : bit;",
            f"    bit_width : {width};",
            f"    bit_from : {width - 1};",
            "    bit_to : 0;",
            "    downto : true;",
            "  }",
        ]
    lines += ["  cell (alf_stripe) {", f"    area : {WIDTH * HEIGHT:.1f};", "    interface_timing : true;",
              "    dont_touch : true;", "    dont_use : true;"]
    for port in ports:
        name, direction, msb, lsb = port
        body = [f"      direction : {direction};"]
        if name == "core_clk":
            body += ["      clock : true;", f"      capacitance : {INPUT_CAP_FF};"]
        elif direction == "input":
            setup = SHIFT_SETUP_PS if name in SHIFT_PINS else values["setup"]
            body.append(f"      capacitance : {INPUT_CAP_FF};")
            for kind, value in (("setup_rising", setup), ("hold_rising", 0.0)):
                body += ["      timing () {", '        related_pin : "core_clk";', f"        timing_type : {kind};"]
                body += [line.replace("stand_in_2x2", "stand_in_constraint") for line in table("rise_constraint", value)]
                body += [line.replace("stand_in_2x2", "stand_in_constraint") for line in table("fall_constraint", value)]
                body.append("      }")
        else:
            body += ["      timing () {", '        related_pin : "core_clk";', "        timing_type : rising_edge;",
                     "        timing_sense : non_unate;"]
            delay = min(SHIFT_CLOCK_TO_OUTPUT_PS, values["clock_to_output"]) if name in SHIFT_PINS else values["clock_to_output"]
            body += table("cell_rise", delay) + table("cell_fall", delay)
            body += table("rise_transition", OUTPUT_SLEW_PS) + table("fall_transition", OUTPUT_SLEW_PS)
            body.append("      }")
        if msb is None:
            lines += [f"    pin ({name}) {{"] + body + ["    }"]
        else:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus_{abs(msb - lsb) + 1};"] + body + ["    }"]
    lines += ["  }", "}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    global WIDTH, HEIGHT
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    stripe_rtl, package_rtl, out = sys.argv[1:4]
    WIDTH, HEIGHT = float(sys.argv[4]), float(sys.argv[5])
    ports = read_ports(stripe_rtl, read_package(package_rtl))
    positions = pin_positions(pin_order(ports))
    os.makedirs(out, exist_ok=True)
    write_lef(os.path.join(out, "alf_stripe.lef"), ports, positions, straps())
    for corner in CORNERS:
        write_liberty(os.path.join(out, f"alf_stripe_{corner}.lib"), corner, ports)
    print(f"stand-in: {len(positions)} pins from {positions[0][1]:.3f} to {positions[-1][1]:.3f} um on {PIN_LAYER}")


if __name__ == "__main__":
    main()
