#!/usr/bin/env python3
"""Usage: floorplan.py CONFIG_MK PLATFORM_DIR OUT_DIR"""

import json
import os
import re
import sys

PAIR_CHANNEL = 6.0
MACRO_GAP_Y = 2.16
PIN_LAYER = "M5"
PIN_PITCH = 0.576
PIN_GROUP_GAP = 4.032

# buffer sites at the south end of each band channel, where the pairs' clock
# pins are; the rows keep clear of the memories' rail halo in the power grid
SITE_ROWS = 6
SITE_MARGIN = 0.5

# tracks and rows of the platform
M4_OFFSET, M4_PITCH = 0.012, 0.048
M5_OFFSET, M5_PITCH = 0.012, 0.048
ROW_HEIGHT, SITE_WIDTH = 0.27, 0.054

# band, west to east; the CTU luma pairs sit in the middle, nearest the window registers
BAND_PAIRS = [
    ("u_ctu_chroma_0", "u_ctu_chroma_1"),
    ("u_ctu_chroma_2", "u_line_luma_0"),
    ("u_ctu_luma_0", "u_ctu_luma_1"),
    ("u_ctu_luma_2", "u_ctu_luma_3"),
    ("u_ctu_luma_4", "u_ctu_luma_5"),
    ("u_line_luma_1", "u_line_luma_2"),
]
WEST_PAIR = ("u_line_chroma_0", "u_line_chroma_1")
SET_PAIR = ("u_set_0", "u_set_1")
EAST_SINGLE = "u_left_columns"
HALO_MEMORY = "u_halo"

MASTERS = {
    "fakeram_256x128": [name for pair in BAND_PAIRS + [WEST_PAIR] for name in pair] + [EAST_SINGLE],
    "fakeram7_128x64": list(SET_PAIR),
    "fakeram7_256x32": [HALO_MEMORY],
}

# pin groups along the north edge, west to east; core_clk lands at the middle of the edge
PIN_GROUPS = [
    ("halo_w", ["halo_w_*"]),
    ("pix", ["pix_*"]),
    ("cfg", ["cfg_*"]),
    ("control", ["stripe_id*", "scan_in*", "scan_en", "rst_n", "core_clk", "test_mode", "scan_out*"]),
    ("out", ["out_luma_*", "out_chroma_*"]),
    ("out_hold", ["out_hold"]),
    ("halo_e", ["halo_e_*"]),
]


def read_config(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(DIE_AREA|CORE_AREA)\s*=\s*(.+)", line)
            if match:
                values[match.group(1)] = [float(word) for word in match.group(2).split()]
    if set(values) != {"DIE_AREA", "CORE_AREA"}:
        sys.exit(f"floorplan: {path} must give DIE_AREA and CORE_AREA")
    return values["DIE_AREA"], values["CORE_AREA"]


def read_macro(platform, master):
    """Size and the centre of the lowest left-edge pin, from the macro's LEF."""
    with open(os.path.join(platform, "lef", master + ".lef")) as handle:
        text = handle.read()
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    lowest = None
    for pin in re.finditer(r"PIN (\S+)\s+DIRECTION \w+ ;.*?LAYER (\S+) ;\s+RECT ([\d.\s]+);", text, re.S):
        left, bottom, right, top = map(float, pin.group(3).split())
        if pin.group(2) != "M4" or left != 0.0:
            continue
        centre = (bottom + top) / 2
        lowest = centre if lowest is None else min(lowest, centre)
    if lowest is None:
        sys.exit(f"floorplan: {master} has no M4 pin on its left edge")
    return width, height, lowest


def on_grid(value, offset, pitch):
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) < 1e-6


