#!/usr/bin/env python3
"""Usage: eco_report.py ECO_BUILD

The figures of an ECO run: the changed points, the spares taken by master,
their distances, the nets routed again, and worst slack before and after."""

import json
import os
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    build = sys.argv[1]
    with open(os.path.join(build, "assign", "assign.json")) as handle:
        assign = json.load(handle)
    with open(os.path.join(build, "cones", "cones.json")) as handle:
        cones = json.load(handle)
    lines = []
    points = list(assign["points"])
    lines.append(f"changed points: {len(points)}, of them new registers: {len(cones['registers'])}")
    for point in points:
        lines.append(f"  {point}")
    lines.append(f"gates of the resynthesized netlist: {cones['gates']}, cut at {len(cones['inputs'])} released signals")
    lines.append("spares taken: " + ", ".join(f"{count} {master}" for master, count in sorted(assign["by_master"].items())))
    distances = [item["farthest_pin_um"] for item in assign["spares"] if "farthest_pin_um" in item]
    anchors = [item["from_anchor_um"] for item in assign["spares"]]
    if distances:
        lines.append(f"farthest pin from its spare: {max(distances):.1f} um, mean {sum(distances) / len(distances):.1f} um")
    lines.append(f"spare from the centre of its pins: at most {max(anchors):.1f} um, mean {sum(anchors) / len(anchors):.1f} um")
    lines.append(f"nets created: {assign['nets_created']}, nets routed again: {assign['nets_touched']}")
    log = os.path.join(build, "orfs", "logs", "asap7")
    for root, _, files in os.walk(log):
        if "6_0_eco.log" in files:
            with open(os.path.join(root, "6_0_eco.log")) as handle:
                for line in handle:
                    if re.search(r"FLW-096[123]", line):
                        lines.append(line.strip())
    summaries = [os.path.join(build, "timing", f"{stage}_summary.txt") for stage in ("released", "eco")]
    if all(os.path.exists(path) for path in summaries):
        tables = []
        for path in summaries:
            with open(path) as handle:
                tables.append(dict(line.split() for line in handle if line.strip()))
        lines.append("worst slack, released and after the ECO:")
        for key in tables[0]:
            lines.append(f"  {key} {tables[0][key]} {tables[1].get(key, '?')}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(build, "summary.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
