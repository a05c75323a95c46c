#!/usr/bin/env python3
"""Minimum input delays that the top gives each partition interface, from hold
slacks at the partitions' first pins behind their inputs: timed alone with a
minimum input delay of 0, and flat in the top.  The difference is the delay
that the top adds in front of the pin, with the derates and the common path's
credit of each path."""

import argparse
import math
import re
import sys
from pathlib import Path

INTERFACES = [
    ("pix", r"pix_(data|valid)"),
    ("cfg", r"cfg_(addr|data|valid)"),
    ("halo_w", r"halo_w_(data|valid)"),
    ("halo_e", r"halo_e_(data|valid)"),
    ("out_hold", r"out_hold$"),
    ("rst_n", r"rst_n$"),
    ("stripe_id", r"stripe_id"),
    ("out", r"out_(luma|chroma)_"),
    ("ready", r"(pix|cfg|halo_w|halo_e)_ready$"),
]


def interface_of(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, port):
            return name
    sys.exit(f"partition_budgets: port {port} belongs to no interface")


def slack_value(text, where):
    try:
        value = float(text)
    except ValueError:
        sys.exit(f"partition_budgets: unparsed slack '{text}' in {where}")
    return None if abs(value) >= 1e20 or math.isinf(value) else value


def read_alone(path):
    slacks = {}
    lines = Path(path).read_text().splitlines()
    if not lines:
        sys.exit(f"partition_budgets: {path} is empty")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"partition_budgets: {path}:{number}: unparsed line")
        port, pin, slack = fields
        slacks[pin] = (port, slack_value(slack, f"{path}:{number}"))
    return slacks


def read_flat(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    if not lines:
        sys.exit(f"partition_budgets: {path} is empty")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"partition_budgets: {path}:{number}: unparsed line")
        stripe, port, pin, slack = fields
        rows.append((stripe, port, pin, slack_value(slack, f"{path}:{number}")))
    return rows


def committed_budgets(sdc):
    text = Path(sdc).read_text()
    match = re.search(r"^set hold_budget \{([^}]*)\}", text, re.M)
    if not match:
        sys.exit(f"partition_budgets: {sdc} sets no hold_budget")
    words = match.group(1).split()
    if len(words) % 2:
        sys.exit(f"partition_budgets: hold_budget in {sdc} is not a list of pairs")
    return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", action="append", required=True,
                        help="MODE:CORNER:ALONE_FILE:FLAT_FILE, once for each mode and corner")
    parser.add_argument("--sdc", help="partition constraints whose hold_budget is checked")
    parser.add_argument("--guard", type=float, default=0.0, help="ps that a new budget keeps below the least delay")
    args = parser.parse_args()

    least = {}
    for run in args.run:
        try:
            mode, corner, alone_file, flat_file = run.split(":")
        except ValueError:
            sys.exit(f"partition_budgets: --run {run} is not MODE:CORNER:ALONE:FLAT")
        alone = read_alone(alone_file)
        flat = read_flat(flat_file)
        stripes = {row[0] for row in flat}
        if len(stripes) != 6:
            sys.exit(f"partition_budgets: {flat_file} holds {len(stripes)} partitions, not 6")
        for stripe, port, pin, slack in flat:
            if pin not in alone:
                sys.exit(f"partition_budgets: {pin} of {flat_file} is not in {alone_file}")
            alone_slack = alone[pin][1]
            if slack is None or alone_slack is None:
                continue
            delay = slack - alone_slack
            interface = interface_of(port)
            if interface not in least or delay < least[interface][0]:
                least[interface] = (delay, f"{stripe}/{pin} ({port}) {mode} {corner}")

    print(f"{'interface':10} {'least ps':>9} {'budget ps':>9}  where")
    budgets = {}
    for name, _ in INTERFACES:
        if name not in least:
            print(f"{name:10} {'-':>9} {'-':>9}  no timed path")
            continue
        delay, where = least[name]
        budgets[name] = max(0, math.floor(delay - args.guard))
        print(f"{name:10} {delay:9.1f} {budgets[name]:9d}  {where}")

    if args.sdc:
        status = 0
        for name, value in committed_budgets(args.sdc).items():
            if name not in least:
                print(f"FAIL budget {name}: no timed path to check it against")
                status = 1
            elif value > least[name][0]:
                print(f"FAIL budget {name}: {value:g} ps committed, the top gives {least[name][0]:.1f} ps")
                status = 1
            else:
                print(f"PASS budget {name}: {value:g} ps committed, the top gives {least[name][0]:.1f} ps, "
                      f"{least[name][0] - value:.1f} ps to spare")
        sys.exit(status)


if __name__ == "__main__":
    main()
