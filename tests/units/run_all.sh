#!/usr/bin/env bash
# Unit testbenches, one seed each

root=$(cd "$(dirname "$0")/../.." && pwd)
passed=0
failed=0

# Run one bench and count it
run() {
  local runner=$1 bench=$2
  if "$root/tests/units/$runner" "$bench" 1 > "$root/build/units/$bench.log" 2>&1 \
     && grep -q "^PASS" "$root/build/units/$bench.log"; then
    passed=$((passed + 1))
    echo "PASS $bench"
  else
    failed=$((failed + 1))
    echo "FAIL $bench (log in build/units/$bench.log)"
    tail -5 "$root/build/units/$bench.log" | sed 's/^/    /'
  fi
}

mkdir -p "$root/build/units"
for bench in hhd_slice_hash_tb hhd_bitarray_tb hhd_weight_tb hhd_row_tb hhd_candidates_tb hhd_recovery_tb \
    hhd_slice_stats_tb; do
  run run_unit.sh "$bench"
done
for bench in hhd_ingress_tb hhd_regport_tb hhd_merge_queue_tb hhd_window_timer_tb; do
  run run_spine_unit.sh "$bench"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
