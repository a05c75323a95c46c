#!/usr/bin/env python3
"""Usage: cell_models.py STDCELL_DIR OUT_FILE

Joins the kit's RVT behavioural models into one file for gate-level
simulation: each primitive once (every file of the kit defines its own copy),
every cell module, and an LVT copy of each under its _L name, since the kit
ships models for RVT only and the flavours differ in timing alone.
"""

import os
import re
import sys

BLOCK = re.compile(r"^\s*(primitive|module)\s+(\w+).*?^\s*end\1\b[^\n]*\n", re.M | re.S)
RVT_NAME = re.compile(r"_ASAP7_75t_R\b")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, out = sys.argv[1:]
    sources = sorted(name for name in os.listdir(folder) if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", name))
    if not sources:
        sys.exit(f"cell_models: no RVT models in {folder}")

    primitives = {}
    modules = {}
    for name in sources:
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, block_name = match.groups()
            table = primitives if kind == "primitive" else modules
            table.setdefault(block_name, match.group(0))

    cells = [name for name in modules if RVT_NAME.search(name)]
    if not cells or not primitives:
        sys.exit(f"cell_models: read {len(cells)} cells and {len(primitives)} primitives")

    with open(out, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for text in primitives.values():
            handle.write(text)
        for text in modules.values():
            handle.write("`celldefine\n" + text + "`endcelldefine\n")
        for name in cells:
            handle.write("`celldefine\n" + RVT_NAME.sub("_ASAP7_75t_L", modules[name]) + "`endcelldefine\n")
    print(f"cell_models: {len(cells)} cells in RVT and LVT, {len(primitives)} primitives, from {len(sources)} files")


if __name__ == "__main__":
    main()
