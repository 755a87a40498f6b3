#!/usr/bin/env bash
# Four-state run of one level

set -u
cd "$(dirname "$0")/../.."

usage="usage: run.sh NAME FILES [--drop RTL REGISTER] [--expect SIGNAL] PLUSARG..."
name=${1:?$usage}
files=${2:?$usage}
shift 2
drop_file=
drop_register=
expect=
while [ $# -gt 0 ]; do
  case $1 in
    --drop) drop_file=${2:?$usage}; drop_register=${3:?$usage}; shift 3 ;;
    --expect) expect=${2:?$usage}; shift 2 ;;
    *) break ;;
  esac
done
out=build/four_state/$name
log=$out/simulation.log
limit=${FOUR_STATE_LIMIT:-20}
mkdir -p "$out"

if [ -z "${FOUR_STATE_SIM_CMD:-}" ]; then
  echo "$name: FOUR_STATE_SIM_CMD is not set, run through make"
  exit 2
fi

# Take the models of the kit cells that the RTL names
cells=$(grep -ho '[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' rtl/*.sv | sort -u)
if ! scripts/kit_cells.sh "$out/kit_cells.v" $cells > "$out/kit_cells.log" 2>&1; then
  cat "$out/kit_cells.log"
  echo "$name: kit cell models not written"
  exit 2
fi

# Drop the reset of one register in a copy of its RTL file
if [ -n "$drop_file" ]; then
  copy=$out/$(basename "$drop_file")
  line=$(grep -n -m 1 -E "^[[:space:]]*$drop_register <= 1'b0;" "$drop_file" | cut -d: -f1)
  branch=$(head -n "${line:-1}" "$drop_file" | grep -E 'if \(' | tail -n 1)
  if [ -z "$line" ] || ! echo "$branch" | grep -qE '\(!.*rst.*_n\)'; then
    echo "$name: no reset of $drop_register found in $drop_file"
    exit 2
  fi
  sed "${line}d" "$drop_file" > "$copy"
  sed "s|^$drop_file\$|$copy|" "$files" > "$out/files.f"
  if ! grep -qx "$copy" "$out/files.f"; then
    echo "$name: $drop_file is not in $files"
    exit 2
  fi
  echo "$name: $copy without line $line, '$(sed -n "${line}p" "$drop_file" | sed 's/^ *//')'"
  files=$out/files.f
fi

# Run with a time limit, showing the bench's progress
echo "$name: $FOUR_STATE_SIM_CMD $files $out/kit_cells.v $*"
start=$(date +%s.%N)
# shellcheck disable=SC2086
timeout "$limit" $FOUR_STATE_SIM_CMD "$files" "$out/kit_cells.v" "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
last=$(tail -n 1 "$log")

if [ "$status" -eq 124 ]; then
  echo "$name: no verdict within $limit s"
  exit 2
fi
if [ -z "$expect" ]; then
  if [ "$status" -eq 0 ] && [ "$last" = "FOUR-STATE PASS" ]; then
    echo "$name: passed in $seconds s"
    exit 0
  fi
  if [ "$status" -ne 0 ] && grep -qx "FOUR-STATE FAIL" "$log"; then
    echo "$name: FAILED in $seconds s (log in $log)"
    exit 1
  fi
  echo "$name: no verdict, exit $status (log in $log)"
  exit 2
fi

# A bad input must end in a failure that names the signal
if [ "$status" -ne 0 ] && grep -qx "FOUR-STATE FAIL" "$log" && grep -qF "$expect is unknown" "$log"; then
  echo "$name: failed as it must, on $expect, in $seconds s"
  exit 0
fi
echo "$name: the check did not fail on $expect, exit $status (log in $log)"
exit 1
