#!/usr/bin/env python3
"""Usage: eco_equiv.py WORK_DIR TOP CLOCKS RESETS NETLIST ECO_NETLIST LIBERTY...

Proves the ECO's routed netlist equal to the resynthesized netlist, which
make's proof ties to the patched RTL. The spare flop of a register behind a
clock gate holds its value through spare gates, so the clock gate is taken
as an enable; the two start from the reset, since the spare's hold path and
the gate agree only once the reset has run. Scan outputs are left out, as in
the proof against the RTL, and scan_en is held low."""

import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from equiv import strip_port  # noqa: E402


def main():
    if len(sys.argv) < 8:
        sys.exit(__doc__)
    work, top, clocks, resets, netlist, eco = sys.argv[1:7]
    libraries = [os.path.realpath(path) for path in sys.argv[7:]]
    work = os.path.realpath(work)
    os.makedirs(os.path.join(work, "in"), exist_ok=True)
    for source, name in ((netlist, "synth.v"), (eco, "eco.v")):
        with open(source) as handle:
            text = strip_port(handle.read(), "scan_out")
        with open(os.path.join(work, "in", name), "w") as handle:
            handle.write(text)
    clocks = clocks.split(",")
    resets = [item.split("=") for item in resets.split(",")]
    job = [
        "input_paths: ['in/synth.v', 'in/eco.v']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in libraries) + "]",
        "mode: replace",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        "reset: {" + ", ".join(f"{name}: {value}" for name, value in resets) + "}",
        "reset_cycles: 8",
        "clock_gates: as_enables",
        "constants: {scan_en: 0}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "budget_wall_s: 1800",
        "threads: 4",
    ]
    if len(clocks) > 1:
        job.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, "run.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).strip().splitlines()
    print(lines[-1] if lines else "eqcheck printed nothing")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
