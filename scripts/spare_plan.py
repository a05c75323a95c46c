#!/usr/bin/env python3
"""Spare cell plan of a level: the mix from its synthesized netlist, the
clusters on a regular pitch over its logic rows, written as a Tcl file that
the global placement hook reads and a JSON twin for the checks. Both are
generated; this script is their source."""

import argparse
import collections
import glob
import json
import math
import os
import re
import sys

CELL = re.compile(r"^\s*(\w+?)(x[0-9p]+f?)_ASAP7_75t_([RLS])\s+\S+\s*\(", re.M)

# functions that no gate-level change is mapped onto: storage, clock gates,
# ties, delay cells and the filler family; inverters and buffers are added apart
SKIPPED = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|TIE|HB|BUF|INV|FILL|DECAP|TAP)")

SETTINGS = ("SPARE_BUDGET_PCT", "SPARE_REACH", "SPARE_COVER_PCT", "SPARE_FLOPS", "SPARE_FAB_FLOPS",
            "SPARE_FLOP", "SPARE_FLOP_REACH", "SPARE_INVERTERS", "SPARE_BUFFERS", "SPARE_TIE_LOADS", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y")


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.+?)\s*$", line)
            if match and match.group(1) in SETTINGS:
                values[match.group(1)] = match.group(2)
    missing = [name for name in SETTINGS if name not in values and name not in ("SPARE_FAB_FLOPS", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y")]
    if missing:
        sys.exit(f"spares: {path} does not set {' '.join(missing)}")
    return values


def read_areas(lef_dir):
    areas = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_*.lef"))):
        master = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"MACRO (\S+)", line)
                if match:
                    master = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and master:
                    areas[master] = (float(match.group(1)), float(match.group(2)))
    if not areas:
        sys.exit(f"spares: no cell LEF in {lef_dir}")
    return areas


def read_netlist(path, areas):
    with open(path) as handle:
        text = handle.read()
    counts = collections.Counter()
    for function, drive, flavour in CELL.findall(text):
        counts[(function, f"{function}{drive}_ASAP7_75t_{flavour}")] += 1
    if not counts:
        sys.exit(f"spares: no standard cell in {path}")
    unknown = sorted({master for _, master in counts if master not in areas})
    if unknown:
        sys.exit(f"spares: no LEF size for {' '.join(unknown[:5])}")
    return counts


def most_used(counts, function):
    masters = [(count, master) for (name, master), count in counts.items() if name == function]
    if not masters:
        sys.exit(f"spares: the netlist holds no {function}")
    return max(masters)[1]


def cell_area(areas, master):
    width, height = areas[master]
    return width * height


def logic_region(plan, settings, level):
    """The rows that carry the logic, as a box and the memories in it: a
    partition's core above its bottom band of memories, whose rows hold
    only the buffer sites at their clock pins, and the top's spine rows
    between its port regions."""
    if level == "alf_top":
        west = plan["port_regions"]["west"][1]
        east = plan["port_regions"]["east"][0]
        bottom, top = plan["rows"]
        return (west, bottom, east, top), []
    core = plan["core"]
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    lowest = min(macro["y"] for macro in plan["macros"].values())
    band = max(macro["y"] + macro["height"] for macro in plan["macros"].values() if macro["y"] == lowest)
    memories = [(macro["x"] - halo_x, macro["y"] - halo, macro["x"] + macro["width"] + halo_x, macro["y"] + macro["height"] + halo)
                for macro in plan["macros"].values() if macro["y"] > lowest]
    return (core[0], band + halo, core[2], core[3]), memories


def clear_of(point, region, memories):
    """The nearest point to the given one that lies in the region and on no
    memory, searched on a 0.5 um lattice."""
    x, y = point
    for step in range(0, 400):
        radius = step * 0.5
        candidates = []
        for dx in range(-step, step + 1):
            for dy in (-step, step) if abs(dx) != step else range(-step, step + 1):
                candidates.append((x + dx * 0.5, y + dy * 0.5))
        free = [(math.hypot(cx - x, cy - y), cx, cy) for cx, cy in candidates
                if region[0] + 1 <= cx <= region[2] - 1 and region[1] + 1 <= cy <= region[3] - 1
                and not any(box[0] <= cx <= box[2] and box[1] <= cy <= box[3] for box in memories)]
        if free:
            _, cx, cy = min(free)
            return round(cx, 3), round(cy, 3)
    sys.exit(f"spares: no free place near {x} {y}")


def cluster_grid(region, memories, reach):
    """The fewest clusters on a regular grid that keep every point of the
    region within reach of a grid point, straight-line; a grid point on a
    memory moves to the nearest free place, and one that lands within a
    quarter pitch of another cluster is dropped."""
    x0, y0, x1, y1 = region
    width, height = x1 - x0, y1 - y0
    best = None
    for rows in range(1, 1 + math.ceil(height / reach) * 2):
        half_y = height / rows / 2
        if half_y >= reach:
            continue
        half_x = math.sqrt(reach * reach - half_y * half_y)
        columns = math.ceil(width / (2 * half_x))
        if best is None or rows * columns < best[0] * best[1]:
            best = (rows, columns)
    rows, columns = best
    pitch_x, pitch_y = width / columns, height / rows
    centres = []
    for row in range(rows):
        for column in range(columns):
            point = clear_of((x0 + (column + 0.5) * pitch_x, y0 + (row + 0.5) * pitch_y), region, memories)
            if all(math.hypot(point[0] - x, point[1] - y) > min(pitch_x, pitch_y) / 4 for x, y in centres):
                centres.append(point)
    return centres, pitch_x, pitch_y, math.hypot(pitch_x / 2, pitch_y / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    areas = read_areas(args.lef_dir)
    counts = read_netlist(args.netlist, areas)
    with open(args.plan) as handle:
        plan = json.load(handle)

    total_area = sum(cell_area(areas, master) * count for (_, master), count in counts.items())
    by_function = collections.Counter()
    for (function, master), count in counts.items():
        if not SKIPPED.match(function):
            by_function[function] += cell_area(areas, master) * count
    logic_area = sum(by_function.values())

    # the functions that carry the given share of the combinational area,
    # largest first, each at its most used drive and flavour
    cover = float(settings["SPARE_COVER_PCT"]) / 100
    chosen = []
    taken = 0.0
    for function, area in by_function.most_common():
        if taken >= cover * logic_area:
            break
        chosen.append(function)
        taken += area
    gates = [most_used(counts, function) for function in chosen]
    inverter = most_used(counts, "INV")
    buffer = most_used(counts, "BUF")
    flop = settings["SPARE_FLOP"]
    if flop not in areas:
        sys.exit(f"spares: no LEF size for {flop}")

    region, memories = logic_region(plan, settings, args.level)
    reach = float(settings["SPARE_REACH"])
    centres, pitch_x, pitch_y, farthest = cluster_grid(region, memories, reach)
    tie_loads = int(settings["SPARE_TIE_LOADS"])

    # one of each chosen gate, the inverters and buffers in every cluster,
    # then more of the most used small gates while the budget allows
    base = gates + [inverter] * int(settings["SPARE_INVERTERS"]) + [buffer] * int(settings["SPARE_BUFFERS"])
    flops = int(settings["SPARE_FLOPS"])
    fab_flops = int(settings.get("SPARE_FAB_FLOPS", 0))
    budget = float(settings["SPARE_BUDGET_PCT"]) / 100 * total_area
    flop_area = (flops + fab_flops) * cell_area(areas, flop)
    tie_area = cell_area(areas, "TIELOx1_ASAP7_75t_R")
    per_cluster = base[:]
    by_count = [most_used(counts, function) for function, _ in
                sorted(((f, sum(c for (name, _), c in counts.items() if name == f)) for f in chosen),
                       key=lambda item: -item[1])]

    def area_of(cells):
        inputs = sum(pins_of(cell) for cell in cells)
        ties = max(1, math.ceil(inputs / tie_loads))
        return sum(cell_area(areas, cell) for cell in cells) + ties * tie_area

    extra = 0
    while True:
        trial = per_cluster + [by_count[extra % len(by_count)]]
        if flop_area + len(centres) * area_of(trial) > budget:
            break
        per_cluster = trial
        extra += 1
    used = flop_area + len(centres) * area_of(per_cluster) + (tie_area if fab_flops else 0)
    if used > budget * 1.001 or used < 0.5 * budget:
        sys.exit(f"spares: the plan takes {used:.1f} um2 against a budget of {budget:.1f} um2")

    lines = [
        "# spare cell plan, generated by scripts/spare_plan.py from the synthesized",
        "# netlist, the floorplan and the level's settings; do not edit",
        f"# {args.level}: synthesized cell area {total_area:.1f} um2, budget {budget:.1f} um2 "
        f"({settings['SPARE_BUDGET_PCT']}%), plan {used:.1f} um2",
        f"# {len(centres)} clusters, pitch {pitch_x:.2f} x {pitch_y:.2f} um, every point of the "
        f"grid within {farthest:.2f} um of a grid point",
        f"# functions by combinational area: {' '.join(chosen)} ({100 * taken / logic_area:.1f}% of {logic_area:.1f} um2)",
        f"set ::spare_region {{{' '.join(f'{value:.3f}' for value in region)}}}",
        f"set ::spare_reach {reach}",
        f"set ::spare_tie_loads {tie_loads}",
        f"set ::spare_flop_master {flop}",
        f"set ::spare_flops {flops}",
        f"set ::spare_flop_reach {settings['SPARE_FLOP_REACH']}",
        f"set ::spare_fab_flops {fab_flops}",
        "set ::spare_clusters {",
    ]
    for index, (x, y) in enumerate(centres):
        lines.append(f"  {{{index} {x} {y} {{{' '.join(per_cluster)}}}}}")
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    summary = {
        "level": args.level, "region": region, "reach": reach, "farthest_grid_point": round(farthest, 3),
        "pitch": [round(pitch_x, 3), round(pitch_y, 3)], "budget_um2": round(budget, 2), "plan_um2": round(used, 2),
        "synth_area_um2": round(total_area, 2), "functions": chosen, "flop": flop, "flops": flops,
        "fab_flops": fab_flops,
        "clusters": [{"index": index, "x": x, "y": y, "cells": per_cluster} for index, (x, y) in enumerate(centres)],
    }
    with open(os.path.splitext(args.out)[0] + ".json", "w") as handle:
        json.dump(summary, handle, indent=1)

    mix = collections.Counter(per_cluster)
    print(f"spares {args.level}: {len(centres)} clusters, grid {pitch_x:.2f} x {pitch_y:.2f} um, grid reach {farthest:.2f} um")
    print(f"spares {args.level}: per cluster {', '.join(f'{count} {master}' for master, count in mix.items())}")
    print(f"spares {args.level}: {flops} core_clk flops, {fab_flops} fab_clk flops, "
          f"{used:.1f} um2 = {100 * used / total_area:.2f}% of {total_area:.1f} um2 synthesized")


PINS = {}


def pins_of(master):
    """Input count of a combinational master, from its function's name."""
    function = re.match(r"(\w+?)x[0-9p]+f?_ASAP7", master).group(1)
    if function in PINS:
        return PINS[function]
    if function in ("INV", "BUF"):
        return 1
    if function == "FA":
        return 3
    if function == "MAJ":
        return 3
    digits = re.findall(r"\d", re.sub(r"^[A-Z]+?(?=\d)", "", function))
    match = re.match(r"^(AND|OR|NAND|NOR|XOR|XNOR)(\d)$", function)
    if match:
        return int(match.group(2))
    if digits:
        return sum(int(digit) for digit in digits)
    sys.exit(f"spares: no input count for {master}")


if __name__ == "__main__":
    main()
