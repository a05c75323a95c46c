#!/usr/bin/env python3
"""Usage: check_floorplan.py --config CONFIG_MK --plan PLAN_JSON --def PLACED_OR_ROUTED_DEF --lef-dir DIR"""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_LAYER = "M6"
CHAIN_COUNT = 4
UTILIZATION_TARGET = 54.0
UTILIZATION_TOLERANCE = 6.0
SITE_CLEARANCE = 0.5
DEF_ORIENTATION = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_[RL]$")
OTHER_FLOP = re.compile(r"^(DFF|ASYNC_DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_[RL]$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_[RL]$")


class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.unit for value in die.groups()]
        self.components = {}
        for match in re.finditer(
            r"^\s*- (\S+) (\S+)((?:\s+\+ \w+(?: [^+;]*)?)*?)\s+\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
            self.section(text, "COMPONENTS"),
            re.M,
        ):
            name, master, _, status, x, y, orient = match.groups()
            self.components[name] = {
                "master": master,
                "status": status,
                "x": int(x) / self.unit,
                "y": int(y) / self.unit,
                "orient": orient,
            }
        self.unplaced = [
            match.group(1)
            for match in re.finditer(r"^\s*- (\S+) \S+ ;", self.section(text, "COMPONENTS"), re.M)
        ]
        self.pins = {}
        for block in self.section(text, "PINS").split(";"):
            head = re.search(r"- (\S+) \+ NET (\S+)", block)
            if not head:
                continue
            pin = {"net": head.group(2), "use": "SIGNAL", "direction": "INPUT", "layers": [], "boxes": [], "place": None}
            direction = re.search(r"\+ DIRECTION (\w+)", block)
            if direction:
                pin["direction"] = direction.group(1)
            use = re.search(r"\+ USE (\w+)", block)
            if use:
                pin["use"] = use.group(1)
            for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
                pin["layers"].append(layer)
                pin["boxes"].append([int(v) / self.unit for v in (x0, y0, x1, y1)])
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
            if place:
                pin["place"] = (int(place.group(1)) / self.unit, int(place.group(2)) / self.unit, place.group(3))
            self.pins[head.group(1)] = pin
        self.nets = {}
        for block in self.section(text, "NETS").split(";"):
            head = re.match(r"\s*- (\S+)", block)
            if head:
                self.nets[head.group(1)] = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad) ", self.section(text, "SPECIALNETS")))
        self.wire_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad) ", self.section(text, "NETS")))
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((site, int(x) / self.unit, int(y) / self.unit, int(count_x), int(count_y), int(step_x) / self.unit))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""


