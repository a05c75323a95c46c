#!/usr/bin/env python3
"""Writes the floorplan of alf_top as Tcl for the layout flow.

Usage: floorplan.py CONFIG_MK PLATFORM_DIR STRIPE_LEF OUT_DIR
"""

import json
import math
import os
import re
import sys

STRIPE_NAME = "alf_stripe"

# stripes of each row from west to east; the upper row is turned to face the spine
ROWS = {"lower": [0, 1, 2], "upper": [5, 4, 3]}

# every third M7 track from the die's west edge is reserved: the third, sixth and so on
RESERVED_PERIOD = 3
RESERVED_PHASE = 2

# spine grid, as in the partition: M5 and M6 straps; top grid: M7 single-track straps, M8 and M9 straps
SPINE_M5 = {"width": 0.12, "spacing": 0.072, "pitch": 5.4, "offset": 0.3}
SPINE_M6 = {"width": 0.288, "spacing": 0.096, "pitch": 5.4, "offset": 0.513}
M7_STRAP_WIDTH = 0.032
M7_STRAP_PERIODS = 10
M7_STRAP_MARGIN = 0.5
UPPER = {"width": 1.6, "pitch": 10.8}
M9_FIRST_GROUND = 2.0

# registers that belong at the spine's ends, kept there by regions of the rows: the sao
# port slices with their reset pipeline and the core reset synchronizer, and the
# registers that start and end the partitions' scan chains
PORT_REGIONS = {
    "west": {"width": 24.0, "patterns": ["g_spine[*].u_sao_port.*", "u_reset_port.*", "u_core_reset_sync.*", "scan_in_q*"]},
    "east": {"width": 12.0, "patterns": ["scan_out_q*"]},
}

# top pins on M4 and M6 at the spine's ends, every second track of each layer
PIN_LAYERS = ("M4", "M6")
PIN_TRACK_STEP = 2
PIN_EDGE_MARGIN = 0.6
PIN_STRAP_CLEARANCE = 0.1
WEST_GROUPS = [
    ["sao0_*"], ["sao1_*"], ["sao2_*"],
    ["core_clk", "core_rst_n", "scan_en", "test_mode", "scan_in*"],
    ["sao3_*"], ["sao4_*"], ["sao5_*"],
]
EAST_GROUPS = [
    ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]",
     "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]"],
    ["fs_data*"],
    ["fs_valid", "fs_ready", "fab_clk", "fab_rst_n", "fs_tag*"],
    ["scan_out*"],
]


def read_config(path):
    """The partition outline, channel, spine height and upper-row orientation; the die follows from them."""
    patterns = {
        "TOP_STRIPE_OUTLINE": 2,
        "TOP_CHANNEL": 1,
        "TOP_SPINE_HEIGHT": 1,
    }
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.+)", line)
            if not match:
                continue
            name, value = match.group(1), match.group(2).strip()
            if name in patterns:
                numbers = [float(word) for word in value.split()]
                if len(numbers) != patterns[name]:
                    sys.exit(f"floorplan: {name} needs {patterns[name]} numbers, not '{value}'")
                values[name] = numbers
            elif name == "TOP_UPPER_ORIENTATION":
                values[name] = value
    missing = set(patterns) | {"TOP_UPPER_ORIENTATION"}
    missing -= set(values)
    if missing:
        sys.exit(f"floorplan: {path} must give {sorted(missing)}")
    if values["TOP_UPPER_ORIENTATION"] not in ("MX", "R180"):
        sys.exit("floorplan: the upper row faces the spine only as MX or R180")
    width, height = values["TOP_STRIPE_OUTLINE"]
    channel = values["TOP_CHANNEL"][0]
    spine = values["TOP_SPINE_HEIGHT"][0]
    return {
        "outline": (width, height),
        "channel": channel,
        "spine_height": spine,
        "die": [0.0, 0.0, round(3 * width + 2 * channel, 4), round(2 * height + spine, 4)],
        "TOP_UPPER_ORIENTATION": values["TOP_UPPER_ORIENTATION"],
    }


def read_text(path):
    with open(path) as handle:
        return handle.read()


