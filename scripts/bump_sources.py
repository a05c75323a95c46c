#!/usr/bin/env python3
"""Usage: bump_sources.py CONFIG DEF OUT [--pitch UM] [--pad UM] [--step UM] [--shift DX DY]

Writes a copy of a sign-off configuration whose static drop is fed at a bump
pattern. The bumps lie on a square grid centred on the die, or moved from
there by DX and DY um, VDD and VSS in a checkerboard with a VDD bump at the
grid's centre. A bump is a square pad that joins every M9 strap of its net
lying wholly under it, and is fed at points on those straps, one every STEP
um over the pad's height."""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")


def read_def(path, layer):
    units = None
    die = None
    straps = {net: [] for net in NETS}
    net = None
    in_special = False
    shape = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) .*\( (\d+) (\d+) \) \( (\S+) (\S+) \)")
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = numbers[:4]
            elif text.startswith("SPECIALNETS"):
                in_special = True
            elif text.startswith("END SPECIALNETS"):
                break
            elif in_special and text.startswith("- "):
                name = text.split()[1]
                net = name if name in NETS else None
            elif in_special and net:
                match = shape.search(text)
                if not match or match.group(1) != layer:
                    continue
                width = int(match.group(2))
                x1, y1 = int(match.group(3)), int(match.group(4))
                x2 = x1 if match.group(5) == "*" else int(match.group(5))
                y2 = y1 if match.group(6) == "*" else int(match.group(6))
                if x1 != x2:
                    continue
                straps[net].append((x1, min(y1, y2), max(y1, y2), width))
    if units is None or die is None:
        sys.exit(f"bump_sources: {path} has no UNITS or DIEAREA")
    scale = 1.0 / units
    die = [value * scale for value in die]
    for name in NETS:
        straps[name] = [(x * scale, low * scale, high * scale, width * scale)
                        for x, low, high, width in straps[name]]
    return die, straps


def grid(low, high, pitch, shift):
    centre = (low + high) / 2 + shift
    first = math.ceil((low - centre) / pitch - 1e-9)
    last = math.floor((high - centre) / pitch + 1e-9)
    return [centre + pitch * k for k in range(first, last + 1)], -first


def main():
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0][7:])
    parser.add_argument("config", type=Path, help="sign-off configuration to copy")
    parser.add_argument("def_file", type=Path, help="routed DEF with the supply straps")
    parser.add_argument("out", type=Path, help="configuration to write")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um")
    parser.add_argument("--pad", type=float, default=25.0, help="pad width in um")
    parser.add_argument("--step", type=float, default=2.0, help="feed point step along a strap in um")
    parser.add_argument("--shift", type=float, nargs=2, default=[0.0, 0.0], metavar=("DX", "DY"),
                        help="move of the grid from the die's centre in um")
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    text = args.config.read_text()
    if "power" in tomllib.loads(text):
        sys.exit(f"bump_sources: {args.config} already has a [power] table")
    die, straps = read_def(args.def_file, args.layer)
    for net in NETS:
        if not straps[net]:
            sys.exit(f"bump_sources: no {args.layer} strap of {net} in {args.def_file}")

    # bump grid
    columns, centre_column = grid(die[0], die[2], args.pitch, args.shift[0])
    rows, centre_row = grid(die[1], die[3], args.pitch, args.shift[1])
    half = args.pad / 2
    reach = math.floor(half / args.step + 1e-9)
    sources = {net: [] for net in NETS}
    bumps = {net: 0 for net in NETS}
    for i, x in enumerate(columns):
        for j, y in enumerate(rows):
            net = NETS[(i - centre_column + j - centre_row) % 2]
            under = [strap for strap in straps[net]
                     if strap[0] - strap[3] / 2 >= x - half and strap[0] + strap[3] / 2 <= x + half]
            if not under:
                sys.exit(f"bump_sources: the {net} bump at ({x:.3f}, {y:.3f}) covers no {args.layer} strap of its net")
            points = []
            for strap_x, low, high, _ in under:
                for k in range(-reach, reach + 1):
                    point_y = y + k * args.step
                    if low <= point_y <= high:
                        points.append([args.layer, round(strap_x, 3), round(point_y, 3)])
            if not points:
                sys.exit(f"bump_sources: the {net} bump at ({x:.3f}, {y:.3f}) has no feed point")
            sources[net].extend(points)
            bumps[net] += 1

    # configuration copy
    lines = [text.rstrip("\n"), "",
             f"# bumps on a {args.pitch:g} um grid, its centre moved by ({args.shift[0]:g}, {args.shift[1]:g}) um from the die's,",
             "# VDD and VSS in a checkerboard,",
             f"# each a {args.pad:g} um pad fed at every {args.step:g} um along the {args.layer} straps of its net under it;",
             "# written by scripts/bump_sources.py", "[power]"]
    for net in NETS:
        entries = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in sources[net])
        lines.append(f"sources.{net} = [{entries}]")
    copy = "\n".join(lines) + "\n"
    tomllib.loads(copy)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(copy)
    for net in NETS:
        print(f"bumps: {net} {bumps[net]} bumps, {len(sources[net])} feed points on {args.layer}")
    print(f"bumps: pitch {args.pitch:g} um, pad {args.pad:g} um, {len(columns)} x {len(rows)} grid "
          f"from ({columns[0]:.3f}, {rows[0]:.3f}), written to {args.out}")


if __name__ == "__main__":
    main()
