#!/usr/bin/env python3
"""Usage: equiv.py WORK_DIR TOP CLOCK NETLIST STAGES_DIR REMOVED_PORT LIBERTY..."""

import os
import re
import shutil
import sys


def strip_port(text, port):
    head, body = text.split(");", 1)
    head, count = re.subn(rf"\s*\b{port}\b\s*,", "", head, count=1)
    if not count:
        head, count = re.subn(rf",\s*\b{port}\b(?=\s*$)", "", head, count=1)
    body, declared = re.subn(rf"\boutput\s+(\[\d+:\d+\]\s*)?{port}\s*;", lambda m: f"wire {m.group(1) or ''}{port};", body, count=1)
    if count != 1 or declared != 1:
        sys.exit(f"equiv: the netlist has no output port {port}")
    return head + ");" + body


def main():
    if len(sys.argv) < 8:
        sys.exit(__doc__)
    work, top, clock, netlist, stages, port = sys.argv[1:7]
    libraries = [os.path.realpath(path) for path in sys.argv[7:]]
    inputs = os.path.join(work, "in")
    with open(netlist) as handle:
        text = strip_port(handle.read(), port)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)
    shutil.rmtree(os.path.join(inputs, "stages"), ignore_errors=True)
    shutil.copytree(stages, os.path.join(inputs, "stages"))

    # an x that the reference's findings name (a read past an end, say) may take any value
    with open(os.path.join(inputs, "findings.txt")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    unknowns = kinds & {"x", "undriven", "full_case", "parallel_case"}
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in libraries) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if unknowns else 'free'}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{name}'" for name in clock.split(",")) + "]",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "budget_wall_s: 1800",
    ]
    if os.environ.get("EQUIV_THREADS"):
        job.append(f"threads: {os.environ['EQUIV_THREADS']}")
    # several clocks: glitches and crossings are left to sign-off
    if "," in clock:
        job.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
