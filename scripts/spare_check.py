#!/usr/bin/env python3
"""Spare cells of a placed or routed level against its spare plan: every
planned spare is there, of its planned master, fixed at its cluster, the
gates with every input tied and the output open, the flops with D tied and
clocked and scanned. With --report, also the spares by function and drive
with their area, and the distance from the functional cells to the nearest
spare of each function."""

import argparse
import collections
import glob
import json
import math
import os
import re
import sys

import numpy

SPARE = re.compile(r"^spare_(\w+?)_(tie_)?(\d+)$")
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL|fakeram|alf_stripe)")


def read_lef(lef_dir):
    """Size and pin directions of every cell."""
    cells = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            pins = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", macro.group(2)))
            if size:
                cells[macro.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    if not cells:
        sys.exit(f"spares: no LEF in {lef_dir}")
    return cells


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"spares: {path} has no COMPONENTS section")
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", text[start:end], re.S | re.M):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        if place:
            components[match.group(1)] = (match.group(2), place.group(1), int(place.group(2)) / units,
                                          int(place.group(3)) / units)
        else:
            components[match.group(1)] = (match.group(2), "UNPLACED", None, None)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"spares: {path} has no NETS section")
    pins = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", text[start:end], re.S | re.M):
        body = match.group(2).split("+ ROUTED")[0].split("+ USE")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            pins[(inst, pin)] = match.group(1)
    return components, pins


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True, help="spares.json of the level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--placed", help="where the insertion put each spare; default: beside the plan")
    parser.add_argument("--radius", type=float, default=20.0, help="um from the cluster centre")
    parser.add_argument("--report", help="write the spare report here")
    parser.add_argument("--stage", default="")
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    cells = read_lef(args.lef_dir)
    components, pins = read_def(args.def_file)
    label = f"spares {plan['level']} {args.stage}".strip()
    placed_path = args.placed or os.path.splitext(args.plan)[0] + ".placed"
    inserted = {}
    with open(placed_path) as handle:
        for line in handle:
            name, master, x, y = line.split()
            inserted[name] = (master, float(x), float(y))
    if not inserted:
        sys.exit(f"spares: {placed_path} lists no spare")

    planned = {str(cluster["index"]): cluster for cluster in plan["clusters"]}
    if plan.get("fab_flops"):
        planned["fab"] = {"index": "fab", "x": None, "y": None, "cells": [plan["flop"]] * plan["fab_flops"]}
    found = collections.defaultdict(list)
    ties = collections.defaultdict(list)
    for name, (master, status, x, y) in components.items():
        match = SPARE.match(plain(name))
        if not match:
            continue
        if match.group(2):
            ties[match.group(1)].append(name)
        else:
            found[match.group(1)].append(name)

    faults = []
    tie_nets = set()
    for cluster, names in ties.items():
        for name in names:
            net = pins.get((name, "L")) or pins.get((name, "H"))
            if net is None:
                faults.append(f"{name}: tie output on no net")
            else:
                tie_nets.add(net)

    placed = []
    flops = 0
    for key, cluster in planned.items():
        names = found.get(key, [])
        want = collections.Counter(cluster["cells"])
        have = collections.Counter(components[name][0] for name in names)
        if key != "fab":
            flops += have.pop(plan["flop"], 0)
        if want != have:
            missing = want - have
            extra = have - want
            faults.append(f"cluster {key}: missing {dict(missing)}, not planned {dict(extra)}")
        xs = [components[name][2] for name in names]
        ys = [components[name][3] for name in names]
        centre = (cluster["x"], cluster["y"]) if cluster["x"] is not None else (
            (sum(xs) / len(xs), sum(ys) / len(ys)) if names else (0, 0))
        for name in names:
            master, status, x, y = components[name]
            if master not in cells:
                faults.append(f"{name}: no LEF for {master}")
                continue
            width, height, directions = cells[master]
            if status != "FIXED":
                faults.append(f"{name}: {status}, not FIXED")
            if plain(name) not in inserted:
                faults.append(f"{name}: not put there by the insertion")
            elif inserted[plain(name)] != (master, x, y):
                faults.append(f"{name}: {master} at {x} {y}, inserted as {inserted[plain(name)]}")
            if x is None or math.hypot(x + width / 2 - centre[0], y + height / 2 - centre[1]) > args.radius:
                faults.append(f"{name}: {x} {y} is off its cluster at {centre[0]:.2f} {centre[1]:.2f}")
            inputs = [pin for pin, way in directions.items() if way == "INPUT"]
            outputs = [pin for pin, way in directions.items() if way == "OUTPUT"]
            if master.startswith("SDFH"):
                if pins.get((name, "D")) not in tie_nets:
                    faults.append(f"{name}: D is not tied")
                for pin in ("CLK", "SE", "SI", "QN"):
                    if (name, pin) not in pins:
                        faults.append(f"{name}: {pin} on no net")
            else:
                for pin in inputs:
                    if pins.get((name, pin)) not in tie_nets:
                        faults.append(f"{name}: input {pin} on {pins.get((name, pin))}, not a tie")
                for pin in outputs:
                    if (name, pin) in pins:
                        faults.append(f"{name}: output {pin} drives {pins[(name, pin)]}")
            placed.append((name, master, x + width / 2, y + height / 2))
    present = {plain(name) for names in found.values() for name in names} | {plain(name) for names in ties.values() for name in names}
    for name in sorted(set(inserted) - present):
        faults.append(f"{name}: inserted, now gone")
    for key in found:
        if key not in planned:
            faults.append(f"cluster {key} is not in the plan")

    if flops != plan["flops"]:
        faults.append(f"{flops} core_clk spare flops, {plan['flops']} planned")

    for fault in faults[:40]:
        print(f"FAIL {label}: {fault}")
    count = sum(len(cluster["cells"]) for cluster in planned.values()) + plan["flops"]
    if faults:
        print(f"FAIL {label}: {len(faults)} faults in {count} planned spares")
    else:
        print(f"PASS {label}: {len(placed)} of {count} planned spares in place, fixed, tied and unused")

    if args.report:
        write_report(args.report, plan, cells, components, placed, ties, label)
    sys.exit(1 if faults else 0)


