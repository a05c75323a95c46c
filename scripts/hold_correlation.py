#!/usr/bin/env python3
"""Hold slack at the top's endpoints as the flow's repairs see it (placement
and global-route estimates on the netlist that goes to routing) against the
sign-off run's extraction of the routed top and against flat timing, by
endpoint class, mode and corner."""

import argparse
import math
import sys
from pathlib import Path

SOURCES = ["placement", "global_routing", "routed", "flat"]


def read_slacks(path):
    slacks = {}
    lines = Path(path).read_text().splitlines()
    if not lines:
        sys.exit(f"hold_correlation: {path} is empty")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"hold_correlation: {path}:{number}: unparsed line")
        kind, pin, text = fields
        try:
            value = float(text)
        except ValueError:
            sys.exit(f"hold_correlation: {path}:{number}: unparsed slack '{text}'")
        if abs(value) < 1e20 and not math.isinf(value):
            slacks[pin] = (kind, value)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="folder with SOURCE_MODE_CORNER.txt for every source, mode and corner")
    parser.add_argument("--near", type=float, default=40.0,
                        help="endpoints whose routed or flat slack is below this many ps are compared")
    parser.add_argument("--track", default="g_spine[5].u_sao_port", help="registers reported by name")
    args = parser.parse_args()

    folder = Path(args.folder)
    worst_need = (-1e9, "")
    print(f"{'mode':6} {'corner':6} {'class':10} {'ends':>6} {'near':>5} "
          f"{'place-rt':>9} {'grt-rt':>8} {'rt-flat':>8} {'worst rt':>9} {'worst flat':>10}")
    tracked = []
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            data = {}
            for source in SOURCES:
                path = folder / f"{source}_{mode}_{corner}.txt"
                if not path.exists():
                    sys.exit(f"hold_correlation: {path} is missing")
                data[source] = read_slacks(path)
            routed = data["routed"]
            classes = sorted({kind for kind, _ in routed.values()})
            for kind in classes:
                pins = [pin for pin, (k, _) in routed.items() if k == kind]
                near = [pin for pin in pins
                        if routed[pin][1] < args.near or (pin in data["flat"] and data["flat"][pin][1] < args.near)]
                deltas = {}
                for source in ("placement", "global_routing"):
                    values = [data[source][pin][1] - routed[pin][1] for pin in near if pin in data[source]]
                    deltas[source] = max(values) if values else float("nan")
                flat_values = [routed[pin][1] - data["flat"][pin][1] for pin in near if pin in data["flat"]]
                flat_delta = max(flat_values) if flat_values else float("nan")
                worst_routed = min(routed[pin][1] for pin in pins)
                flat_pins = [data["flat"][pin][1] for pin in pins if pin in data["flat"]]
                worst_flat = min(flat_pins) if flat_pins else float("nan")
                print(f"{mode:6} {corner:6} {kind:10} {len(pins):6d} {len(near):5d} "
                      f"{deltas['placement']:9.1f} {deltas['global_routing']:8.1f} {flat_delta:8.1f} "
                      f"{worst_routed:9.1f} {worst_flat:10.1f}")
                for pin in near:
                    last = min(routed[pin][1], data["flat"].get(pin, ("", 1e9))[1])
                    for source in ("placement", "global_routing"):
                        if pin in data[source]:
                            need = data[source][pin][1] - last
                            if need > worst_need[0]:
                                worst_need = (need, f"{pin} {source} {mode} {corner}")
            for pin in sorted(routed):
                if pin.startswith(args.track):
                    row = [f"{data[s][pin][1]:7.1f}" if pin in data[s] else "      -" for s in SOURCES]
                    tracked.append(f"{mode:6} {corner:6} {pin:60} " + " ".join(row))
    print()
    print(f"largest optimism of a repair's estimate over the routed or flat slack of a near endpoint: "
          f"{worst_need[0]:.1f} ps at {worst_need[1]}")
    if tracked:
        print()
        print(f"{'mode':6} {'corner':6} {'register pin':60} {'place':>7} {'grt':>7} {'routed':>7} {'flat':>7}")
        print("\n".join(sorted(tracked, key=lambda line: float(line.split()[-1]) if line.split()[-1] != '-' else 1e9)[:20]))


if __name__ == "__main__":
    main()
