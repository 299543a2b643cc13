#!/usr/bin/env bash
# Sustained workload on the routed netlists

set -u

usage="usage: scripts/workload_netlist.sh [-d CASES] [-r RUN] [-o OUTDIR] [-j JOBS] [-b BENCH] TOP_NETLIST TILE_NETLIST"
cases_dir=""
run_name=workload
out_dir=build/workload_netlist
jobs=2
bench=""
while getopts "d:r:o:j:b:h" option; do
  case $option in
    d) cases_dir=$OPTARG ;;
    r) run_name=$OPTARG ;;
    o) out_dir=$OPTARG ;;
    j) jobs=$OPTARG ;;
    b) bench=$OPTARG ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

root=$(cd "$(dirname "$0")/.." && pwd)
cases_dir=${cases_dir:-$root/tests/cases}
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
bench=${bench:-$root/tb/dpa_top_tb.sv}
build_limit=${WORKLOAD_NETLIST_BUILD_TIMEOUT:-5400}
run_limit=${WORKLOAD_NETLIST_TIMEOUT:-1800}
source "$root/scripts/netlist_models.sh"
failures=0
checks=0

report() {
  checks=$((checks + 1))
  if [ "$1" -eq 0 ]; then
    echo "workload_netlist: pass  $2"
  else
    echo "workload_netlist: FAIL  $2"
    failures=$((failures + 1))
  fi
}

finish() {
  echo "workload_netlist: $checks checks, $failures failed"
  [ "$failures" -eq 0 ] && [ "$checks" -gt 0 ]
  exit $?
}

# Run a command under a time limit and print the elapsed time every minute
# The peak memory of the largest process goes to LOG.memory.
run_watched() {
  local label=$1
  local limit=$2
  local log=$3
  shift 3
  local start=$SECONDS
  local next=60
  local job
  /usr/bin/time -f '%M' -o "$log.memory" timeout "$limit" "$@" > "$log" 2>&1 &
  job=$!
  while kill -0 "$job" 2> /dev/null; do
    sleep 5
    if [ $((SECONDS - start)) -ge "$next" ]; then
      echo "workload_netlist: $label, $((SECONDS - start)) s"
      next=$((next + 60))
    fi
  done
  wait "$job"
}

