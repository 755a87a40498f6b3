#!/bin/sh
# Port slice testbench runs

set -u
cd "$(dirname "$0")/.."

build=build/tb_slice
period=0.672
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build/logs"

# Take the clock gate cell model from the kit, under the LVT name
seq="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
invbuf="$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
awk '/^module ICGx1_ASAP7_75t_R/,/^endmodule/' "$seq" 2>/dev/null \
  | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' > "$build/icg_cell.v"
awk '/^primitive altos_latch \(/,/^endprimitive/' "$invbuf" 2>/dev/null >> "$build/icg_cell.v"
if ! grep -q '^endmodule' "$build/icg_cell.v" || ! grep -q '^endprimitive' "$build/icg_cell.v"; then
  echo "FAIL clock gate model not found in $kit"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build once
echo "building the slice testbench in $build"
if ! verilator --binary --timing --no-stop-fail -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-assign unique --x-initial unique --threads 1 -j 4 \
    --top-module hhd_slice_tb -f tb/hhd_slice_tb.f "$build/icg_cell.v" \
    -Mdir "$build/obj" -o hhd_slice_tb > "$build/logs/build.log" 2>&1; then
  tail -n 30 "$build/logs/build.log"
  echo "FAIL build"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run each entry; the period goes last, as in sign-off
passed=0
failed=0
while IFS= read -r plusargs; do
  case "$plusargs" in
    ''|'#'*) continue ;;
  esac
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$(echo "$name" | tr '=,' '-_').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/hhd_slice_tb" +verilator+error+limit+1000 $plusargs +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e "^- " -e "^-Info" "$log" | tail -n 1)
  figure=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-40s %5.1f s %s\n' "$name" "$seconds" "$figure"
  else
    failed=$((failed + 1))
    printf 'FAIL %-40s %5.1f s (%s)\n' "$name" "$seconds" "$log"
    grep -m 3 '%Error' "$log"
  fi
done <<'RUNS'
+test=workload
+test=settings +seed=1
+test=settings +seed=2 +stalls
+test=estimates
+test=boundary
+test=replace
+test=subnet
+test=rows
+test=entries
+test=stalls +seed=3 +stalls
+test=reset +seed=4 +stalls
+test=reset +seed=5 +verilator+rand+reset+2
RUNS

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
