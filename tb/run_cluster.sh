#!/bin/sh
# Cluster testbench runs

set -u
cd "$(dirname "$0")/.."

build=build/tb_cluster
period=0.714
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build/logs"

# Model the kit cells that the RTL instantiates. Clock gates, selects, buffers
# and inverters get plain functional models, because the kit's clock gate
# model, with its table latch and timing wires, makes every clock edge about
# three times as costly to simulate. Any other cell comes from the kit.
cells="$build/kit_cells.v"
: > "$cells"
for cell in $(grep -ho '[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' rtl/*.sv | sort -u); do
  case "$cell" in
    ICGx*)
      printf '%s\n' "module $cell (output GCLK, input ENA, input SE, input CLK);" \
        "  reg open;" \
        "  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;" \
        "  assign GCLK = CLK & open;" "endmodule" >> "$cells" ;;
    AO222x*)
      printf '%s\n' "module $cell (output Y, input A1, A2, B1, B2, C1, C2);" \
        "  assign Y = (A1 & A2) | (B1 & B2) | (C1 & C2);" "endmodule" >> "$cells" ;;
    AO22x*)
      printf '%s\n' "module $cell (output Y, input A1, A2, B1, B2);" \
        "  assign Y = (A1 & A2) | (B1 & B2);" "endmodule" >> "$cells" ;;
    INVx*)
      printf '%s\n' "module $cell (output Y, input A);" "  assign Y = ~A;" "endmodule" >> "$cells" ;;
    BUFx*)
      printf '%s\n' "module $cell (output Y, input A);" "  assign Y = A;" "endmodule" >> "$cells" ;;
    *)
      rvt="${cell%_ASAP7_75t_*}_ASAP7_75t_R"
      source=$(grep -l "^module $rvt " "$kit"/*.v 2>/dev/null | head -n 1)
      if [ -z "$source" ]; then
        echo "FAIL no model of $cell in $kit"
        echo "0 passed, 1 failed"
        exit 1
      fi
      awk -v name="$rvt" '$1 == "module" && $2 == name { keep = 1 } keep { print } /^endmodule/ { keep = 0 }' \
        "$source" | sed "s/^module $rvt /module $cell /" >> "$cells" ;;
  esac
done
for primitive in $(grep -o 'altos_[a-z0-9_]*' "$cells" | sort -u); do
  awk -v name="$primitive" '$1 == "primitive" && $2 == name { keep = 1 } keep { print } /^endprimitive/ { keep = 0 }' \
    "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" >> "$cells"
done

# Build once, with random initial values available to every run
echo "building the cluster testbench in $build"
if ! verilator --binary --timing --no-stop-fail -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-assign unique --x-initial unique --timescale 1ns/1ps --threads 1 -j 4 \
    --top-module hhd_cluster_tb -f tb/hhd_cluster_tb.f "$cells" \
    -Mdir "$build/obj" -o hhd_cluster_tb > "$build/logs/build.log" 2>&1; then
  tail -n 30 "$build/logs/build.log"
  echo "FAIL build"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run each entry from a random start state; the period goes last, as in sign-off
passed=0
failed=0
total_start=$(date +%s.%N)
runs=${1:-}
while IFS= read -r plusargs; do
  case "$plusargs" in
    ''|'#'*) continue ;;
  esac
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  if [ -n "$runs" ] && ! echo "$name" | grep -q -e "$runs"; then
    continue
  fi
  log="$build/logs/$(echo "$name" | tr '=,' '-_').log"
  seed=$(echo "$name" | cksum | cut -d' ' -f1)
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/hhd_cluster_tb" +verilator+error+limit+1000 \
    +verilator+rand+reset+2 +verilator+seed+$((seed % 10000 + 1)) \
    $plusargs +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e "^- " -e "^-Info" "$log" | tail -n 1)
  figure=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-32s %5.1f s %s\n' "$name" "$seconds" "$figure"
  else
    failed=$((failed + 1))
    printf 'FAIL %-32s %5.1f s (%s)\n' "$name" "$seconds" "$log"
    grep -m 3 '%Error' "$log"
  fi
done <<'RUNS'
+test=workload
+test=settings +seed=1
+test=parity +seed=2
+test=resets +seed=3
+test=reset_sweep +seed=4
+test=modes +seed=5
+test=tables +seed=6
+test=lock_lost +seed=7
+test=scan_traffic +seed=8
RUNS

total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'runs took %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
