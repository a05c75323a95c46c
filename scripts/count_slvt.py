#!/usr/bin/env python3
"""Usage: count_slvt.py NETLIST_OR_DEF...

Exits 1 on any SLVT instance (cell suffix _ASAP7_75t_SL), and on a file in
which no instance can be read.
"""

import re
import sys
from collections import Counter

SLVT = re.compile(r"_ASAP7_75t_SL$")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule"}


def def_instances(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        return None
    return [match.group(2) for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)]


def verilog_instances(text):
    return [match.group(1) for match in VERILOG_INSTANCE.finditer(text) if match.group(1) not in VERILOG_KEYWORDS]


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    failed = False
    for path in sys.argv[1:]:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            print(f"count_slvt: {path}: {error}")
            failed = True
            continue
        cells = def_instances(text) if path.endswith(".def") else verilog_instances(text)
        if not cells:
            print(f"count_slvt: {path}: no instances read")
            failed = True
            continue
        slvt = Counter(cell for cell in cells if SLVT.search(cell))
        total = sum(slvt.values())
        print(f"count_slvt: {path}: {len(cells)} instances, {total} SLVT")
        for cell, count in sorted(slvt.items()):
            print(f"  {cell} {count}")
        failed = failed or total > 0
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
