#!/usr/bin/env bash
# Builds and runs the top's unit benches in Verilator from the repository root.
# Every run must end in TEST PASS; every fault run must be stopped by its own check.
set -u

root=$(pwd)
out=${TOP_UNIT_OUT:-build/top/unit}
jobs=${TOP_UNIT_JOBS:-2}
failures=0
mkdir -p "$out"

# the merge bench runs at both lane counts; the second package copy stays in the build folder
sed 's/localparam int LUMA_LANES = 1;/localparam int LUMA_LANES = 2;/' rtl/alf_pkg.sv > "$out/alf_pkg_lanes2.sv"
if ! grep -q 'LUMA_LANES = 2;' "$out/alf_pkg_lanes2.sv"; then
  echo "FAIL: could not make the two-lane package"
  exit 1
fi

build() {
  local name=$1 top=$2
  shift 2
  mkdir -p "$out/$name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --top-module "$top" \
      -Mdir "$out/$name" -o bench "$@" > "$out/$name/build.log" 2>&1; then
    echo "FAIL: $name does not build, see $out/$name/build.log"
    failures=$((failures + 1))
    return 1
  fi
}

run() {
  local name=$1
  shift
  local log="$out/$name/run_$(echo "$*" | tr -c 'a-z0-9_=' '_').log"
  "$out/$name/bench" "$@" > "$log" 2>&1
  if [ "$(grep -c '%Error' "$log")" -eq 0 ] && grep -q '^TEST PASS' "$log"; then
    echo "pass: $name $*"
  else
    echo "FAIL: $name $* (see $log)"
    failures=$((failures + 1))
  fi
}

run_failing() {
  local name=$1 expect=$2
  shift 2
  local log="$out/$name/run_bad_$(echo "$*" | tr -c 'a-z0-9_=' '_').log"
  "$out/$name/bench" "$@" > "$log" 2>&1
  if grep -q "Assertion failed in [^ ]*\.$expect:" "$log"; then
    echo "pass: $name $* stops at $expect, as it must"
  else
    echo "FAIL: $name $* was not stopped by $expect (see $log)"
    failures=$((failures + 1))
  fi
}

fifo_files=(tb/models/ICGx1_ASAP7_75t_R.sv rtl/alf_clock_gate.sv rtl/alf_reset_sync.sv rtl/alf_reset_pipe.sv
            rtl/alf_sync.sv rtl/alf_async_fifo.sv tb/unit/top_fifo_tb.sv)
merge_files=(tb/models/ICGx1_ASAP7_75t_R.sv rtl/alf_clock_gate.sv rtl/alf_reset_sync.sv rtl/alf_reset_pipe.sv
             rtl/alf_sync.sv rtl/alf_spine_pipe.sv rtl/alf_top_pipe_chain.sv rtl/alf_packer.sv
             rtl/alf_sample_buffer.sv rtl/alf_rr_arbiter.sv rtl/alf_async_fifo.sv rtl/alf_output_merge.sv
             tb/unit/top_merge_tb.sv)
rx_files=(rtl/alf_pkg.sv rtl/alf_spine_slice.sv rtl/alf_stream_rx.sv tb/unit/top_rx_tb.sv)
assert_files=(tb/models/ICGx1_ASAP7_75t_R.sv rtl/alf_clock_gate.sv rtl/alf_reset_sync.sv rtl/alf_sync.sv
              rtl/alf_sample_buffer.sv rtl/alf_rr_arbiter.sv rtl/alf_async_fifo.sv tb/unit/top_assert_tb.sv)

# a random power-up state must not trip a check before the reset has acted
random_start=(+verilator+rand+reset+2 +verilator+seed+5)

# resets shorter than a cycle meet the clocks at other phases with every seed
if build fifo top_fifo_tb "${fifo_files[@]}"; then
  for seed in 1 2 3 4 5 6 7 8 9 10 11 12; do
    run fifo +verilator+seed+$seed
    run fifo +verilator+seed+$seed +slow_fab
  done
  run fifo +write_percent=100 +read_percent=100
  run fifo +read_percent=10
  for seed in 1 2 3; do
    run fifo +verilator+rand+reset+2 +verilator+seed+$seed
  done
fi

if build merge top_merge_tb rtl/alf_pkg.sv "${merge_files[@]}"; then
  run merge
  run merge +random_ready +gaps
  run merge +long_stalls
  run merge +core_reset +long_stalls
  run merge +fab_reset +random_ready
  for seed in 1 2 3; do
    run merge +core_reset +verilator+rand+reset+2 +verilator+seed+$seed
  done
  run_failing merge a_no_overflow +extra_hold=1
fi

if build merge_lanes2 top_merge_tb "$out/alf_pkg_lanes2.sv" "${merge_files[@]}"; then
  run merge_lanes2 +random_ready +gaps
  run merge_lanes2 +long_stalls
  run merge_lanes2 +fab_reset +random_ready
  run merge_lanes2 "${random_start[@]}"
  run_failing merge_lanes2 a_lanes_together +split_lanes
fi

if build rx top_rx_tb "${rx_files[@]}"; then
  run rx
  run rx +no_stalls
  run rx "${random_start[@]}"
  run_failing rx a_halves_in_turn +shuffle
fi

if build assert top_assert_tb "${assert_files[@]}"; then
  run assert
  run assert "${random_start[@]}"
  run_failing assert a_no_overflow +fault=overflow
  run_failing assert a_block_aligned +fault=aligned
  run_failing assert a_taken_whole +fault=taken
  run_failing assert a_one_hot +fault=one_hot
  run_failing assert a_granted_requests +fault=granted
  run_failing assert a_no_write_when_full +fault=full
  run_failing assert a_no_read_when_empty +fault=empty
  run_failing assert a_fill_bound +fault=fill
fi

cd "$root" || exit 1
if [ "$failures" -ne 0 ]; then
  echo "UNIT FAIL: $failures"
  exit 1
fi
echo "UNIT PASS"
