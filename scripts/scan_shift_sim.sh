#!/usr/bin/env bash
# Scan shift simulation of a scan-stitched netlist

set -u

usage="usage: scripts/scan_shift_sim.sh -t TOP [-c CLOCKS] [-e LENGTHS] [-m MARGIN] [-o OUTDIR] NETLIST..."
top=""
clocks=""
expected=""
margin=64
out_dir=build/checks/scan_shift
while getopts "t:c:e:m:o:h" option; do
  case $option in
    t) top=$OPTARG ;;
    c) clocks=$OPTARG ;;
    e) expected=$OPTARG ;;
    m) margin=$OPTARG ;;
    o) out_dir=$OPTARG ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
netlists=("$@")

root=$(cd "$(dirname "$0")/.." && pwd)
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
time_limit=${SCAN_SHIFT_TIMEOUT:-7200}
failures=0
checks=0

report() {
  checks=$((checks + 1))
  if [ "$1" -eq 0 ]; then
    echo "scan_shift: pass  $2"
  else
    echo "scan_shift: FAIL  $2"
    failures=$((failures + 1))
  fi
}

finish() {
  echo "scan_shift: $checks checks, $failures failed"
  [ "$failures" -eq 0 ] && [ "$checks" -gt 0 ]
  exit $?
}

# Check the inputs
[ -n "$top" ] && [ ${#netlists[@]} -gt 0 ]
report $? "top module '$top' and ${#netlists[@]} netlists given"
for netlist in "${netlists[@]}"; do
  [ -r "$netlist" ]
  report $? "netlist $netlist readable"
done
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null
  report $? "tool $tool found"
done
ls "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_TT_*.v > /dev/null 2>&1
report $? "cell models in $models"
[ "$failures" -eq 0 ] || finish
rm -rf "$out_dir"
mkdir -p "$out_dir/cells"

# Copy the cell models for each threshold voltage
# Give the flops 10 ps from clock to output. The models have no delay, and a
# flop behind a deeper clock branch could otherwise take its neighbour's new
# value in the same time step.
for model in "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_TT_*.v; do
  for flavour in R L SL; do
    copy=$out_dir/cells/$(basename "$model" .v)_$flavour.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #0.01 (\2,/' "$model" > "$copy"
  done
done
report 0 "cell models copied for R, L and SL to $out_dir/cells"

# Write the wrapper from the top's ports
[ -n "$clocks" ] || clocks=$(grep -ohwE 'clk|pclk' "${netlists[@]}" | sort -u | paste -sd, -)
echo "scan_shift: wrapper for $top, clocks $clocks"
python3 "$root/scripts/scan_shift_dut.py" "$top" "$clocks" "$out_dir/scan_shift_dut.svh" "$out_dir/physical_cells.v" \
  "${netlists[@]}" > "$out_dir/wrapper.txt"
report $? "wrapper written to $out_dir/scan_shift_dut.svh"
[ "$failures" -eq 0 ] || finish
chains=$(awk '/^chains/ {print $2}' "$out_dir/wrapper.txt")

# Bound the chain length by the scan flops in all netlists
scan_flops=$(grep -ohE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL)\b' "${netlists[@]}" | wc -l)
report $([ "$scan_flops" -gt 0 ]; echo $?) "$scan_flops scan flops in the netlists"
longest=$scan_flops
if [ -n "$expected" ]; then
  longest=$(echo "${expected//,/ }" | tr ' ' '\n' | sort -n | tail -1)
fi
cycles=$((longest + margin))
echo "scan_shift: $chains chains, $cycles shift cycles (longest chain at most $longest flops, margin $margin)"

# Compile
plusargs=()
index=0
for length in ${expected//,/ }; do
  plusargs+=("+length$index=$length")
  index=$((index + 1))
done
iverilog -g2012 -o "$out_dir/scan_shift.vvp" -s scan_shift_tb -I "$out_dir" \
  -DSCAN_CHAINS="$chains" -DSCAN_CYCLES="$cycles" -DSCAN_MARGIN="$margin" \
  "$out_dir"/cells/*.v "$out_dir/physical_cells.v" "${netlists[@]}" "$root/tb/scan_shift_tb.sv" \
  > "$out_dir/compile.log" 2>&1
status=$?
grep -E ': error|Unknown module' "$out_dir/compile.log" | head -20
report $status "netlist compiles with the cell models (log $out_dir/compile.log)"
[ "$failures" -eq 0 ] || finish

# Shift
timeout "$time_limit" vvp -n "$out_dir/scan_shift.vvp" "${plusargs[@]}" > "$out_dir/shift.log" 2>&1
status=$?
grep '^scan_shift:' "$out_dir/shift.log"
report $status "simulation ended normally (exit $status, log $out_dir/shift.log)"
grep -q '^scan_shift: PASS$' "$out_dir/shift.log"
report $? "every chain shifts its pattern through"
finish