def read_tracks(platform):
    """Offset and pitch of each layer's tracks across its direction, from the platform's make_tracks."""
    tracks = {}
    text = read_text(os.path.join(platform, "openRoad", "make_tracks.tcl"))
    for match in re.finditer(r"make_tracks\s+(M\d)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)", text):
        layer = match.group(1)
        if layer not in tracks:
            tracks[layer] = {"x": (float(match.group(2)), float(match.group(3))), "y": (float(match.group(4)), float(match.group(5)))}
    return tracks


def read_tech(platform):
    """Direction, pitch and wire width of each metal, from the technology LEF."""
    lef = [name for name in os.listdir(os.path.join(platform, "lef")) if name.startswith("asap7_tech")]
    if len(lef) != 1:
        sys.exit("floorplan: no single technology LEF in the platform")
    text = read_text(os.path.join(platform, "lef", lef[0]))
    layers = {}
    for match in re.finditer(r"LAYER (M\d)\s+TYPE ROUTING ;(.*?)END \1", text, re.S):
        body = match.group(2)
        layers[match.group(1)] = {
            "direction": re.search(r"DIRECTION (\w+)", body).group(1),
            "pitch": float(re.search(r"PITCH ([\d.]+)", body).group(1)),
            "width": float(re.search(r"\bWIDTH ([\d.]+) ;", body).group(1)),
        }
    return layers


def read_macro(path):
    """Size, the pins as {name: [(layer, rect)]} and the macro name of a one-macro LEF."""
    text = read_text(path)
    name = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    pins = {}
    for pin in re.finditer(r"PIN (\S+)(.*?)END \1\b", text, re.S):
        shapes = []
        for port in re.finditer(r"LAYER (\S+) ;((?:\s*RECT[^;]+;)+)", pin.group(2)):
            for rect in re.finditer(r"RECT\s+([-\d.\s]+);", port.group(2)):
                shapes.append((port.group(1), tuple(map(float, rect.group(1).split()))))
        pins[pin.group(1)] = shapes
    return name, width, height, pins


def snap_up(value, offset, pitch):
    steps = math.ceil(round((value - offset) / pitch, 6))
    return round(offset + steps * pitch, 4)


def plan_partitions(config):
    width, height = config["outline"]
    channel = config["channel"]
    placed = {}
    for row, stripes in ROWS.items():
        y = 0.0 if row == "lower" else height + config["spine_height"]
        for column, stripe in enumerate(stripes):
            placed[stripe] = {
                "x": round(column * (width + channel), 4),
                "y": round(y, 4),
                "orientation": "R0" if row == "lower" else config["TOP_UPPER_ORIENTATION"],
                "row": row,
                "column": column,
            }
    return placed


def pin_centres(place, size, pins, layers):
    """Each signal pin's centre across its layer's direction, in die coordinates."""
    width, height = size
    centres = []
    for name, shapes in pins.items():
        if name in ("VDD", "VSS"):
            continue
        for layer, (x0, y0, x1, y1) in shapes:
            if layer not in layers:
                continue
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if place["orientation"] in ("R180", "MY"):
                x = width - x
            if place["orientation"] in ("R180", "MX"):
                y = height - y
            vertical = layers[layer]["direction"] == "VERTICAL"
            centres.append((name, layer, "x" if vertical else "y", place["x"] + x if vertical else place["y"] + y))
    return centres


def snap_to_tracks(partitions, size, pins, layers, tracks, die):
    """Moves each partition by less than a track pitch so that its pins lie on the top's tracks.

    A partition's pins lie on its own tracks, and a turned or shifted partition
    keeps them on the top's only if its place matches the track grid. The shift
    is the smaller of the two that keep the partition inside the die."""
    for index, place in partitions.items():
        centres = pin_centres(place, size, pins, layers)
        if not centres:
            sys.exit("floorplan: the partition has no signal pins")
        _, layer, axis, value = centres[0]
        offset, pitch = tracks[layer][axis]
        residue = round((value - offset) % pitch, 4) % pitch
        low, high = (die[0], die[2]) if axis == "x" else (die[1], die[3])
        extent = size[0] if axis == "x" else size[1]
        shifts = sorted({round(-residue, 4), round(pitch - residue, 4)}, key=abs)
        shifts = [shift for shift in shifts if low - 1e-9 <= place[axis] + shift and place[axis] + shift + extent <= high + 1e-9]
        if residue > 1e-6 and residue < pitch - 1e-6:
            if not shifts:
                sys.exit(f"floorplan: u_stripe_{index} can't reach the {layer} tracks inside the die")
            place[axis] = round(place[axis] + shifts[0], 4)
        for name, pin_layer, pin_axis, centre in pin_centres(place, size, pins, layers):
            offset, pitch = tracks[pin_layer][pin_axis]
            steps = (centre - offset) / pitch
            if abs(steps - round(steps)) > 1e-3:
                sys.exit(f"floorplan: pin {name} of u_stripe_{index} lies off the {pin_layer} tracks at {centre:.4f}")
    return partitions


