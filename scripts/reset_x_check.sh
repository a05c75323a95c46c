#!/bin/bash
# usage: scripts/reset_x_check.sh [--rtl DIR | --netlist "FILES"] [--out DIR] [--case NAME] [LEVEL ...]
set -euo pipefail

rtl_dir=""
netlist=""
out=build/reset_x
case_name=flat
levels=()
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --case) case_name=$2; shift 2 ;;
    -*) echo "reset_x_check: unknown option $1" >&2; exit 2 ;;
    *) levels+=("$1"); shift ;;
  esac
done
[ ${#levels[@]} -gt 0 ] || levels=(alf_stripe alf_top)
tools_mk=${TOOLS_MK:-tools/tools.mk}

# the simulator is the make function simulate of the tool binding; without it nothing is checked
binding=$(printf 'include %s\nshow:\n\t@echo $(if $(value simulate),yes)\n' "$tools_mk" \
  | make -s --no-print-directory -f - show)
if [ "$binding" != yes ]; then
  echo "FAIL: $tools_mk defines no 'simulate' command, so the four-state run cannot start"
  exit 1
fi

declare -A top_of=([alf_stripe]=alf_stripe_reset_x_tb [alf_top]=alf_top_reset_x_tb)
declare -A cycles_of=([alf_stripe]=5000 [alf_top]=6000)

status=0
for level in "${levels[@]}"; do
  if [ -z "${top_of[$level]:-}" ]; then
    echo "FAIL $level: no reset bench for this level"
    status=1
    continue
  fi
  work=$out/$level
  rm -rf "$work"
  mkdir -p "$work"

  # the design's RTL, with files of --rtl in place of their namesakes, and the models
  # or, with --netlist, its packages and the given netlists and cell models
  python3 - "designs/$level.json" "$rtl_dir" "$netlist" > "$work/files.txt" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
rtl_dir = sys.argv[2]
netlist = sys.argv[3].split()
for path in design["files"]:
    if netlist and not path.endswith("_pkg.sv"):
        continue
    copy = os.path.join(rtl_dir, os.path.basename(path)) if rtl_dir else ""
    print(copy if copy and os.path.exists(copy) else path)
for path in netlist:
    if not os.path.exists(path):
        sys.exit(f"reset_x_check: no {path}")
    print(path)
for path in design["bench"]["files"]:
    if path != "tb/" + design["bench"]["top"] + ".sv":
        print(path)
print("tb/alf_reset_x_tb.sv")
EOF

  # $(call simulate,top,files,defines,log), with the bench's plusargs after the files, on three threads
  words="$(tr '\n' ' ' < "$work/files.txt")+case=$case_name +cycles=${cycles_of[$level]}"
  set +e
  printf 'include %s\nrun:\n\t$(call simulate,%s,%s,,%s)\n' "$tools_mk" "${top_of[$level]}" "$words" "$work/run.log" \
    | make -s --no-print-directory -f - run SYNTH_THREADS=3 > "$work/make.log" 2>&1
  code=$?
  set -e

  last=$(grep -E '^BENCH (PASS|FAIL)' "$work/run.log" | tail -1 || true)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "PASS $level: $(grep -E 'edges in reset' "$work/run.log" | tail -1)"
  else
    echo "FAIL $level: exit $code, ${last:-no verdict from the bench}; see $work/run.log"
    grep -E '^ERROR' "$work/run.log" | head -5 || true
    status=1
  fi
done
exit $status
