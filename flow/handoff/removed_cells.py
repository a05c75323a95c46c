#!/usr/bin/env python3
"""Usage: removed_cells.py KIT_PLATFORM PLATFORM"""

import glob
import gzip
import os
import re
import sys

SLVT = re.compile(r"_ASAP7_75t_SL$")
LIBERTY_CELL = re.compile(r"cell[ \t]*\([ \t]*\"?([^\s\")]+)")
LEF_MACRO = re.compile(r"MACRO[ \t]+(\S+)")


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cells(folder, pattern, syntax):
    found = set()
    for path in glob.glob(os.path.join(folder, pattern), recursive=True):
        text = read(path)
        # a plain search runs far faster than one anchored at each line
        found.update(match.group(1) for match in syntax.finditer(text) if text[match.start() - 1].isspace())
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    kit, platform = sys.argv[1:]
    views = {"liberty": ("lib/**/*.lib*", LIBERTY_CELL), "lef": ("lef/*.lef", LEF_MACRO)}

    removed = {}
    failed = False
    for view, (pattern, syntax) in views.items():
        kit_cells = cells(kit, pattern, syntax)
        kept = cells(platform, pattern, syntax)
        if not kit_cells or not kept:
            print(f"FAIL {view}: no cells read from {kit if not kit_cells else platform}")
            failed = True
        for cell in kit_cells - kept:
            removed.setdefault(cell, []).append(view)
        left = sorted(cell for cell in kept if SLVT.search(cell))
        if left:
            print(f"FAIL {view}: {len(left)} SLVT cells left in {platform}, first {left[0]}")
            failed = True

    others = sorted(cell for cell in removed if not SLVT.search(cell))
    if others:
        print(f"FAIL {len(others)} cells removed that are not SLVT: {' '.join(others[:5])}")
        failed = True
    if not removed:
        print("FAIL no cell was removed")
        failed = True

    print(f"# cells of {kit} that {platform} leaves out, and the views that held them")
    for cell in sorted(removed):
        print(f"{cell} {' '.join(removed[cell])}")
    print(f"# {len(removed)} cells removed, {len(others)} of them not SLVT")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