def plan_rows(stripe_height, spine_height, row_height):
    bottom = snap_up(stripe_height, 0.0, row_height)
    top = round(math.floor(round((stripe_height + spine_height) / row_height, 6)) * row_height, 4)
    return bottom, top


def strap_ranges(origin, low, high, strap):
    """(y0, y1) of each strap of a VDD/VSS pair pattern from origin, inside low..high."""
    ranges = []
    start = origin + strap["offset"]
    while start < high:
        for index in range(2):
            y0 = start + index * (strap["width"] + strap["spacing"])
            if low <= y0 and y0 + strap["width"] <= high:
                ranges.append((y0, y0 + strap["width"]))
        start += strap["pitch"]
    return ranges


def pin_slots(spine, tracks, m6_straps):
    """Candidate (y, layer) pin places along a spine end, every second track of M4 and M6."""
    low = spine[0] + PIN_EDGE_MARGIN
    high = spine[1] - PIN_EDGE_MARGIN
    slots = []
    for layer in PIN_LAYERS:
        offset, pitch = tracks[layer]["y"]
        y = snap_up(low, offset, pitch)
        index = 0
        while y <= high:
            clear = layer != "M6" or all(y < y0 - PIN_STRAP_CLEARANCE or y > y1 + PIN_STRAP_CLEARANCE
                                         for y0, y1 in m6_straps)
            if index % PIN_TRACK_STEP == 0 and clear:
                slots.append((y, layer))
            index += 1
            y = round(y + pitch, 4)
    return sorted(slots)


def pins_tcl(die, groups_by_edge, slots):
    def tcl_groups(groups):
        return " ".join("{" + " ".join(patterns) + "}" for patterns in groups)

    edges = " ".join(f"{edge} {x} {{{tcl_groups(groups)}}}" for (edge, groups), x in
                     zip(groups_by_edge.items(), (die[0], die[2])))
    places = " ".join(f"{{{y} {layer}}}" for y, layer in slots)
    return f"""# pin places along each spine end, south to north: every second M4 and M6 track, clear of the M6 straps
set places {{{places}}}

# port groups of each end, south to north
set edges {{{edges}}}

set placed {{}}
foreach {{edge x groups}} $edges {{
  set names {{}}
  foreach patterns $groups {{
    foreach pattern $patterns {{
      set found [lsort -dictionary [lmap port [get_ports -quiet $pattern] {{get_name $port}}]]
      if {{![llength $found]}} {{
        error "floorplan: no port matches $pattern"
      }}
      foreach name $found {{
        if {{$name ni $placed}} {{
          lappend names $name
          lappend placed $name
        }}
      }}
    }}
  }}
  set count [llength $names]
  if {{$count > [llength $places]}} {{
    error "floorplan: $count pins for [llength $places] places at the $edge end"
  }}

  # spread the pins evenly over the places
  for {{set index 0}} {{$index < $count}} {{incr index}} {{
    set place [lindex $places [expr {{$count > 1 ? round($index * ([llength $places] - 1.0) / ($count - 1)) : 0}}]]
    place_pin -pin_name [lindex $names $index] -layer [lindex $place 1] -location [list $x [lindex $place 0]]
  }}
  utl::info FLW 912 "$count pins at the $edge end"
}}

set ports [llength [concat [all_inputs] [all_outputs]]]
if {{[llength $placed] != $ports}} {{
  error "floorplan: [llength $placed] of $ports ports have a place"
}}
"""


