#!/usr/bin/env bash
# Unit testbenches, one seed each

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/units}
export UNIT_BUILD=$build
passed=0
failed=0

# Run one bench and count it
run() {
  local runner=$1 bench=$2
  if "$root/tests/units/$runner" "$bench" 1 > "$build/$bench.log" 2>&1 \
     && grep -q "^PASS" "$build/$bench.log"; then
    passed=$((passed + 1))
    echo "PASS $bench"
  else
    failed=$((failed + 1))
    echo "FAIL $bench (log in $build/$bench.log)"
    tail -5 "$build/$bench.log" | sed 's/^/    /'
  fi
}

# Run the SRAM clock bench on a copy of the RTL whose port clock gates are
# forced to a constant, and count it only when the bench catches the fault.
# A build failure or a missing gate counts as a failure of the run.
gate_fault() {
  local name=$1 value=$2 message=$3
  local copy=$build/sram_gates_$name
  local log=$copy/run.log

  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/rtl"
  sed -i -E "s/\.enable( *)\((read|write)_enable\)/.enable\1($value)/" "$copy/rtl/hhd_sram_2p.sv"
  if [ "$(grep -cE "\.enable *\($value\)" "$copy/rtl/hhd_sram_2p.sv")" -ne 2 ]; then
    failed=$((failed + 1))
    echo "FAIL hhd_sram_clocks_tb tied $name: the two port clock gates were not found in hhd_sram_2p.sv"
    return
  fi

  UNIT_BUILD=$copy "$root/tests/units/run_spine_unit.sh" hhd_sram_clocks_tb 1 "$copy/rtl" > "$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q "^FAIL: .*: $message" "$log" && ! grep -q "^PASS" "$log"; then
    passed=$((passed + 1))
    echo "PASS hhd_sram_clocks_tb tied $name: failed as it must"
    grep -m 1 "^FAIL: .*: $message" "$log" | sed 's/^/    /'
  else
    failed=$((failed + 1))
    echo "FAIL hhd_sram_clocks_tb tied $name: the bench did not report \"$message\" (log in $log)"
    tail -5 "$log" | sed 's/^/    /'
  fi
}

mkdir -p "$build"
for bench in hhd_slice_hash_tb hhd_bitarray_tb hhd_weight_tb hhd_row_tb hhd_candidates_tb hhd_recovery_tb \
    hhd_slice_stats_tb; do
  run run_unit.sh "$bench"
done
for bench in hhd_ingress_tb hhd_regport_tb hhd_merge_queue_tb hhd_window_timer_tb hhd_sram_clocks_tb; do
  run run_spine_unit.sh "$bench"
done

# Fault runs of the SRAM clock bench
gate_fault open "1'b1" "clock edge in a disabled cycle"
gate_fault shut "1'b0" "enabled cycle without a clock edge"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
