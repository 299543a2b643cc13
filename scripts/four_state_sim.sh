#!/usr/bin/env bash
# Four-state simulation of the RTL

set -u

usage="usage: scripts/four_state_sim.sh [-l top|tile|both] [-p PATCH] [-o OUTDIR] [-s SEED]"
levels="top tile"
patch_file=""
out_dir=""
seed=1
while getopts "l:p:o:s:h" option; do
  case $option in
    l) levels=$([ "$OPTARG" = both ] && echo "top tile" || echo "$OPTARG") ;;
    p) patch_file=$OPTARG ;;
    o) out_dir=$OPTARG ;;
    s) seed=$OPTARG ;;
    *) echo "$usage"; exit 2 ;;
  esac
done

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out_dir=${out_dir:-build/checks/four_state}
icg_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
time_limit=${FOUR_STATE_TIMEOUT:-1800}
failures=0
checks=0

report() {
  checks=$((checks + 1))
  if [ "$1" -eq 0 ]; then
    echo "four_state: pass  $2"
  else
    echo "four_state: FAIL  $2"
    failures=$((failures + 1))
  fi
}

finish() {
  echo "four_state: $checks checks, $failures failed"
  [ "$failures" -eq 0 ] && [ "$checks" -gt 0 ]
  exit $?
}

# Check the tools and the clock-gate model
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null
  report $? "tool $tool found"
done
[ -f "$icg_model" ]
report $? "clock-gate model $icg_model"
[ "$failures" -eq 0 ] || finish

# Copy the RTL and apply a patch, if one is given
rm -rf "$out_dir"
mkdir -p "$out_dir"
rtl_dir=rtl
if [ -n "$patch_file" ]; then
  rtl_dir=$out_dir/rtl
  cp -r rtl "$rtl_dir"
  patch -s -p1 -d "$out_dir" < "$patch_file" > "$out_dir/patch.log" 2>&1
  report $? "patch $patch_file applied to a copy in $rtl_dir"
  [ "$failures" -eq 0 ] || finish
fi

# List the files of each level, package first
tile_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/dpa_tile.json"))["files"]))')
report $? "tile file list from designs/dpa_tile.json"
top_files="rtl/dpa_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/dpa_pkg.sv$' | tr '\n' ' ')"

for level in $levels; do
  case $level in
    top) files=$top_files ;;
    tile) files=$tile_files ;;
    *) report 1 "unknown level $level"; continue ;;
  esac
  bench=tb/dpa_${level}_xcheck_tb.sv
  files=$(echo $files | sed "s#\brtl/#$rtl_dir/#g")
  log=$out_dir/dpa_${level}.log

  # Compile with Icarus
  echo "four_state: compiling dpa_$level ($(echo $files | wc -w) RTL files)"
  iverilog -g2012 -o "$out_dir/dpa_${level}.vvp" -s dpa_${level}_xcheck_tb \
    $files "$icg_model" "$bench" > "$out_dir/dpa_${level}_compile.log" 2>&1
  status=$?
  grep -E ': (error|syntax error)' "$out_dir/dpa_${level}_compile.log" | head -20
  report $status "dpa_$level parses and elaborates in Icarus (log $out_dir/dpa_${level}_compile.log)"
  if grep -q 'sorry:' "$out_dir/dpa_${level}_compile.log"; then
    echo "four_state: note  Icarus limits, by file and line:"
    grep 'sorry:' "$out_dir/dpa_${level}_compile.log" | sort | uniq -c | sed 's/^/  /' | head -10
  fi
  [ $status -eq 0 ] || continue

  # Simulate
  echo "four_state: simulating dpa_$level, seed $seed"
  timeout "$time_limit" vvp -n "$out_dir/dpa_${level}.vvp" +seed=$seed > "$log" 2>&1
  status=$?
  grep '^four_state:' "$log"
  report $status "dpa_$level simulation ended normally (exit $status, log $log)"
  grep -q "^four_state: PASS dpa_$level\$" "$log"
  report $? "dpa_$level control outputs known after reset"
done

finish
