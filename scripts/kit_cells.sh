#!/usr/bin/env bash
# Kit cell models for simulation
#
# Writes the simulation models of the named ASAP7 cells into OUT, taken from
# the kit's RVT models at run time and renamed to the flavour asked for, since
# the kit ships models of the RVT cells only. The latch primitive that the
# clock gate uses comes along.

set -euo pipefail
out=${1:?usage: kit_cells.sh OUT CELL...}
shift
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

mkdir -p "$(dirname "$out")"
: > "$out"
awk '/^primitive altos_latch \(/,/^endprimitive/' "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" >> "$out"
for cell in "$@"; do
  base=${cell%_ASAP7_75t_*}
  found=no
  for file in "$kit"/asap7sc7p5t_*_RVT_TT_*.v; do
    if grep -Eq "^module ${base}_ASAP7_75t_R[ (]" "$file"; then
      sed -En "/^module ${base}_ASAP7_75t_R[ (]/,/^endmodule/p" "$file" \
        | sed -E "s/^module ${base}_ASAP7_75t_R([ (])/module ${cell}\1/" >> "$out"
      found=yes
      break
    fi
  done
  if [ $found = no ] || ! grep -Eq "^module ${cell}[ (]" "$out"; then
    echo "FAIL: no kit model for $cell"
    exit 1
  fi
done
echo "kit_cells: $# models in $out"