def function_of(master):
    return re.match(r"(\w+?)x[0-9p]+f?_ASAP7", master).group(1)


def write_report(path, plan, cells, components, placed, ties, label):
    region = plan["region"]
    logic = []
    apart = []
    cell_area = 0.0
    for name, (master, status, x, y) in components.items():
        if SPARE.match(plain(name)) or NOT_LOGIC.match(master) or master not in cells or x is None:
            continue
        width, height, _ = cells[master]
        cell_area += width * height
        centre = (x + width / 2, y + height / 2)
        inside = region[0] <= centre[0] <= region[2] and region[1] <= centre[1] <= region[3]
        (logic if inside else apart).append(centre)
    if not logic:
        sys.exit(f"spares: no functional cell in the region of {label}")
    logic = numpy.array(logic)
    apart = numpy.array(apart) if apart else numpy.zeros((0, 2))

    by_master = collections.Counter(master for _, master, _, _ in placed)
    tie_count = sum(len(names) for names in ties.values())
    spare_area = sum(cells[master][0] * cells[master][1] * count for master, count in by_master.items())
    spare_area += tie_count * cells["TIELOx1_ASAP7_75t_R"][0] * cells["TIELOx1_ASAP7_75t_R"][1]

    lines = [f"{label}: spare cells", "",
             f"{'master':28s} {'count':>6s} {'area um2':>9s} {'reach um':>9s} {'apart um':>9s}"]
    functions = collections.defaultdict(list)
    for name, master, x, y in placed:
        functions[master].append((x, y))
    for master in sorted(by_master, key=lambda item: (function_of(item), item)):
        places = numpy.array(functions[master])
        reach = nearest(logic, places)
        far = nearest(apart, places) if len(apart) else 0.0
        area = cells[master][0] * cells[master][1] * by_master[master]
        lines.append(f"{master:28s} {by_master[master]:6d} {area:9.2f} {reach:9.2f} {far:9.2f}")
    lines.append(f"{'TIELOx1_ASAP7_75t_R':28s} {tie_count:6d}")
    every = numpy.array([(x, y) for _, _, x, y in placed])
    lines += ["",
              f"spare cells: {sum(by_master.values())} and {tie_count} ties, {spare_area:.2f} um2, "
              f"{100 * spare_area / (cell_area + spare_area):.2f}% of {cell_area + spare_area:.1f} um2 of standard cells",
              f"functional cells in the logic rows: {len(logic)}, farthest from any spare {nearest(logic, every):.2f} um",
              f"functional cells outside them (buffer sites or port regions): {len(apart)}, "
              f"farthest from any spare {nearest(apart, every) if len(apart) else 0.0:.2f} um",
              "reach: the largest straight-line distance from a functional cell's centre to the nearest spare of the master",
              ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))


def nearest(points, places):
    """The largest distance from a point to its nearest place."""
    if not len(points) or not len(places):
        return float("nan")
    worst = 0.0
    for start in range(0, len(points), 4096):
        block = points[start:start + 4096]
        distance = numpy.sqrt(((block[:, None, :] - places[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
        worst = max(worst, float(distance.max()))
    return worst


if __name__ == "__main__":
    main()
