#!/usr/bin/env python3
"""Usage: eco_points.py WORK_DIR TOP CLOCKS RELEASED_SYNTH NEW_SYNTH OUT_POINTS LIBERTY...

The registers, outputs and box pins whose logic the change alters: eqcheck
compares the released synthesized netlist with the new one register by
register, each side given a stub of the registers that only the other has,
and then proves every other point equal with the changed ones cut off. An
undecided point counts as changed."""

import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from eco_netlist import Netlist  # noqa: E402


def fail(message):
    sys.exit(f"eco points: {message}")


def registers(netlist):
    """Flops by instance name: cells with a clock pin and a data pin."""
    return {name: instance for name, instance in netlist.instances.items()
            if "CLK" in instance.pins and ("QN" in instance.pins or "Q" in instance.pins) and "D" in instance.pins}


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else f"\\{name} "


def stub(instance, clock, index):
    output = "QN" if "QN" in instance.pins else "Q"
    return (f"  {instance.master} {escaped(instance.name)} (\n    .{output}(eco_open_{index}),\n"
            f"    .CLK({escaped(clock)}),\n    .D(1'b0)\n  );\n")


def clock_in(own, other, instance):
    """The clock net of the other design's register as this design names it:
    a port keeps its name, a clock gate's output is the same gate's here."""
    net = instance.pins["CLK"][0]
    if net in own.inputs:
        return net
    for gate in other.instances.values():
        if "GCLK" in gate.pins and gate.pins["GCLK"][0] == net:
            mine = own.instances.get(gate.name)
            if mine is None:
                fail(f"{own.path} has no clock gate {gate.name}")
            return mine.pins["GCLK"][0]
    fail(f"the clock of {instance.name} is neither a port nor a clock gate's output")


def with_stubs(path, text, own, other, names, prefix):
    pieces = [stub(other.instances[name], clock_in(own, other, other.instances[name]), f"{prefix}{index}")
              for index, name in enumerate(sorted(names))]
    wires = "".join(f"  wire eco_open_{prefix}{index};\n" for index in range(len(names)))
    end = text.rindex("endmodule")
    return text[:end] + wires + "".join(pieces) + text[end:]


def cut(text, points, index):
    """The netlist with each given point driven by 0: a register's or box's
    pin tied off, an output port's driver moved onto a wire of its own."""
    for point in points:
        kind, name = point
        if kind in ("register", "pin"):
            instance, pin = name.rsplit(":", 1) if kind == "pin" else (name, "D")
            start = text.find(escaped(instance) + " (")
            if start < 0:
                start = text.find(escaped(instance) + "(")
            if start < 0:
                fail(f"no instance {instance} to cut")
            end = text.index(");", start)
            body, count = re.subn(rf"\.{re.escape(pin)}\(([^()]*)\)", f".{pin}(1'b0)", text[start:end], count=1)
            if count != 1:
                fail(f"{instance} has no pin {pin} to cut")
            text = text[:start] + body + text[end:]
        elif kind == "output":
            wire = f"eco_cut_{index}"
            index += 1
            pattern = rf"\(\s*{re.escape(escaped(name).strip())}\s*\)"
            text, count = re.subn(pattern, f"({wire})", text, count=1)
            if count != 1:
                fail(f"no driver of the output {name} to cut")
            end = text.rindex("endmodule")
            text = text[:end] + f"  wire {wire};\n  assign {escaped(name)} = 1'b0;\n" + text[end:]
    return text, index


def job(work, top, clocks, libraries, golden, candidate, search, stem):
    lines = [
        f"input_paths: ['in/{golden}', 'in/{candidate}']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in libraries) + "]",
        "registers: paired",
        f"search: {search}",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        "constants: {scan_en: 0}",
        f"report_json: '{stem}.json'",
        f"log_file: '{stem}.log'",
        "budget_wall_s: 1800",
        "threads: 4",
    ]
    if len(clocks) > 1:
        lines.append("control_rule: off")
    with open(os.path.join(work, f"{stem}.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run(["eqcheck", "--config", f"{stem}.yaml"], cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, f"{stem}.out"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode not in (0, 1, 2):
        fail(f"eqcheck stopped with exit {result.returncode}: {(result.stdout + result.stderr).strip().splitlines()[-1:]}")
    report = os.path.join(work, f"{stem}.json")
    if not os.path.exists(report):
        fail(f"eqcheck wrote no report in {work}")
    with open(report) as handle:
        data = json.load(handle)
    diagnosis = data.get("diagnosis") or {}
    if diagnosis.get("unmatched"):
        fail(f"registers without a partner: {diagnosis['unmatched'][:5]}")
    names = [item["candidate"] or item["golden"] for item in diagnosis.get("failing", [])]
    names += [item if isinstance(item, str) else (item.get("candidate") or item.get("golden") or item.get("point"))
              for item in diagnosis.get("open", [])]
    return result.returncode, names, data


def point_of(name, netlist):
    if name.endswith(":data"):
        return ("register", name[:-len(":data")])
    if ":" in name:
        return ("pin", name)
    if name in netlist.outputs:
        return ("output", name)
    fail(f"a point of an unknown kind: {name}")


def main():
    if len(sys.argv) < 8:
        sys.exit(__doc__)
    work, top, clocks, released_path, new_path, out = sys.argv[1:7]
    clocks = clocks.split(",")
    libraries = [os.path.realpath(path) for path in sys.argv[7:]]
    work = os.path.realpath(work)
    os.makedirs(os.path.join(work, "in"), exist_ok=True)

    released = Netlist(released_path)
    new = Netlist(new_path)
    released_registers = registers(released)
    new_registers = registers(new)
    added = sorted(set(new_registers) - set(released_registers))
    removed = sorted(set(released_registers) - set(new_registers))
    with open(released_path) as handle:
        golden = with_stubs(released_path, handle.read(), released, new, added, "a")
    with open(new_path) as handle:
        candidate = with_stubs(new_path, handle.read(), new, released, removed, "r")
    for name, text in (("released.v", golden), ("new.v", candidate)):
        with open(os.path.join(work, "in", name), "w") as handle:
            handle.write(text)

    # the points that differ, then a proof of the rest with those cut off
    status, names, _ = job(work, top, clocks, libraries, "released.v", "new.v", "points", "find")
    if status == 0:
        fail("the change alters no register, output or box pin")
    changed = []
    for name in names:
        point = point_of(name, new)
        if point not in changed:
            changed.append(point)
    for round_number in range(1, 4):
        index = 0
        cut_golden, index = cut(golden, changed, index)
        cut_candidate, _ = cut(candidate, changed, 0)
        for name, text in (("released_cut.v", cut_golden), ("new_cut.v", cut_candidate)):
            with open(os.path.join(work, "in", name), "w") as handle:
                handle.write(text)
        status, names, data = job(work, top, clocks, libraries, "released_cut.v", "new_cut.v", "all", f"rest_{round_number}")
        if status == 0:
            break
        more = [point_of(name, new) for name in names]
        more = [point for point in more if point not in changed]
        if not more:
            fail(f"the rest is not proved equal and names no further point ({data.get('why', '')})")
        changed.extend(more)
    else:
        fail("the rest is still not proved equal after three rounds")

    with open(out, "w") as handle:
        for kind, name in changed:
            handle.write(f"{kind}\t{name}\n")
        for name in added:
            handle.write(f"new\t{name}\n")
    print(f"eco points: {len(changed)} changed points, {len(added)} new registers, {len(removed)} removed; "
          f"the other points proved equal")


if __name__ == "__main__":
    main()
