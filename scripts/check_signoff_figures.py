#!/usr/bin/env python3
"""Usage: check_signoff_figures.py REPORT_JSON [--skew-ns S] [--latency-ns L] [--ir-pct P]

Holds the figures of a whole sign-off run to the partition's own bounds:
register clock skew, register insertion delay (the mean arrival, at its
worst corner) and static IR drop against the partition's share of the drop.
A figure that the report lacks fails, as does a report of a partial run.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="clock and IR figures of a sign-off report")
    parser.add_argument("report")
    parser.add_argument("--skew-ns", type=float, default=0.0555)
    parser.add_argument("--latency-ns", type=float, default=0.400)
    parser.add_argument("--ir-pct", type=float, default=1.0)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL report: {error}")
        sys.exit(1)

    failed = 0
    if report.get("early") or report.get("not_run"):
        print(f"FAIL report: a partial run (not run: {report.get('not_run')})")
        failed += 1

    figures = report.get("figures", {})
    bounds = [
        ("clock_skew_ns", args.skew_ns, "ns", "register clock skew"),
        ("clock_latency_ns", args.latency_ns, "ns", "register insertion delay"),
        ("ir_drop_pct", args.ir_pct, "%", "static IR drop"),
    ]
    for name, bound, unit, label in bounds:
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            print(f"FAIL {label}: the report has no figure {name}")
            failed += 1
            continue
        passed = value <= bound
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {label}: {name} {value:.4g} {unit}, bound {bound:g} {unit}")

    for name in sorted(figures):
        if name.startswith("clock_arrival_") or name in ("port_skew_ns", "ir_drop_mv"):
            print(f"     {name} {figures[name]:.4g}")
    print(f"{failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
