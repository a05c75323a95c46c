#!/usr/bin/env python3
"""Usage: stripe_stub.py PARTITION_NETLIST OUT

Writes a module with the partition's ports whose outputs are held low, for
benches of the top that do not exercise the partition. Its scan outputs
follow its scan inputs, so that a chain of the top runs through the stub
without the partition's own chain.
"""

import re
import sys

HEADER = re.compile(r"^module\s+(\w+)\s*\((.*?)\);", re.M | re.S)
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", re.M)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, out = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    header = HEADER.search(text)
    if not header or header.group(1) != "alf_stripe":
        sys.exit(f"stripe_stub: no alf_stripe module in {source}")
    body = text[header.end():text.index("endmodule", header.end())]
    ports = [(kind, (width or "").strip(), name) for kind, width, name in PORT.findall(body)]
    names = [name.strip() for name in header.group(2).split(",")]
    if sorted(names) != sorted(name for _, _, name in ports):
        sys.exit("stripe_stub: the port list and the declarations differ")

    lines = [f"module alf_stripe ({', '.join(names)});"]
    for kind, width, name in ports:
        lines.append(f"  {kind} {width + ' ' if width else ''}{name};")
    inputs = {name for kind, _, name in ports if kind == "input"}
    if "scan_out" not in {name for kind, _, name in ports if kind == "output"} or "scan_in" not in inputs:
        sys.exit("stripe_stub: the partition has no scan_in and scan_out")
    for kind, width, name in ports:
        if kind == "output":
            value = "scan_in" if name == "scan_out" else "'0"
            lines.append(f"  assign {name} = {value};")
    lines.append("endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    held = sum(kind == "output" for kind, _, _ in ports) - 1
    print(f"stripe_stub: {len(ports)} ports, {held} outputs held low, scan_out following scan_in")


if __name__ == "__main__":
    main()