def read_lefs(directory):
    masters = {}
    for name in sorted(os.listdir(directory)):
        if not name.endswith(".lef"):
            continue
        with open(os.path.join(directory, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([\w ]+?) ;", body)
            if size:
                masters[match.group(1)] = {
                    "width": float(size.group(1)),
                    "height": float(size.group(2)),
                    "class": kind.group(1).strip() if kind else "",
                }
    return masters


def read_config(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)", line)
            if match:
                values[match.group(1)] = match.group(2).strip()
    return values


def box_of(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def inside(a, b):
    return a[0] >= b[0] - 1e-6 and a[1] >= b[1] - 1e-6 and a[2] <= b[2] + 1e-6 and a[3] <= b[3] + 1e-6


class Checker:
    def __init__(self):
        self.results = []

    def report(self, name, passed, detail):
        self.results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def check_utilization(checker, design, masters, plan):
    core_rows = sum(count_x * count_y * step_x * 0.27 for _, _, _, count_x, count_y, step_x in design.rows)
    cells = taps = macros = 0.0
    for component in design.components.values():
        master = masters.get(component["master"])
        if master is None:
            checker.report("utilization", False, f"no LEF for {component['master']}")
            return
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif "SPACER" in master["class"]:
            continue
        elif "WELLTAP" in master["class"] or "ENDCAP" in master["class"]:
            taps += area
        else:
            cells += area
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * (cells + taps + macros) / core_area
    row_utilization = 100 * (cells + taps) / core_rows if core_rows else 0
    passed = abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    checker.report(
        "utilization",
        passed,
        f"{utilization:.1f}% of the core (cells {cells:.0f}, taps {taps:.0f}, macros {macros:.0f} um2), "
        f"target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f}; rows {row_utilization:.1f}% full",
    )


def find_macro(design, name):
    pattern = re.compile(r"(^|.*[./])" + re.escape(name) + r"[./]u_ram$")
    found = [instance for instance in design.components if pattern.match(instance.replace("\\", ""))]
    return found[0] if len(found) == 1 else None


def check_macros(checker, design, masters, plan):
    boxes = {}
    for name, wanted in plan["macros"].items():
        instance = find_macro(design, name)
        if instance is None:
            checker.report(f"macro {name}", False, "not found exactly once")
            continue
        component = design.components[instance]
        orientation = DEF_ORIENTATION.get(component["orient"], component["orient"])
        problems = []
        if component["master"] != wanted["master"]:
            problems.append(f"master {component['master']}")
        if orientation != wanted["orientation"]:
            problems.append(f"orientation {orientation}, not {wanted['orientation']}")
        if abs(component["x"] - wanted["x"]) > 0.0015 or abs(component["y"] - wanted["y"]) > 0.0015:
            problems.append(f"at ({component['x']}, {component['y']}), not ({wanted['x']}, {wanted['y']})")
        if component["status"] != "FIXED":
            problems.append(f"status {component['status']}")
        boxes[name] = (box_of(component, masters), orientation)
        checker.report(f"macro {name}", not problems, "; ".join(problems) or f"{orientation} at ({component['x']}, {component['y']})")

    core = plan["core"]
    for name, (box, orientation) in boxes.items():
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        if not inside:
            checker.report(f"macro {name} inside core", False, str(box))
        for other, (other_box, _) in boxes.items():
            if other > name and overlaps(box, other_box):
                checker.report(f"macro {name} overlap", False, f"overlaps {other}")

    # every pin edge faces open space or a channel at least as wide as a pair's
    channel = plan["pair_channel"] - 0.1
    for name, (box, orientation) in boxes.items():
        east = orientation in ("R180", "MY")
        front = (box[2], box[1], box[2] + channel, box[3]) if east else (box[0] - channel, box[1], box[0], box[3])
        blocked = [other for other, (other_box, _) in boxes.items() if other != name and overlaps(front, other_box)]
        checker.report(f"macro {name} pin edge", not blocked, f"faces {'east' if east else 'west'}" + (f", blocked by {blocked}" if blocked else ""))
    return {name: box for name, (box, _) in boxes.items()}


def check_keepouts(checker, design, masters, config, macro_boxes, plan):
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    zones = {name: (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for name, b in macro_boxes.items()}

    # the buffer sites at the band's clock pins lie inside the halo on purpose,
    # but they must keep clear of the memories themselves
    sites = [tuple(site["box"]) for site in plan.get("memory_sites", [])]
    for site in sites:
        near = [name for name, b in macro_boxes.items()
                if overlaps(site, (b[0] - SITE_CLEARANCE, b[1], b[2] + SITE_CLEARANCE, b[3]))]
        checker.report(f"memory sites at {site[0]:.3f} {site[1]:.3f}", not near,
                       f"{site[2] - site[0]:.3f} x {site[3] - site[1]:.3f} um"
                       + (f", within {SITE_CLEARANCE} um of {near}" if near else ""))

    intruders = []
    for instance, component in design.components.items():
        master = masters.get(component["master"])
        if master is None or master["class"].startswith("BLOCK"):
            continue
        box = box_of(component, masters)
        if any(inside(box, site) for site in sites):
            continue
        for name, zone in zones.items():
            if overlaps(box, zone):
                intruders.append(f"{instance} in {name}")
                break
    checker.report(
        "keep-outs",
        halo_x > 0 and halo_y > 0 and not intruders,
        f"halo {halo_x} x {halo_y} um, {len(intruders)} cells inside" + (f": {intruders[:5]}" if intruders else ""),
    )
    if design.unplaced:
        checker.report("placement", False, f"{len(design.unplaced)} instances unplaced")


def check_pins(checker, design, plan):
    top = design.die[3]
    layer = plan["pin_layer"]
    off_edge = []
    wrong_layer = []
    xs = {}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["place"] or not pin["boxes"]:
            off_edge.append(name)
            continue
        x, y, _ = pin["place"]
        if abs(y + pin["boxes"][0][3] - top) > 1e-6:
            off_edge.append(name)
        if set(pin["layers"]) != {layer}:
            wrong_layer.append(name)
        xs[name.replace("\\", "")] = x
    checker.report("pins north edge", not off_edge and bool(xs), f"{len(xs)} signal pins" + (f", off the edge: {off_edge[:5]}" if off_edge else ""))
    checker.report("pins layer", not wrong_layer, f"all on {layer}" if not wrong_layer else f"not on {layer}: {wrong_layer[:5]}")

    groups = [
        ("halo_w", r"halo_w_"),
        ("pix", r"pix_"),
        ("cfg", r"cfg_"),
        ("control", r"(stripe_id|scan_|rst_n$|core_clk$|test_mode$)"),
        ("out", r"out_(luma|chroma)_"),
        ("out_hold", r"out_hold$"),
        ("halo_e", r"halo_e_"),
    ]
    spans = []
    for group, pattern in groups:
        members = [x for name, x in xs.items() if re.match(pattern, name)]
        if not members:
            checker.report(f"pin group {group}", False, "no pins")
            return
        spans.append((group, min(members), max(members)))
    in_order = all(spans[i][2] < spans[i + 1][1] for i in range(len(spans) - 1))
    checker.report("pin order", in_order, ", ".join(f"{g} {a:.1f}-{b:.1f}" for g, a, b in spans))
    centre = (design.die[0] + design.die[2]) / 2
    clock = xs.get("core_clk")
    checker.report("core_clk pin", clock is not None and abs(clock - centre) < 1.0, f"at x = {clock}")

    supply = [pin for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND")]
    supply_layers = {layer for pin in supply for layer in pin["layers"]}
    checker.report("supply pins", bool(supply) and supply_layers == {TOP_LAYER}, f"layers {sorted(supply_layers)}")


def check_chains(checker, design):
    loads = defaultdict(list)
    pins_of = defaultdict(dict)
    masters = {name: component["master"] for name, component in design.components.items()}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if design.pins.get(pin, {}).get("direction") == "OUTPUT":
                    loads[net].append(("PIN", pin))
                continue
            pins_of[instance][pin] = net
            if pin not in ("QN", "Y", "Q"):
                loads[net].append((instance, pin))

    flops = sorted(name for name, master in masters.items() if SCAN_FLOP.match(master))
    others = sorted(name for name, master in masters.items() if OTHER_FLOP.match(master) and not SCAN_FLOP.match(master))
    checker.report("full scan", bool(flops) and not others, f"{len(flops)} scan flops, {len(others)} others" + (f": {others[:5]}" if others else ""))

    def next_stops(net, seen):
        """SI pins and scan_out ports reached from a net through buffers."""
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                if pin.replace("\\", "").startswith("scan_out["):
                    found.append(("PIN", pin))
            elif pin == "SI":
                found.append((instance, pin))
            elif BUFFER.match(masters.get(instance, "")) and pin == "A" and instance not in seen:
                seen.add(instance)
                found.extend(next_stops(pins_of[instance].get("Y"), seen))
        return found

    chained = set()
    lengths = []
    broken = []
    for chain in range(CHAIN_COUNT):
        port_net = design.pins.get(f"scan_in\\[{chain}\\]", design.pins.get(f"scan_in[{chain}]", {})).get("net")
        stops = next_stops(port_net, set()) if port_net else []
        length = 0
        while True:
            flops_here = [stop for stop in stops if stop[0] != "PIN"]
            ports_here = [stop for stop in stops if stop[0] == "PIN"]
            if len(flops_here) == 1 and not ports_here:
                flop = flops_here[0][0]
                if flop in chained:
                    broken.append(f"chain {chain} loops at {flop}")
                    break
                chained.add(flop)
                length += 1
                stops = next_stops(pins_of[flop].get("QN"), set())
                continue
            if not flops_here and [pin for _, pin in ports_here] in ([f"scan_out\\[{chain}\\]"], [f"scan_out[{chain}]"]):
                lengths.append(length)
                break
            broken.append(f"chain {chain} stops after {length} flops at {stops[:3]}")
            break
    missing = len(flops) - len(chained)
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    checker.report(
        "scan chains",
        not broken and len(lengths) == CHAIN_COUNT and missing == 0 and balanced,
        f"lengths {lengths}, {missing} flops outside the chains" + (f"; {broken}" if broken else ""),
    )

    # scan_en reaches every SE pin through buffers and an even number of inverters alone
    reached = set()
    inverted = set()
    frontier = [(design.pins.get("scan_en", {}).get("net"), False)]
    while frontier:
        net, odd = frontier.pop()
        for instance, pin in loads.get(net, []):
            master = masters.get(instance, "")
            if pin == "SE" and SCAN_FLOP.match(master):
                (inverted if odd else reached).add(instance)
            elif BUFFER.match(master) and pin == "A":
                frontier.append((pins_of[instance].get("Y"), odd != bool(INVERTER.match(master))))
    checker.report("scan enable tree", reached == set(flops) and not inverted,
                   f"{len(reached)} of {len(flops)} SE pins from scan_en through buffers, {len(inverted)} inverted")


def check_layers(checker, design, config):
    top = LAYER_ORDER.index(TOP_LAYER)
    setting = config.get("MAX_ROUTING_LAYER", "")
    checker.report("routing layers", setting in LAYER_ORDER and LAYER_ORDER.index(setting) <= top,
                   f"MIN_ROUTING_LAYER {config.get('MIN_ROUTING_LAYER')}, MAX_ROUTING_LAYER {setting or 'unset'}")
    used = {layer for pin in design.pins.values() for layer in pin["layers"]} | design.special_layers | design.wire_layers
    above = sorted(layer for layer in used if LAYER_ORDER.index(layer) > top)
    checker.report("layers used", not above, f"{sorted(used)}" + (f", above {TOP_LAYER}: {above}" if above else ""))


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan check of a placed partition")
    parser.add_argument("--config", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    checker = Checker()
    try:
        config = read_config(args.config)
        with open(args.plan) as handle:
            plan = json.load(handle)
        design = Design(args.def_path)
        masters = read_lefs(args.lef_dir)
        check_utilization(checker, design, masters, plan)
        macro_boxes = check_macros(checker, design, masters, plan)
        check_keepouts(checker, design, masters, config, macro_boxes, plan)
        check_pins(checker, design, plan)
        check_chains(checker, design)
        check_layers(checker, design, config)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        checker.report("check_floorplan", False, f"could not run: {error!r}")
    failed = checker.results.count(False)
    print(f"{len(checker.results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not checker.results else 0)


if __name__ == "__main__":
    main()
