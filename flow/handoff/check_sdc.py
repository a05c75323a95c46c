#!/usr/bin/env python3
"""Usage: check_sdc.py SDC REFERENCE_LOG CHECK_LOG"""

import re
import sys

COMMAND = re.compile(r"^(current_design|create_clock|create_generated_clock|group_path|set_[a-z_]+)$")
QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
           "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}
FIGURES = re.compile(r"^handoff: \S+ \S+ (\S+) setup (\S+) ps hold (\S+) ps$", re.M)
UNCONSTRAINED = re.compile(r"There (?:is|are) (\d+) unconstrained endpoints?\.\n((?:  \S+\n)*)")
TOLERANCE_PS = 1.0


def commands(path):
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            lines.append(line.rstrip("\n"))
            if lines[-1].endswith("\\"):
                lines[-1] = lines[-1][:-1]
                continue
            text = " ".join(lines).strip()
            if text and not text.startswith("#"):
                yield number - len(lines) + 1, text
            lines = []


def plain_errors(path):
    errors = []
    for number, line in commands(path):
        # object names keep their own brackets and dollars inside braces
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        words = set(re.findall(r"\[\s*(\S+)", bare))
        if not COMMAND.match(line.split()[0]) or "$" in bare or ";" in bare or words - QUERIES:
            errors.append(f"line {number}: {line[:100]}")
    return errors


def figures(path):
    with open(path) as handle:
        return {corner: (float(setup), float(hold)) for corner, setup, hold in FIGURES.findall(handle.read())}


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sdc, reference_log, check_log = sys.argv[1:]
    results = []

    total = sum(1 for _ in commands(sdc))
    errors = plain_errors(sdc) if total else ["the file holds no command"]
    listed = "".join(f"\n  {error}" for error in errors[:5])
    results.append((not errors, "plain", f"{len(errors)} of {total} commands outside plain SDC{listed}"))

    with open(check_log) as handle:
        log = handle.read()
    missing = [line for line in log.splitlines() if "not found" in line or "does nothing" in line]
    listed = "".join(f"\n  {line}" for line in missing[:5])
    results.append((not missing, "read", f"objects not found or commands doing nothing: {len(missing)}{listed}"))

    match = UNCONSTRAINED.search(log)
    count = int(match.group(1)) if match else 0
    names = match.group(2).split()[:5] if match else []
    results.append((count == 0, "endpoints", f"unconstrained endpoints: {count} {' '.join(names)}".rstrip()))

    reference = figures(reference_log)
    handed = figures(check_log)
    for corner in ("SS", "FF"):
        if corner not in reference or corner not in handed:
            results.append((False, f"{corner} figures", "a session printed no worst slack at this corner"))
            continue
        for index, name in enumerate(("setup", "hold")):
            new, old = handed[corner][index], reference[corner][index]
            results.append((abs(new - old) <= TOLERANCE_PS, f"{corner} {name}",
                            f"{new:.3f} ps, {old:.3f} ps with the repository's constraints"))

    for passed, name, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    sys.exit(0 if all(passed for passed, _, _ in results) else 1)


if __name__ == "__main__":
    main()