# Make a path absolute without resolving links
# Links are kept, because build/ is a link whose target lies outside the project.
absolute_path() {
  local path=$1
  [[ $path = /* ]] || path=$PWD/$path
  realpath -s -m -- "$path"
}

# Give a path from the project's root, or in full if it lies outside the project
project_path() {
  local path
  [ -n "$1" ] || return 0
  path=$(absolute_path "$1")
  case $path in
    "$root") echo . ;;
    "$root"/*) echo "${path#"$root"/}" ;;
    *) echo "$path" ;;
  esac
}

peak_memory() {
  local kilobytes
  kilobytes=$(tail -n 1 "$1.memory" 2> /dev/null)
  case $kilobytes in
    ''|*[!0-9]*) echo "memory unknown" ;;
    *) echo "largest process $((kilobytes / 1024)) MB" ;;
  esac
}

# Check the inputs and tools
[ $# -eq 2 ]
report $? "top and tile netlists given ($# given)"
top_netlist=${1:-}
tile_netlist=${2:-}
for file in "$top_netlist" "$tile_netlist" "$bench" "$cases_dir"/workload_{desc,ops,res}.hex; do
  [ -n "$file" ] && [ -r "$file" ] && [ -s "$file" ]
  report $? "file $(project_path "$file") readable"
done
for tool in verilator yosys make python3 timeout sha1sum /usr/bin/time; do
  command -v $tool > /dev/null
  report $? "tool $tool found"
done
liberty_files "$liberty" > /dev/null
report $? "Liberty files in $liberty"
[ "$failures" -eq 0 ] || finish
top_netlist=$(absolute_path "$top_netlist")
tile_netlist=$(absolute_path "$tile_netlist")
cases_dir=$(absolute_path "$cases_dir")
mkdir -p "$out_dir"
out_dir=$(absolute_path "$out_dir")
build_dir=$out_dir/build
run_dir=$out_dir/run/$run_name
mkdir -p "$build_dir"

# Compile a copy of the bench, so that the build stamp covers the text compiled
cp "$bench" "$build_dir/dpa_top_tb.sv"
bench=$build_dir/dpa_top_tb.sv

# List the modules and cells of both netlists
echo "workload_netlist: reading $(project_path "$top_netlist")"
echo "workload_netlist: reading $(project_path "$tile_netlist")"
python3 "$root/scripts/netlist_cells.py" "$build_dir/physical_cells.v" "$top_netlist" "$tile_netlist" \
  > "$build_dir/cells.txt"
report $? "modules and cells listed in $(project_path "$build_dir/cells.txt")"
[ "$failures" -eq 0 ] || finish
grep -qE '^\s*module\s+dpa_top\b' "$top_netlist"
report $? "dpa_top defined by the top netlist"
grep -qE '^\s*module\s+dpa_tile\b' "$tile_netlist" && ! grep -qE '^\s*module\s+dpa_tile\b' "$top_netlist"
report $? "dpa_tile defined by the tile netlist alone"
tiles=$(awk '$1 == "instances" && $2 == "dpa_tile" {print $3}' "$build_dir/cells.txt")
[ "${tiles:-0}" -eq 16 ]
report $? "top netlist places ${tiles:-no} copies of dpa_tile, expected 16"

# Hold the netlist's ports to the bench's connections
netlist_ports=$(awk '$1 == "module" && $2 == "dpa_top" {for (i = 3; i <= NF; i++) print $i}' "$build_dir/cells.txt" | sort)
bench_ports=$(sed -n '/^\s*dpa_top dut (/,/);/p' "$bench" | grep -oE '^\s*\.\w+' | tr -d ' .' | sort)
[ -n "$netlist_ports" ] && [ "$netlist_ports" = "$bench_ports" ]
report $? "bench connects each of the $(echo $netlist_ports | wc -w) ports of the netlist's dpa_top"
[ "$(grep -cE '\bscan_en\s*(<?=)' "$bench")" -eq 1 ] && grep -qE "^\s*logic\s+scan_en\s*=\s*1'b0;" "$bench"
report $? "bench holds scan_en low"
[ "$failures" -eq 0 ] || finish

# Write the cell models from the kit's Liberty
write_cell_models "$liberty" "$build_dir/cells.v" "$build_dir/cells.log" $(sed -n 's/^cells //p' "$build_dir/cells.txt")
report $? "cell models written from Liberty to $(project_path "$build_dir/cells.v")"
[ "$failures" -eq 0 ] || finish

# Compile, unless the last build had the same inputs
binary=$build_dir/verilator/workload
stamp=$( {
  verilator --version
  echo "${netlist_verilator_flags[*]}"
  sha1sum "$build_dir/cells.v" "$build_dir/physical_cells.v" "$top_netlist" "$tile_netlist" "$bench" | cut -d ' ' -f 1
} | sha1sum | cut -d ' ' -f 1)
if [ -x "$binary" ] && [ "$(cat "$build_dir/inputs.sha1" 2> /dev/null)" = "$stamp" ]; then
  echo "workload_netlist: reusing $(project_path "$binary"), built from the same netlists, models and bench"
else
  [ -x "$binary" ] && echo "workload_netlist: netlists, models or bench changed since the last build"
  rm -rf "$build_dir/verilator" "$build_dir/inputs.sha1"

  # Verilate, then compile the C++ once Verilator has exited
  # Verilator holds its memory, about 5 GB here, while its own build step runs, so the steps run apart.
  echo "workload_netlist: verilating, limit $build_limit s (log $(project_path "$build_dir/verilate.log"))"
  start=$SECONDS
  run_watched verilating "$build_limit" "$build_dir/verilate.log" \
    verilator "${netlist_verilator_flags[@]}" --main --exe -j "$jobs" --top-module dpa_top_tb \
    -Mdir "$build_dir/verilator" -o workload \
    "$build_dir/cells.v" "$build_dir/physical_cells.v" "$top_netlist" "$tile_netlist" "$bench"
  status=$?
  grep -E '%Error' "$build_dir/verilate.log" | head -20
  [ "$status" -eq 124 ] && echo "workload_netlist: Verilator stopped at the limit of $build_limit s"
  report $status "netlists verilated in $((SECONDS - start)) s, $(peak_memory "$build_dir/verilate.log") (exit $status)"
  [ "$status" -eq 0 ] || finish
  remaining=$((build_limit - (SECONDS - start)))
  [ "$remaining" -gt 0 ] || remaining=1
  echo "workload_netlist: compiling the model, $jobs jobs, limit $remaining s (log $(project_path "$build_dir/compile.log"))"
  start=$SECONDS
  run_watched compiling "$remaining" "$build_dir/compile.log" make -C "$build_dir/verilator" -f Vdpa_top_tb.mk -j "$jobs"
  status=$?
  grep -E 'error:' "$build_dir/compile.log" | head -20
  [ "$status" -eq 124 ] && echo "workload_netlist: compile stopped at the limit of $remaining s"
  [ "$status" -eq 0 ] && [ -x "$binary" ]
  report $? "model compiled in $((SECONDS - start)) s, $(peak_memory "$build_dir/compile.log") (exit $status)"
  [ "$failures" -eq 0 ] || finish
  echo "$stamp" > "$build_dir/inputs.sha1"
fi

# Run the workload from a directory whose tests/cases holds the cases
rm -rf "$run_dir"
mkdir -p "$run_dir/tests"
ln -s "$cases_dir" "$run_dir/tests/cases"
log=$run_dir/simulation.log
echo "workload_netlist: running +test=workload on the cases in $(project_path "$cases_dir"), limit $run_limit s (log $(project_path "$log"))"
start=$SECONDS
(cd "$run_dir" && run_watched simulating "$run_limit" "$log" "$binary" +test=workload +period_ns=1)
status=$?
grep -E 'resets released|started workload|complete in cycle|first beat|test workload done|MISMATCH|^BENCH' "$log" \
  | sed 's/^ */workload_netlist: bench /'
[ "$status" -eq 124 ] && echo "workload_netlist: simulation stopped at the limit of $run_limit s"
report $status "simulation ended in $((SECONDS - start)) s, $(peak_memory "$log") (exit $status)"

# Judge the bench's output
figure=$(awk '$1 == "FIGURE" && $2 == "job_cycles" {print $3}' "$log" | tail -n 1)
[ -n "$figure" ]
report $? "bench printed FIGURE job_cycles"
expected=$(grep -cE '^[0-9a-fA-F]+$' "$cases_dir/workload_res.hex")
checked=$(sed -nE 's/.* test workload done: .*, ([0-9]+) results checked, .*/\1/p' "$log" | tail -n 1)
[ -n "$checked" ] && [ "$checked" -eq "$expected" ]
report $? "${checked:-no} result beats checked of the $expected in workload_res.hex"
mismatches=$(grep -c 'MISMATCH' "$log")
[ "$mismatches" -eq 0 ]
report $? "mismatches against the expected results: $mismatches"
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
[ "$verdict" = "BENCH PASS" ]
report $? "bench verdict ${verdict:-missing}"

# Give the figure and the count
[ -n "$figure" ] && echo "FIGURE job_cycles $figure"
echo "workload_netlist: ${checked:-0} result beats ($((2 * ${checked:-0})) FP32 results) checked against $(project_path "$cases_dir"), $mismatches mismatches"
finish