def macros_tcl(partitions):
    lines = [
        "set block [ord::get_db_block]",
        "",
        "# partitions by master and name; the top holds no other block",
        "set stripes {}",
        "foreach inst [$block getInsts] {",
        "  set master [[$inst getMaster] getName]",
        f"  if {{$master eq \"{STRIPE_NAME}\"}} {{",
        "    if {![regexp {(\\d+)$} [$inst getName] -> index]} {",
        '      error "floorplan: partition [$inst getName] has no stripe number"',
        "    }",
        "    dict set stripes $index $inst",
        "  } elseif {[[$inst getMaster] isBlock]} {",
        '    error "floorplan: no place for the macro [$inst getName] ($master)"',
        "  }",
        "}",
        f"if {{[dict size $stripes] != {len(partitions)}}} {{",
        f'  error "floorplan: [dict size $stripes] partitions, not {len(partitions)}"',
        "}",
        "",
        "proc place_block {inst x y orientation} {",
        "  $inst setOrient $orientation",
        "  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]",
        "  $inst setPlacementStatus LOCKED",
        '  utl::info FLW 910 "[$inst getName] at $x $y $orientation"',
        "}",
        "",
    ]
    for stripe, place in sorted(partitions.items()):
        lines.append(f"place_block [dict get $stripes {stripe}] {place['x']:.4f} {place['y']:.4f} {place['orientation']}")
    lines.append("")
    return "\n".join(lines)


def regions_tcl(die, rows):
    lines = [
        "# port registers in regions at the spine's ends; other cells may share them",
        "proc port_region {name x0 x1 y0 y1 patterns} {",
        "  set block [ord::get_db_block]",
        "  set region [odb::dbRegion_create $block $name]",
        "  odb::dbBox_create $region [expr {round($x0 * 1000)}] [expr {round($y0 * 1000)}] \\",
        "    [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}]",
        "  $region setRegionType INCLUSIVE",
        "  set group [odb::dbGroup_create $region $name]",
        "  set found [dict create]",
        "  foreach inst [$block getInsts] {",
        "    set plain [string map {\\\\ {}} [$inst getName]]",
        "    foreach pattern $patterns {",
        "      if {[string match $pattern $plain]} {",
        "        $group addInst $inst",
        "        dict incr found $pattern",
        "        break",
        "      }",
        "    }",
        "  }",
        "  foreach pattern $patterns {",
        "    if {![dict exists $found $pattern]} {",
        '      error "floorplan: no cell matches $pattern for the region $name"',
        "    }",
        "  }",
        "",
        "  # synthesis names only the registers after their module, so the gates that",
        "  # drive them, and those that only they feed, join them here",
        "  set members [dict create]",
        "  foreach inst [$group getInsts] {",
        "    dict set members [$inst getName] 1",
        "  }",
        "  foreach inst [$group getInsts] {",
        "    foreach iterm [$inst getITerms] {",
        "      set net [$iterm getNet]",
        '      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {',
        "        continue",
        "      }",
        "      foreach other [$net getITerms] {",
        "        set driver [$other getInst]",
        '        if {[$other isOutputSignal] && [$driver getGroup] eq "NULL" && ![[$driver getMaster] isSequential]',
        "            && ![[$driver getMaster] isBlock]} {",
        "          $group addInst $driver",
        "          dict set members [$driver getName] 1",
        "        }",
        "      }",
        "    }",
        "  }",
        "  foreach inst [$group getInsts] {",
        "    foreach iterm [$inst getITerms] {",
        "      set net [$iterm getNet]",
        '      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {',
        "        continue",
        "      }",
        "      foreach load [$net getITerms] {",
        "        set gate [$load getInst]",
        '        if {[$gate getGroup] ne "NULL" || [[$gate getMaster] isSequential] || [[$gate getMaster] isBlock]} {',
        "          continue",
        "        }",
        "        set inside 1",
        "        foreach input [$gate getITerms] {",
        "          set input_net [$input getNet]",
        '          if {![$input isInputSignal] || $input_net eq "NULL" || [llength [$input_net getBTerms]]} {',
        "            continue",
        "          }",
        "          foreach driver [$input_net getITerms] {",
        "            if {[$driver isOutputSignal] && ![dict exists $members [[$driver getInst] getName]]} {",
        "              set inside 0",
        "            }",
        "          }",
        "        }",
        "        if {$inside} {",
        "          $group addInst $gate",
        "          dict set members [$gate getName] 1",
        "        }",
        "      }",
        "    }",
        "  }",
        '  utl::info FLW 913 "$name region: [dict size $found] patterns, [llength [$group getInsts]] cells in x = $x0 to $x1"',
        "}",
        "",
    ]
    for end, region in PORT_REGIONS.items():
        x0, x1 = (die[0], die[0] + region["width"]) if end == "west" else (die[2] - region["width"], die[2])
        patterns = " ".join("{" + pattern.replace("[", "\\[").replace("]", "\\]") + "}" for pattern in region["patterns"])
        lines.append(f"port_region {end}_ports {x0} {x1} {rows[0]} {rows[1]} [list {patterns}]")
    lines.append("")
    return "\n".join(lines)


