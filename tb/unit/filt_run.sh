#!/bin/bash
# Unit runs of alf_window: every case folder and a few random pictures, at the
# package's lane count and at the other one. Usage: tb/unit/filt_run.sh [case ...]
set -u
cd "$(dirname "$0")/../.."
out=build/filt/unit
mkdir -p "$out"

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(tests/cases/*)
fi

# random pictures: name and generator options
randoms=(
  "edge_west --stripe 0 --ctus 2 --heights 136 --seed 2"
  "edge_east --stripe 5 --ctus 3 --heights 64 --seed 3 --flag-rate 0.6"
  "noise_pads --stripe 3 --ctus 2 --heights 264 --seed 5 --texture noise --flag-rate 0.9"
  "small --stripe 4 --ctus 2 --heights 8,128,16 --seed 6"
)

lanes=$(sed -n 's/.*LUMA_LANES = \([0-9]\).*/\1/p' rtl/alf_pkg.sv)
other=$((3 - lanes))
sed "s/LUMA_LANES = $lanes;/LUMA_LANES = $other;/" rtl/alf_pkg.sv > "$out/alf_pkg_other.sv"
sed "s|rtl/alf_pkg.sv|$out/alf_pkg_other.sv|" tb/unit/filt_files.f > "$out/files_other.f"

build() {
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -f "$2" --top-module filt_window_tb \
    -Mdir "$out/obj_$1" -o filt_tb -j 3 > "$out/build_$1.log" 2>&1
}
build "l$lanes" tb/unit/filt_files.f || { echo "build failed, see $out/build_l$lanes.log"; exit 1; }
build "l$other" "$out/files_other.f" || { echo "build failed, see $out/build_l$other.log"; exit 1; }

streams=()
for case in "${cases[@]}"; do
  name=$(basename "$case")
  python3 tb/unit/filt_stream.py --case "$case" --out "$out/$name" > "$out/$name.log" 2>&1 && streams+=("$name") \
    || { echo "FAIL $name: no stream (see $out/$name.log)"; failed=$((${failed:-0} + 1)); }
done
for entry in "${randoms[@]}"; do
  read -r name options <<< "$entry"
  # shellcheck disable=SC2086
  python3 tb/unit/filt_stream.py $options --out "$out/$name" > "$out/$name.log" 2>&1 && streams+=("$name") \
    || { echo "FAIL $name: no stream (see $out/$name.log)"; failed=$((${failed:-0} + 1)); }
done

passed=0
failed=${failed:-0}
for name in "${streams[@]}"; do
  for lane in "$lanes" "$other"; do
    for gap in 0 3; do
      log="$out/$name.l$lane.gap$gap.log"
      "$out/obj_l$lane/filt_tb" +dir="$out/$name" +gap=$gap +seed=$lane$gap > "$log" 2>&1
      if tail -n 5 "$log" | grep -q "^BENCH PASS$"; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
        echo "FAIL $name, $lane lanes, gap $gap: $log"
      fi
    done
  done
done
# fault runs: each must fail
fault_case=${streams[0]}
"$out/obj_l$lanes/filt_tb" +dir="$out/$fault_case" +corrupt=1000 > "$out/fault_corrupt.log" 2>&1
if grep -q "^BENCH luma 1000:" "$out/fault_corrupt.log" && grep -q "^BENCH FAIL$" "$out/fault_corrupt.log"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "FAIL fault corrupt: the bench did not report the flipped expectation ($out/fault_corrupt.log)"
fi
sed "s/MAX_LATENCY = 10;/MAX_LATENCY = 8;/" rtl/alf_pkg.sv > "$out/alf_pkg_latency.sv"
sed "s|rtl/alf_pkg.sv|$out/alf_pkg_latency.sv|" tb/unit/filt_files.f > "$out/files_latency.f"
if build latency "$out/files_latency.f"; then
  "$out/obj_latency/filt_tb" +dir="$out/$fault_case" > "$out/fault_latency.log" 2>&1
  if grep -q "Assertion failed.*luma sample left more than 8 cycles" "$out/fault_latency.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL fault latency: no latency assertion with MAX_LATENCY = 8 ($out/fault_latency.log)"
  fi
else
  failed=$((failed + 1))
  echo "FAIL fault latency: build failed ($out/build_latency.log)"
fi

echo "filt unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
