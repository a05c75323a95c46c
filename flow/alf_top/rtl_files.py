#!/usr/bin/env python3
"""RTL files of alf_top's own logic: the files of every module below alf_top,
with the partitions left as black boxes and packages first.

Usage: rtl_files.py RTL_DIR [TOP]
"""

import os
import re
import sys

BLACK_BOXES = {"alf_stripe"}


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    rtl = sys.argv[1]
    top = sys.argv[2] if len(sys.argv) == 3 else "alf_top"

    defined = {}
    packages = []
    texts = {}
    for name in sorted(os.listdir(rtl)):
        if not name.endswith(".sv"):
            continue
        path = os.path.join(rtl, name)
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", handle.read()), flags=re.S)
        texts[path] = text
        for module in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            defined[module] = path
        if re.search(r"^\s*package\s+\w+", text, re.M):
            packages.append(path)

    if top not in defined:
        sys.exit(f"rtl_files: no module {top} in {rtl}")
    needed = []
    queue = [top]
    while queue:
        module = queue.pop(0)
        path = defined[module]
        if path in needed:
            continue
        needed.append(path)
        for child in re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", texts[path], re.M):
            if child in defined and child not in BLACK_BOXES and defined[child] not in needed:
                queue.append(child)
    print(" ".join(packages + sorted(path for path in needed if path not in packages)))


if __name__ == "__main__":
    main()