def spine_tcl(rows):
    bottom, top = rows
    return f"""# placement rows only in the spine; the partitions and channels keep none
set block [ord::get_db_block]
set bottom [expr {{round({bottom} * 1000)}}]
set top [expr {{round({top} * 1000)}}]
set left {{}}
set right {{}}
foreach row [$block getRows] {{
  set box [$row getBBox]
  if {{[$box yMin] < $bottom || [$box yMax] > $top}} {{
    odb::dbRow_destroy $row
    continue
  }}
  lappend left [$box xMin]
  lappend right [$box xMax]
}}
if {{![llength $left]}} {{
  error "floorplan: no row lies in the spine"
}}

# the core is the spine, so the core grid and utilization cover it alone
set core [odb::Rect]
$core init [tcl::mathfunc::min {{*}}$left] $bottom [tcl::mathfunc::max {{*}}$right] $top
$block setCoreArea $core
utl::info FLW 911 "spine rows: [llength $left], core [expr {{[$core xMin] / 1000.0}}] [expr {{$bottom / 1000.0}}] [expr {{[$core xMax] / 1000.0}}] [expr {{$top / 1000.0}}]"
"""


def tracks_tcl(platform_tracks, m7):
    offset, pitch = m7
    lines = [
        "source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl",
        "",
        "# M7 without the reserved tracks: the kept phases of three, each at three pitches",
        "set m7 [[ord::get_db_tech] findLayer M7]",
        "odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m7]",
    ]
    y_offset, y_pitch = platform_tracks["M7"]["y"]
    for phase in range(RESERVED_PERIOD):
        if phase == RESERVED_PHASE:
            continue
        lines.append(f"make_tracks M7 -x_offset {offset + phase * pitch:.3f} -x_pitch {RESERVED_PERIOD * pitch:.3f}"
                     f" -y_offset {y_offset:.3f} -y_pitch {y_pitch:.3f}")
    lines.append("")
    return "\n".join(lines)


def plan_tcl(values):
    lines = []
    for name, value in values.items():
        if isinstance(value, (list, tuple)):
            lines.append(f"set ::top_{name} {{{' '.join(str(item) for item in value)}}}")
        else:
            lines.append(f"set ::top_{name} {value}")
    return "\n".join(lines) + "\n"


