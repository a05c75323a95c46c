#!/usr/bin/env python3
"""Usage: handoff_manifest.py OUT --level NAME REPORT FILE... [--level ...] [--common FILE...]"""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

REPORT_KEYS = ("version", "name", "top", "verdict", "release", "not_run", "figures", "checks", "inputs")


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).isoformat(timespec="seconds")


def describe(path, level):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ValueError(f"{path} is missing or empty")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return {"path": path, "level": level, "size": os.path.getsize(path), "sha256": digest.hexdigest()}


def signoff_run(level, path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ValueError(f"sign-off report of {level}: {error}")
    missing = [key for key in REPORT_KEYS if key not in report]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    if report["top"] != level:
        raise ValueError(f"{path} is the report of {report['top']}, not of {level}")
    failed = sorted(name for name, check in report["checks"].items() if check.get("status") in ("fail", "error"))
    # report.json holds no date of its own, so the run is dated by the file
    return {"report": path, "version": report["version"], "name": report["name"], "verdict": report["verdict"],
            "signed_off": report["verdict"] == "PASS", "release": report["release"], "date": utc(os.path.getmtime(path)),
            "failed_checks": failed, "not_run": report["not_run"]}


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--level", nargs="+", action="append", default=[], metavar="NAME REPORT FILE")
    parser.add_argument("--common", nargs="+", default=[])
    args = parser.parse_args()

    try:
        if any(len(words) < 3 for words in args.level) or not args.level:
            raise ValueError("each --level needs a name, a sign-off report and its files")
        runs = {words[0]: signoff_run(words[0], words[1]) for words in args.level}
        files = [describe(path, words[0]) for words in args.level for path in words[2:]]
        files += [describe(path, "all") for path in args.common]
        commit = git("rev-parse", "HEAD")
        clean = git("status", "--porcelain") == ""
    except (ValueError, subprocess.CalledProcessError) as error:
        sys.exit(f"handoff_manifest: {error}")

    manifest = {"commit": commit, "clean": clean, "written": utc(datetime.datetime.now().timestamp()),
                "runs": runs, "files": files}
    with open(args.out, "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")

    for level, run in runs.items():
        state = "signed off" if run["signed_off"] else "NOT SIGNED OFF"
        failed = f", failed: {' '.join(run['failed_checks'])}" if run["failed_checks"] else ""
        print(f"handoff: {level} from the sign-off run of {run['date']}, verdict {run['verdict']}{failed}: {state}")
    print(f"handoff: {len(files)} files at commit {commit[:12]}, {'clean' if clean else 'with uncommitted changes'}")


if __name__ == "__main__":
    main()
