#!/usr/bin/env python3

import argparse
import gzip
import os
import re
import shutil
import sys

SLVT_CELL = re.compile(r"_ASAP7_75t_SL\b")
SLVT_FILE = re.compile(r"(SLVT|_SL_|_SL\.v$)")
VIEW_SUFFIXES = (".lib", ".lib.gz", ".lef", ".v", ".sv", ".cells", ".gds", ".lyt", ".mk", ".tcl", ".cfg")

VT_LIST_LINE = "export VT_LIST = $(if $(strip $(ASAP7_USE_VT)), $(ASAP7_USE_VT), RVT)"
VT_LIST_GUARD = """export VT_LIST = $(if $(strip $(ASAP7_USE_VT)), $(ASAP7_USE_VT), RVT)
ifneq ($(filter-out RVT LVT,$(VT_LIST)),)
  $(error this platform copy holds RVT and LVT only, not $(filter-out RVT LVT,$(VT_LIST)))
endif"""


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def drop_lef_macros(text):
    kept = []
    skipping = None
    for line in text.splitlines(keepends=True):
        words = line.split()
        if skipping is None and len(words) >= 2 and words[0] == "MACRO" and SLVT_CELL.search(words[1]):
            skipping = words[1]
            continue
        if skipping is not None:
            if len(words) >= 2 and words[0] == "END" and words[1] == skipping:
                skipping = None
            continue
        kept.append(line)
    if skipping is not None:
        sys.exit(f"setup_platform: LEF macro {skipping} has no END")
    return "".join(kept)


def drop_liberty_cells(text):
    # cells are the library's direct children; cut each SLVT one by brace depth
    kept = []
    depth = 0
    skipping = False
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
        if not skipping and depth == 1 and match and SLVT_CELL.search(match.group(1)):
            skipping = True
            start_depth = depth
        if not skipping:
            kept.append(line)
        depth += line.count("{") - line.count("}")
        if skipping and depth == start_depth:
            skipping = False
    return "".join(kept)


def copy_tree(source, dest):
    removed = []
    filtered = []
    for root, dirs, files in os.walk(source):
        dirs.sort()
        relative = os.path.relpath(root, source)
        os.makedirs(os.path.join(dest, relative), exist_ok=True)
        for name in sorted(files):
            source_path = os.path.join(root, name)
            dest_path = os.path.join(dest, relative, name)
            if SLVT_FILE.search(name):
                removed.append(os.path.join(relative, name))
                continue
            if name.endswith(".lef") or name.endswith(".lib") or name.endswith(".lib.gz"):
                text = read_text(source_path)
                if SLVT_CELL.search(text):
                    if name.endswith(".lef"):
                        text = drop_lef_macros(text)
                    else:
                        text = drop_liberty_cells(text)
                    filtered.append(os.path.join(relative, name))
                    if dest_path.endswith(".gz"):
                        with gzip.open(dest_path, "wt") as handle:
                            handle.write(text)
                    else:
                        with open(dest_path, "w") as handle:
                            handle.write(text)
                    continue
            shutil.copy2(source_path, dest_path)
    return removed, filtered


def restrict_vt_list(dest):
    config = os.path.join(dest, "config.mk")
    text = read_text(config)
    if text.count(VT_LIST_LINE) != 1:
        sys.exit("setup_platform: the VT_LIST line of config.mk has changed, so SLVT can't be barred")
    with open(config, "w") as handle:
        handle.write(text.replace(VT_LIST_LINE, VT_LIST_GUARD))


def scan_copy(dest):
    found = []
    for root, _, files in os.walk(dest):
        for name in files:
            path = os.path.join(root, name)
            if SLVT_FILE.search(name):
                found.append(path)
                continue
            if not name.endswith(VIEW_SUFFIXES):
                continue
            if name.endswith(".gds"):
                with open(path, "rb") as handle:
                    if b"_ASAP7_75t_SL" in handle.read():
                        found.append(path)
            elif SLVT_CELL.search(read_text(path)):
                found.append(path)
    return found


def main():
    parser = argparse.ArgumentParser(description="SLVT-free copy of the ASAP7 platform")
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--dest", default="build/platform/asap7")
    args = parser.parse_args()

    if not os.path.isfile(os.path.join(args.source, "config.mk")):
        sys.exit(f"setup_platform: no ASAP7 platform in {args.source}")
    if os.path.exists(args.dest):
        shutil.rmtree(args.dest)

    removed, filtered = copy_tree(args.source, args.dest)
    restrict_vt_list(args.dest)

    found = scan_copy(args.dest)
    for path in found:
        print(f"setup_platform: SLVT left in {path}")
    if found or not removed:
        sys.exit(1)

    print(f"setup_platform: {args.dest} from {args.source}")
    print(f"setup_platform: {len(removed)} SLVT files left out, SLVT cells cut from {len(filtered)} files")
    for path in filtered:
        print(f"  filtered {path}")


if __name__ == "__main__":
    main()