def m8_first_ground(edges):
    """Centre of the first VSS strap on M8, on a 0.1 um grid, that keeps the
    partitions' north and south edges farthest from any M8 strap.

    A strap across such an edge is drawn in part by the spine's grid and in
    part by the partition's, with their M7 straps ending 32 nm apart on it,
    which the router reports as end-of-line faults."""
    half = UPPER["pitch"] / 2

    def clearance(first):
        return min(abs((edge - first + half / 2) % half - half / 2) - UPPER["width"] / 2 for edge in edges)

    first = max((step / 10 for step in range(round(half * 10))), key=lambda first: (clearance(first), -first))
    if clearance(first) < 0.5:
        sys.exit(f"floorplan: no M8 pattern keeps 0.5 um from the partition edges at {edges}")
    return first


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    config_path, platform, stripe_lef, out = sys.argv[1:]
    config = read_config(config_path)
    die = config["die"]
    layers = read_tech(platform)
    tracks = read_tracks(platform)
    row_height = float(re.search(r"SITE asap7sc7p5t.*?SIZE [\d.]+ BY ([\d.]+)", read_text(
        os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef")), re.S).group(1))

    # M7: vertical, and its tracks as the platform makes them
    if layers["M7"]["direction"] != "VERTICAL":
        sys.exit("floorplan: M7 is not vertical, so its reserved tracks can't be counted from the west edge")
    m7_offset, m7_pitch = tracks["M7"]["x"]
    if abs(m7_pitch - layers["M7"]["pitch"]) > 1e-9:
        sys.exit("floorplan: the platform's M7 tracks differ from the technology's pitch")
    reserved_first = round(m7_offset + RESERVED_PHASE * m7_pitch, 4)
    reserved_pitch = round(RESERVED_PERIOD * m7_pitch, 4)
    kept = [round(m7_offset + phase * m7_pitch, 4) for phase in range(RESERVED_PERIOD) if phase != RESERVED_PHASE]

    # the partition's views must have the outline that the die is derived from
    stripe = read_macro(stripe_lef)
    if stripe[0] != STRIPE_NAME:
        sys.exit(f"floorplan: {stripe_lef} holds {stripe[0]}, not {STRIPE_NAME}")
    if any(abs(drawn - given) > 1e-6 for drawn, given in zip(stripe[1:3], config["outline"])):
        sys.exit(f"floorplan: {stripe_lef} is {stripe[1]} x {stripe[2]} um, but TOP_STRIPE_OUTLINE gives "
                 f"{config['outline'][0]} x {config['outline'][1]}")
    stripe_size = config["outline"]

    partitions = snap_to_tracks(plan_partitions(config), stripe_size, stripe[3], layers, tracks, die)
    rows = plan_rows(stripe_size[1], config["spine_height"], row_height)
    spine = (stripe_size[1], stripe_size[1] + config["spine_height"])
    m6_straps = strap_ranges(rows[0], rows[0], rows[1], SPINE_M6)
    slots = pin_slots(spine, tracks, m6_straps)

    values = {
        "die": die,
        "spine": [die[0], spine[0], die[2], spine[1]],
        "rows": list(rows),
        "reserved_first": reserved_first,
        "reserved_pitch": reserved_pitch,
        "reserved_width": layers["M7"]["width"],
        "m7_kept": kept,
        "m7_strap_width": M7_STRAP_WIDTH,
        "m7_strap_pitch": round(M7_STRAP_PERIODS * reserved_pitch, 4),
        "m7_first_ground": snap_up(M7_STRAP_MARGIN, kept[0], reserved_pitch),
        "upper_width": UPPER["width"],
        "upper_pitch": UPPER["pitch"],
        "m8_first_ground": m8_first_ground(spine),
        "m9_first_ground": M9_FIRST_GROUND,
        "spine_m5": [SPINE_M5[key] for key in ("width", "spacing", "pitch", "offset")],
        "spine_m6": [SPINE_M6[key] for key in ("width", "spacing", "pitch", "offset")],
        "channel": config["channel"],
    }

    os.makedirs(out, exist_ok=True)
    outputs = {
        "plan.tcl": plan_tcl(values),
        "tracks.tcl": tracks_tcl(tracks, (m7_offset, m7_pitch)),
        "spine.tcl": spine_tcl(rows) + "\n" + regions_tcl(die, rows),
        "macros.tcl": macros_tcl(partitions),
        "pins.tcl": pins_tcl(die, {"west": WEST_GROUPS, "east": EAST_GROUPS}, slots),
    }
    for name, text in outputs.items():
        with open(os.path.join(out, name), "w") as handle:
            handle.write(text)
    port_regions = {end: [die[0], die[0] + region["width"]] if end == "west" else [die[2] - region["width"], die[2]]
                    for end, region in PORT_REGIONS.items()}
    summary = dict(values, outline=list(stripe_size), partitions=partitions, pin_slots=len(slots),
                   stripe_lef=os.path.abspath(stripe_lef), port_regions=port_regions)
    with open(os.path.join(out, "plan.json"), "w") as handle:
        json.dump(summary, handle, indent=1)

    for index, place in sorted(partitions.items()):
        print(f"u_stripe_{index}  {place['orientation']:3s} {place['x']:8.3f} {place['y']:8.3f}")
    print(f"die {die[2]} x {die[3]} from partitions of {stripe_size[0]} x {stripe_size[1]}")
    print(f"rows {rows[0]} to {rows[1]}, reserved M7 tracks from {reserved_first} every {reserved_pitch}, {len(slots)} pin places an end")


if __name__ == "__main__":
    main()
