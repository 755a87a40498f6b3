#!/bin/bash
# Build and run one unit testbench in Verilator
set -euo pipefail

bench=${1:?usage: run_unit.sh BENCH [SEED] [RTL_DIR]}
seed=${2:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${3:-$root/rtl}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
work=${UNIT_BUILD:-$root/build/units}/$bench

# Pick the sources of the unit under test
case $bench in
  hhd_bitarray_tb) units="hhd_bitarray hhd_sram_2p hhd_clock_gate" ;;
  hhd_row_tb)      units="hhd_row hhd_sram_2p hhd_clock_gate" ;;
  hhd_slice_hash_tb) units="hhd_slice_hash" ;;
  hhd_weight_tb)   units="hhd_weight" ;;
  hhd_candidates_tb) units="hhd_candidates hhd_clock_gate" ;;
  hhd_recovery_tb) units="hhd_recovery" ;;
  hhd_slice_stats_tb) units="hhd_slice_stats hhd_clock_gate" ;;
  *) echo "FAIL: unknown bench $bench"; exit 1 ;;
esac
sources=()
for unit in $units; do
  sources+=("$rtl/$unit.sv")
done

# Take the clock gate model from the kit at run time
mkdir -p "$work"
for file in "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: kit model $file not found"
    exit 1
  fi
done
awk '/^module ICGx1_ASAP7_75t_R/,/^endmodule/' "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' > "$work/icg_cell.v"
awk '/^primitive altos_latch \(/,/^endprimitive/' "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" >> "$work/icg_cell.v"
if ! grep -q "^endprimitive" "$work/icg_cell.v"; then
  echo "FAIL: clock gate model not extracted"
  exit 1
fi

echo "run_unit: building $bench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --x-assign unique --x-initial unique \
  --top-module "$bench" -Mdir "$work/obj" -o "$bench" \
  "$root/tests/units/$bench.sv" "${sources[@]}" "$root/models/fakeregfile_128x64.v" "$work/icg_cell.v" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL: $bench did not build"; exit 1; }

echo "run_unit: running $bench with seed $seed"
set +e
"$work/obj/$bench" +verilator+rand+reset+2 +verilator+seed+"$seed" | tee "$work/run.log"
status=${PIPESTATUS[0]}
set -e
if [ "$status" -ne 0 ] || ! grep -q "^PASS" "$work/run.log"; then
  echo "FAIL: $bench (exit $status)"
  exit 1
fi
