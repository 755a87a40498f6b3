#!/bin/bash
# Build and run one spine unit testbench in Verilator
set -euo pipefail

bench=${1:?usage: run_spine_unit.sh BENCH [SEED] [RTL_DIR]}
seed=${2:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${3:-$root/rtl}
work=${UNIT_BUILD:-$root/build/units}/$bench

# Pick the sources of the unit under test
case $bench in
  hhd_ingress_tb)
    units="hhd_ingress hhd_clock_root hhd_clock_mux hhd_reset_sync hhd_sync hhd_clock_gate" ;;
  hhd_regport_tb)
    units="hhd_regport hhd_pll_ctrl hhd_clock_root hhd_clock_mux hhd_reset_sync hhd_sync" ;;
  hhd_merge_queue_tb)
    units="hhd_merge hhd_report_queue hhd_sram_2p hhd_clock_gate hhd_reset_sync" ;;
  hhd_window_timer_tb)
    units="hhd_window_timer" ;;
  hhd_sram_clocks_tb)
    units="hhd_bitarray hhd_row hhd_report_queue hhd_sram_2p hhd_clock_gate hhd_reset_sync" ;;
  *) echo "FAIL: unknown bench $bench"; exit 1 ;;
esac
sources=()
for unit in $units; do
  if [ ! -f "$rtl/$unit.sv" ]; then
    echo "FAIL: $rtl/$unit.sv not found"
    exit 1
  fi
  sources+=("$rtl/$unit.sv")
done

# Take the kit cells' models at run time
mkdir -p "$work"
"$root/scripts/kit_cells.sh" "$work/cells.v" ICGx1_ASAP7_75t_L AO222x2_ASAP7_75t_L \
  INVx1_ASAP7_75t_R AO22x1_ASAP7_75t_R || { echo "FAIL: kit models"; exit 1; }

echo "run_spine_unit: building $bench from $rtl"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --x-assign unique --x-initial unique \
  --top-module "$bench" -Mdir "$work/obj" -o "$bench" \
  "$root/tests/units/$bench.sv" "${sources[@]}" "$root/models/fakeregfile_128x64.v" "$root/models/hhd_pll.sv" "$work/cells.v" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL: $bench did not build"; exit 1; }

echo "run_spine_unit: running $bench with seed $seed"
"$work/obj/$bench" +verilator+rand+reset+2 +verilator+seed+"$seed" | tee "$work/run.log"
if ! grep -q "^PASS" "$work/run.log"; then
  echo "FAIL: $bench"
  exit 1
fi
