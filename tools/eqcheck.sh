#!/usr/bin/env bash
# Layout netlist against RTL

set -u

level=""
top=""
results=""
rtl_list=""
design=""
libs=""
stages="3_place 4_clock 5_route 6_final"
constant="scan_en=0"
drop="scan_out"
budget=900
memory=8
threads=4
alter=0
name=eqcheck
say() { echo "$name: $*"; }

# Every way of not reaching a verdict counts as no answer
fail() {
  say "FAIL: $*"
  exit 2
}

# Read the options
while [ $# -gt 0 ]; do
  [ "$1" = --alter ] || [ $# -ge 2 ] || fail "$1 needs a value"
  case $1 in
    --level) level=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --results) results=$2; shift 2 ;;
    --rtl) rtl_list=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --libs) libs=$2; shift 2 ;;
    --stages) stages=$2; shift 2 ;;
    --constant) constant=$2; shift 2 ;;
    --drop) drop=$2; shift 2 ;;
    --budget) budget=$2; shift 2 ;;
    --memory) memory=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --alter) alter=1; shift ;;
    *) fail "unknown option $1" ;;
  esac
done

name="eqcheck-$level"

for option in level top results rtl_list design libs; do
  [ -n "${!option}" ] || fail "--${option/_list/} is missing"
done
for file in "$rtl_list" "$design" $libs; do
  [ -f "$file" ] || fail "no file $file"
done
[ -d "$results/stages" ] || fail "no synthesis stages in $results/stages, so synthesize again"

# Take the last stage in flow order, unless it is older than the one before
stage=""
for candidate in $stages; do
  if [ -f "$results/$candidate.odb" ] && { [ -z "$stage" ] || ! [ "$results/$candidate.odb" -ot "$results/$stage.odb" ]; }; then
    stage=$candidate
  fi
done
[ -n "$stage" ] || fail "no stage database ($stages) in $results"
say "netlist of $results/$stage.odb"

# Work on the real path, with every input one folder below, because the
# checker refuses symbolic links in paths and inputs in its own folder
work=$(readlink -f build)/eqcheck/$level
[ $alter -eq 1 ] && work=${work}_altered
rm -rf "$work"
mkdir -p "$work/in"
say "working in $work"

# Write the stage netlist, and the copy to compare without scan outputs
env NETLIST_DB="$(readlink -f "$results/$stage.odb")" NETLIST_OUT="$work/$stage.v" \
  NETLIST_COPY="$work/in/netlist.v" NETLIST_DROP_PORTS="$drop*" \
  laypnr -threads "$threads" -no_splash -exit -log "$work/netlist.log" scripts/write_netlist.tcl > /dev/null 2>&1 \
  || { tail -n 20 "$work/netlist.log"; fail "the netlist was not written"; }
grep '^write_netlist:' "$work/netlist.log" | sed "s/^write_netlist:/$name:/"

# Turn one gate into another with the same pins, for the failure case
if [ $alter -eq 1 ]; then
  gate=$(grep -m 1 -o '^ *AND2x2_ASAP7_75t_R [^ ]*' "$work/in/netlist.v" | awk '{print $2}')
  [ -n "$gate" ] || fail "no AND2x2_ASAP7_75t_R gate to alter"
  sed -i "0,/^\( *\)AND2x2_ASAP7_75t_R /s//\1OR2x2_ASAP7_75t_R /" "$work/in/netlist.v"
  say "altered: gate $gate is now OR2x2_ASAP7_75t_R"
fi

# Write the reference from the RTL, without the scan outputs
sources=$(grep -v '^ *\(#\|$\)' "$rtl_list")
lib_options=""
for lib in $libs; do
  lib_options="$lib_options --lib $lib"
done
say "reference from $(echo $sources | wc -w) RTL files"
gatesyn ref --top "$top" $lib_options --remove-port "$drop" --findings "$work/in/reference.findings" \
  --threads "$threads" -o "$work/in/reference.v" $sources > "$work/reference.log" 2>&1 \
  || { tail -n 20 "$work/reference.log"; fail "the reference was not written"; }

# Count the findings other than names in use, and show those that are no warning
findings="$work/in/reference.findings"
counts=$(grep -v '^\(wire\|memory\|module\|file\|box\) ' "$findings" | cut -d' ' -f1 | sort | uniq -c | awk '{printf "%s%d %s", (NR > 1 ? ", " : ""), $1, $2}')
say "reference findings: ${counts:-none} (in $findings)"
grep -v '^\(wire\|memory\|module\|file\|box\|warning\) ' "$findings" | head -n 10 | sed 's/^/    /'

# Copy the synthesis stages as hints
cp -r "$results/stages" "$work/in/stages"

# List the clock ports of the design description
clocks=$(python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$design") \
  || fail "no clocks in $design"
say "clocks: $clocks"

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: $top"
  echo "verilog_design2_top: $top"
  echo "liberty_files: [$(echo $libs | sed 's/ /, /g')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(echo $clocks | sed 's/ /, /g')]"
  echo "constants: {${constant/=/: }}"
  echo "hints: ['in/stages']"
  [ $(echo $clocks | wc -w) -gt 1 ] && echo "control_rule: off"
  echo "report_json: report.json"
  echo "log_file: check.log"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "budget_rss_gb: $memory"
} > "$work/job.yaml"

# Run the check
say "checking, with a budget of $budget s and $memory GB"
cd "$work" || fail "no folder $work"
/usr/bin/time -f '%e s, %M kB' -o time.txt eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -o 'Verdict: .*' run.log | sed "s/^/$name: /"
[ -f report.json ] && python3 - <<'EOF' | sed "s/^/$name: /"
import json
report = json.load(open("report.json"))
resources = report.get("resources") or {}
print(f"wall {resources.get('wall_s', 0):.1f} s, cpu {resources.get('cpu_s', 0):.1f} s, "
      f"peak {resources.get('peak_rss_mb', 0)} MB")
for assumption in report.get("assumes") or []:
    print(f"assumes {assumption}")
EOF

case $status in
  0) say "pass: $stage equals the RTL"; exit 0 ;;
  1) say "FAIL: $stage differs from the RTL (details in $work/check.log)"; exit 1 ;;
  *) fail "no verdict, exit $status (details in $work/run.log)" ;;
esac