def snap_up(value, offset, pitch):
    steps = -(-round((value - offset) / pitch, 6) // 1)
    return round(offset + steps * pitch, 4)


class Placer:
    def __init__(self, platform, core):
        self.core = core
        self.sizes = {master: read_macro(platform, master) for master in MASTERS}
        self.master_of = {name: master for master, names in MASTERS.items() for name in names}
        self.placed = {}

    def size(self, name):
        width, height, _ = self.sizes[self.master_of[name]]
        return width, height

    def pins_face_east(self, orientation):
        return orientation in ("R180", "MY")

    def flipped(self, orientation):
        return orientation in ("R180", "MX")

    def legal_y(self, name, orientation, y):
        """The lowest y from y up where the rows line up and every M4 pin sits on a track."""
        width, height, pin = self.sizes[self.master_of[name]]
        core_y = self.core[1]
        candidate = snap_up(y, core_y, ROW_HEIGHT)
        for _ in range(64):
            centre = candidate + (height - pin if self.flipped(orientation) else pin)
            if on_grid(centre, M4_OFFSET, M4_PITCH):
                return candidate
            candidate = round(candidate + ROW_HEIGHT, 4)
        sys.exit(f"floorplan: no row of {name} puts its pins on M4 tracks")

    def legal_x(self, name, orientation, x):
        """The lowest x from x up where the pin edge sits on an M5 track, so vias can land on the pins."""
        width, _, _ = self.sizes[self.master_of[name]]
        edge = width - 0.012 if self.pins_face_east(orientation) else 0.012
        return round(snap_up(x + edge, M5_OFFSET, M5_PITCH) - edge, 4)

    def place(self, name, orientation, x, y):
        width, height = self.size(name)
        self.placed[name] = {
            "master": self.master_of[name],
            "orientation": orientation,
            "x": x,
            "y": y,
            "width": width,
            "height": height,
        }
        return x + width, y + height

    def place_pair(self, names, x, y):
        """A facing pair: pins of both macros face the shared channel, rd_out at its north end."""
        left, right = names
        left_x = self.legal_x(left, "R180", x)
        left_y = self.legal_y(left, "R180", y)
        left_right_edge, top = self.place(left, "R180", left_x, left_y)
        right_x = self.legal_x(right, "MX", left_right_edge + PAIR_CHANNEL)
        right_edge, _ = self.place(right, "MX", right_x, left_y)
        return right_edge, top


def plan(die, core, platform):
    placer = Placer(platform, core)
    core_x0, core_y0, core_x1, core_y1 = core
    wide, tall = placer.size(BAND_PAIRS[0][0])
    pair_width = 2 * wide + PAIR_CHANNEL

    # south band of six pairs, flush with both core edges
    spare = (core_x1 - core_x0) - len(BAND_PAIRS) * pair_width
    if spare < 0:
        sys.exit("floorplan: the band of pairs is wider than the core")
    step = pair_width + spare / (len(BAND_PAIRS) - 1)
    band_top = core_y0
    for index, pair in enumerate(BAND_PAIRS):
        x = core_x0 + index * step
        if index == len(BAND_PAIRS) - 1:
            # snapping to M5 tracks moves a macro east by up to a pitch
            x = core_x1 - pair_width - M5_PITCH
        _, band_top = placer.place_pair(pair, x, core_y0)

    # west edge: chroma line buffers, filter sets above them in the corner
    _, west_top = placer.place_pair(WEST_PAIR, core_x0, band_top + MACRO_GAP_Y)
    set_width, set_height = placer.size(SET_PAIR[0])
    set_y = core_y1 - set_height
    for _ in range(64):
        if placer.legal_y(SET_PAIR[0], "R180", set_y) + set_height <= core_y1 + 1e-6:
            break
        set_y -= ROW_HEIGHT
    placer.place_pair(SET_PAIR, core_x0, set_y)

    # east edge: left-column memory facing west, halo memory beside it at the top
    single_width, _ = placer.size(EAST_SINGLE)
    single_x = placer.legal_x(EAST_SINGLE, "R0", core_x1 - single_width - M5_PITCH)
    single_y = placer.legal_y(EAST_SINGLE, "R0", band_top + MACRO_GAP_Y)
    placer.place(EAST_SINGLE, "R0", single_x, single_y)
    halo_width, halo_height = placer.size(HALO_MEMORY)
    halo_x = placer.legal_x(HALO_MEMORY, "R0", single_x - PAIR_CHANNEL - halo_width - M5_PITCH)
    halo_y = core_y1 - halo_height
    for _ in range(64):
        if placer.legal_y(HALO_MEMORY, "R0", halo_y) + halo_height <= core_y1 + 1e-6:
            break
        halo_y -= ROW_HEIGHT
    placer.place(HALO_MEMORY, "R0", halo_x, placer.legal_y(HALO_MEMORY, "R0", halo_y))

    check_plan(placer.placed, core)
    return placer.placed, memory_sites(placer.placed, core)


def memory_sites(placed, core):
    sites = []
    for left, right in BAND_PAIRS:
        west = placed[left]["x"] + placed[left]["width"] + SITE_MARGIN
        east = placed[right]["x"] - SITE_MARGIN
        first = -(-round((west - core[0]) / SITE_WIDTH, 6) // 1)
        last = round((east - core[0]) / SITE_WIDTH, 6) // 1
        if last - first < 40:
            sys.exit(f"floorplan: the channel of {left} and {right} is too narrow for buffer sites")
        sites.append({
            "channel": f"{left}-{right}",
            "x": round(core[0] + first * SITE_WIDTH, 4),
            "y": core[1],
            "sites": int(last - first),
            "rows": SITE_ROWS,
        })
    return sites


def sites_tcl(sites):
    lines = ["set memory_sites {"]
    for site in sites:
        lines.append(f"  {{{site['channel']} {site['x']:.4f} {site['y']:.4f} {site['sites']} {site['rows']}}}")
    lines.append("}")
    return "\n".join(lines) + "\n"


def check_plan(placed, core):
    boxes = {name: (m["x"], m["y"], m["x"] + m["width"], m["y"] + m["height"]) for name, m in placed.items()}
    for name, (x0, y0, x1, y1) in boxes.items():
        if x0 < core[0] - 1e-6 or y0 < core[1] - 1e-6 or x1 > core[2] + 1e-6 or y1 > core[3] + 1e-6:
            sys.exit(f"floorplan: {name} leaves the core")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                sys.exit(f"floorplan: {first} overlaps {second}")


def macro_tcl(placed):
    lines = [
        "proc find_macro {name} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] isBlock] && [string match \"*${name}\\[./\\]u_ram\" [$inst getName]]} {",
        "      lappend found $inst",
        "    }",
        "  }",
        "  if {[llength $found] != 1} {",
        "    error \"floorplan: $name names [llength $found] macros\"",
        "  }",
        "  return [lindex $found 0]",
        "}",
        "",
    ]
    for name, macro in placed.items():
        lines.append(f"set inst [find_macro {name}]")
        lines.append(
            f"place_macro -macro_name [$inst getName] -location {{{macro['x']:.4f} {macro['y']:.4f}}}"
            f" -orientation {macro['orientation']} -exact"
        )
        lines.append("$inst setPlacementStatus LOCKED")
        lines.append("")
    return "\n".join(lines)


def pins_tcl(die):
    groups = " ".join("{" + " ".join(patterns) + "}" for _, patterns in PIN_GROUPS)
    centre = (die[0] + die[2]) / 2
    return f"""set pin_groups {{{groups}}}
set pin_pitch {PIN_PITCH}
set group_gap {PIN_GROUP_GAP}

# ports by group, in bus order within a group
set ordered {{}}
set offsets {{}}
set x 0.0
foreach patterns $pin_groups {{
  foreach pattern $patterns {{
    set names [lsort -dictionary [lmap port [get_ports $pattern] {{get_name $port}}]]
    if {{![llength $names]}} {{
      error "floorplan: no port matches $pattern"
    }}
    foreach name $names {{
      lappend ordered $name
      lappend offsets $x
      set x [expr {{$x + $pin_pitch}}]
    }}
  }}
  set x [expr {{$x + $group_gap}}]
}}
if {{[llength $ordered] != [llength [all_inputs]] + [llength [all_outputs]]}} {{
  error "floorplan: the pin groups miss some ports"
}}

# shift the row so that core_clk sits on the M5 track nearest the middle of the north edge
set clock_offset [lindex $offsets [lsearch -exact $ordered core_clk]]
set shift [expr {{{M5_OFFSET} + round(({centre} - {M5_OFFSET} - $clock_offset) / {M5_PITCH}) * {M5_PITCH}}}]
foreach name $ordered offset $offsets {{
  set x [expr {{$shift + $offset}}]
  if {{$x < {die[0] + 1.0} || $x > {die[2] - 1.0}}} {{
    error "floorplan: pin $name falls off the north edge"
  }}
  place_pin -pin_name $name -layer {PIN_LAYER} -location [list $x {die[3]}] -force_to_die_boundary
}}
"""


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    config, platform, out = sys.argv[1:]
    die, core = read_config(config)
    placed, sites = plan(die, core, platform)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "macros.tcl"), "w") as handle:
        handle.write(macro_tcl(placed))
    with open(os.path.join(out, "pins.tcl"), "w") as handle:
        handle.write(pins_tcl(die))
    with open(os.path.join(out, "sites.tcl"), "w") as handle:
        handle.write(sites_tcl(sites))
    summary = {
        "die": die,
        "core": core,
        "macros": placed,
        "pin_layer": PIN_LAYER,
        "pin_edge": "north",
        "pin_groups": [name for name, _ in PIN_GROUPS],
        "pair_channel": PAIR_CHANNEL,
        "memory_sites": [
            {**site, "box": [site["x"], site["y"], round(site["x"] + site["sites"] * SITE_WIDTH, 4),
                             round(site["y"] + site["rows"] * ROW_HEIGHT, 4)]}
            for site in sites
        ],
    }
    with open(os.path.join(out, "plan.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    for name, macro in placed.items():
        print(f"{name:16s} {macro['master']:16s} {macro['orientation']:5s} {macro['x']:8.3f} {macro['y']:8.3f}")


if __name__ == "__main__":
    main()
