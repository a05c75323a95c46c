#!/usr/bin/env python3
"""Summary of the clock stage tables of flow/clock_stages.tcl: the least delay
per micron within the slew limit, the best repeater spacing of each layer,
the SS/FF ratio of short and long stages, and the clock gate's stage."""

import argparse
import gzip
import re
import sys
from pathlib import Path

COLUMNS = ["layer", "environment", "master", "pitch_um", "wire_um", "other_um", "r_ohm", "c_ff",
           "ss_stage_ps", "ss_cell_ps", "ss_wire_ps", "ss_in_slew_ps", "ss_slew_ps",
           "ff_stage_ps", "ff_cell_ps", "ff_wire_ps", "ff_in_slew_ps", "ff_slew_ps", "ss_ff_ratio"]
TEXT = {"layer", "environment", "master"}
LAYERS = ["M4", "M5", "M6", "M7"]
ENVIRONMENTS = ["alone", "shielded"]
GATE = "ICGx1_ASAP7_75t_R"
SS_LIBS = ["asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
           "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]


def fail(message):
    sys.exit(f"clock_stages: {message}")


def read_table(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: the header is not that of the stage table")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = {}
        for name, text in zip(COLUMNS, fields):
            if name in TEXT:
                row[name] = text
                continue
            try:
                row[name] = float(text)
            except ValueError:
                fail(f"{path}:{number}: unparsed {name} '{text}'")
        rows.append(row)
    if not rows:
        fail(f"{path}: no stages")
    return lines[0], lines[1:], rows


def slew_limit(lib_dir, masters):
    """The least max_transition of the masters' pins in the SS views."""
    limits = {}
    for name in SS_LIBS:
        path = Path(lib_dir) / name
        opener = gzip.open if name.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            fail(f"{path}: {error}")
        default = re.search(r"default_max_transition\s*:\s*([0-9.]+)", text)
        for match in re.finditer(r"^\s*cell\s*\((\w+)\)", text, re.M):
            master = match.group(1)
            if master not in masters:
                continue
            following = re.compile(r"^\s*cell\s*\(", re.M).search(text, match.end())
            body = text[match.end():following.start() if following else len(text)]
            values = [float(value) for value in re.findall(r"max_transition\s*:\s*([0-9.]+)", body)]
            if default:
                values.append(float(default.group(1)))
            if not values:
                fail(f"{path}: no max_transition for {master}")
            limits[master] = min(values)
    missing = sorted(set(masters) - set(limits))
    if missing:
        fail(f"no SS view in {lib_dir} holds {', '.join(missing)}")
    return min(limits.values())


def per_100(row, corner):
    return 100.0 * row[f"{corner}_stage_ps"] / row["pitch_um"]


def vt(master):
    return "LVT" if master.endswith("_L") else "RVT"


def mean(values):
    values = list(values)
    return sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+", help="the stage table of each layer")
    parser.add_argument("--lib-dir", required=True, help="the platform's NLDM folder")
    parser.add_argument("--table", required=True, help="the merged table to write")
    args = parser.parse_args()

    header = None
    lines = []
    rows = []
    for path in args.tables:
        header, table_lines, table_rows = read_table(path)
        lines += table_lines
        rows += table_rows
    Path(args.table).write_text("\n".join([header] + lines) + "\n")

    buffers = [row for row in rows if row["master"] != GATE]
    gates = [row for row in rows if row["master"] == GATE]
    kinds = {(row["master"], round(row["pitch_um"])) for row in rows}
    for environment in ENVIRONMENTS:
        for layer in LAYERS:
            found = {(row["master"], round(row["pitch_um"])) for row in rows
                     if row["layer"] == layer and row["environment"] == environment}
            if found != kinds:
                fail(f"{len(kinds - found)} of {len(kinds)} stages missing on {layer} ({environment})")
    pitches = sorted({round(row["pitch_um"]) for row in buffers})
    limit = slew_limit(args.lib_dir, {row["master"] for row in rows})

    def within(row):
        return max(row["ss_slew_ps"], row["ss_in_slew_ps"]) <= limit

    print(f"slew limit {limit:.0f} ps, the least max_transition of the stage cells' SS views")
    print(f"stage rows {len(rows)}, layers {' '.join(LAYERS)}, pitches {' '.join(str(pitch) for pitch in pitches)} um")
    print()

    print(f"wire per um, the slope from the {pitches[0]} um to the {pitches[-1]} um stage, mean over masters")
    print(f"{'environment':12} {'layer':5} {'r_ohm':>6} {'c_ff':>6}")
    for environment in ENVIRONMENTS:
        for layer in LAYERS:
            slopes = []
            for master in sorted({row["master"] for row in buffers}):
                ends = {round(row["pitch_um"]): row for row in buffers if row["environment"] == environment
                        and row["layer"] == layer and row["master"] == master}
                if pitches[0] not in ends or pitches[-1] not in ends:
                    fail(f"no {pitches[0]} or {pitches[-1]} um stage of {master} on {layer} ({environment})")
                short, long = ends[pitches[0]], ends[pitches[-1]]
                span = long["wire_um"] - short["wire_um"]
                slopes.append(((long["r_ohm"] - short["r_ohm"]) / span, (long["c_ff"] - short["c_ff"]) / span))
            print(f"{environment:12} {layer:5} {mean(slope[0] for slope in slopes):6.2f} {mean(slope[1] for slope in slopes):6.3f}")
    print()

    print("least delay per 100 um at SS within the slew limit")
    print(f"{'environment':12} {'layer':5} {'master':20} {'pitch_um':>8} {'ss_ps':>7} {'ff_ps':>7} {'ss_slew_ps':>10}")
    for environment in ENVIRONMENTS:
        candidates = [row for row in buffers if row["environment"] == environment and within(row)]
        if not candidates:
            fail(f"no {environment} stage within {limit:.0f} ps")
        best = min(candidates, key=lambda row: per_100(row, "ss"))
        print(f"{environment:12} {best['layer']:5} {best['master']:20} {best['pitch_um']:8.1f} "
              f"{per_100(best, 'ss'):7.1f} {per_100(best, 'ff'):7.1f} {best['ss_slew_ps']:10.1f}")
    print()

    print("repeated line at its best spacing for SS, per 100 um (* at the longest pitch measured)")
    print(f"{'environment':12} {'layer':5} {'vt':4} {'master':20} {'pitch_um':>9} {'ss_ps':>7} {'ff_ps':>7} {'ss_slew_ps':>10}")
    longest = max(row["pitch_um"] for row in buffers)
    for environment in ENVIRONMENTS:
        for layer in LAYERS:
            for flavour in ("RVT", "LVT"):
                candidates = [row for row in buffers if row["environment"] == environment and row["layer"] == layer
                              and vt(row["master"]) == flavour and within(row)]
                if not candidates:
                    fail(f"no {environment} {flavour} stage on {layer} within {limit:.0f} ps")
                best = min(candidates, key=lambda row: per_100(row, "ss"))
                edge = "*" if best["pitch_um"] > longest - 1 else " "
                print(f"{environment:12} {layer:5} {flavour:4} {best['master']:20} {best['pitch_um']:8.1f}{edge} "
                      f"{per_100(best, 'ss'):7.1f} {per_100(best, 'ff'):7.1f} {best['ss_slew_ps']:10.1f}")
    print()

    print("SS/FF ratio of the stage delay and the wire's share of it at SS, mean over masters and layers within the slew limit")
    print(f"{'environment':12} {'vt':4} " + " ".join(f"{str(pitch) + ' um':>16}" for pitch in pitches))
    for environment in ENVIRONMENTS:
        for flavour in ("RVT", "LVT"):
            cells = []
            for pitch in pitches:
                group = [row for row in buffers if row["environment"] == environment and vt(row["master"]) == flavour
                         and round(row["pitch_um"]) == pitch and within(row)]
                if not group:
                    cells.append("-")
                    continue
                ratio = mean(row["ss_ff_ratio"] for row in group)
                share = mean(row["ss_wire_ps"] / row["ss_stage_ps"] for row in group)
                cells.append(f"{ratio:6.3f} ({100 * share:3.0f}% wire)")
            print(f"{environment:12} {flavour:4} " + " ".join(f"{cell:>16}" for cell in cells))
    print()

    print(f"clock gate {GATE}, CLK to GCLK and on to a BUFx4_ASAP7_75t_R input")
    print(f"{'environment':12} {'layer':5} {'wire_um':>7} {'c_ff':>5} {'ss_cell_ps':>10} {'ff_cell_ps':>10} "
          f"{'ss_stage_ps':>11} {'ff_stage_ps':>11} {'ratio':>6}")
    for row in gates:
        print(f"{row['environment']:12} {row['layer']:5} {row['wire_um']:7.1f} {row['c_ff']:5.2f} {row['ss_cell_ps']:10.1f} "
              f"{row['ff_cell_ps']:10.1f} {row['ss_stage_ps']:11.1f} {row['ff_stage_ps']:11.1f} {row['ss_ff_ratio']:6.3f}")


if __name__ == "__main__":
    main()
