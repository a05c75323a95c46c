#!/usr/bin/env python3
"""Compare a level's built clock latency with the stated latency.

The stated figures and the band are in constraints/clock_latency.json. The
built figures are sign-off's clock arrivals at the level's registers, midway
between early and late arrival, on the routed extraction (report.json of a
whole sign-off run). Every clock of the level is compared at SS and FF in
func mode.
"""

import argparse
import json
import sys


def load(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"clock contract: can't read the {what} {path}: {error}")


# a sign-off report of the stated figures, for the check's self-test
def stated_report(contract, level, shift):
    figures = {}
    for clock, corners in contract["levels"][level].items():
        for corner, value in corners.items():
            moved = value if shift == "drop" else value + float(shift)
            figures[f"clock_arrival_{clock}_func_{corner}_ns"] = moved / 1000.0
    if shift == "drop":
        figures.pop(sorted(figures)[0])
    json.dump({"figures": figures}, sys.stdout, indent=1)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--contract", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--report")
    parser.add_argument("--stated-report", metavar="SHIFT",
                        help="write a report of the stated figures moved by SHIFT ps, or with one dropped (drop)")
    args = parser.parse_args()

    contract = load(args.contract, "contract")
    if args.stated_report is not None:
        return stated_report(contract, args.level, args.stated_report)
    if not args.report:
        sys.exit("clock contract: give --report")
    report = load(args.report, "sign-off report")
    band = contract.get("band_ps")
    stated = contract.get("levels", {}).get(args.level)
    if not isinstance(band, (int, float)) or band <= 0 or not stated:
        sys.exit(f"clock contract: {args.contract} has no band or no figures for {args.level}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        sys.exit(f"clock contract: {args.report} has no figures")

    failed = 0
    print(f"{'level':<11} {'clock':<9} {'corner':<6} {'stated_ps':>9} {'built_ps':>9} {'off_ps':>7}  verdict")
    for clock, corners in sorted(stated.items()):
        for corner in ("SS", "FF"):
            key = f"clock_arrival_{clock}_func_{corner}_ns"
            want = corners.get(corner)
            got = figures.get(key)
            if not isinstance(want, (int, float)):
                print(f"{args.level:<11} {clock:<9} {corner:<6} no stated figure  FAIL")
                failed += 1
                continue
            if not isinstance(got, (int, float)):
                print(f"{args.level:<11} {clock:<9} {corner:<6} {want:9.1f} sign-off gives no {key}  FAIL")
                failed += 1
                continue
            built = got * 1000.0
            off = built - want
            verdict = "pass" if abs(off) <= band else "FAIL"
            failed += verdict == "FAIL"
            print(f"{args.level:<11} {clock:<9} {corner:<6} {want:9.1f} {built:9.1f} {off:+7.1f}  {verdict}")
    if failed:
        print(f"FAIL clock contract {args.level}: {failed} figures outside the band of {band} ps or missing")
        return 1
    print(f"PASS clock contract {args.level}: every clock within {band} ps of its stated latency at SS and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
