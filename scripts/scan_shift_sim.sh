#!/usr/bin/env bash
# Scan shift simulation of a scan-stitched netlist

set -u

usage="usage: scripts/scan_shift_sim.sh -t TOP [-c CLOCKS] [-e LENGTHS] [-m MARGIN] [-s icarus|verilator] [-o OUTDIR] NETLIST..."
top=""
clocks=""
expected=""
margin=64
simulator=icarus
out_dir=build/checks/scan_shift
while getopts "t:c:e:m:s:o:h" option; do
  case $option in
    t) top=$OPTARG ;;
    c) clocks=$OPTARG ;;
    e) expected=$OPTARG ;;
    m) margin=$OPTARG ;;
    s) simulator=$OPTARG ;;
    o) out_dir=$OPTARG ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
netlists=("$@")

root=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
models=$platform/verilog/stdcell
liberty=$platform/lib/NLDM
time_limit=${SCAN_SHIFT_TIMEOUT:-7200}
source "$root/scripts/netlist_models.sh"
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
case $simulator in
  icarus) tools="iverilog vvp" ;;
  verilator) tools="verilator yosys make" ;;
  *) tools=""; report 1 "simulator '$simulator' is icarus or verilator" ;;
esac
for tool in $tools python3 timeout; do
  command -v $tool > /dev/null
  report $? "tool $tool found"
done
ls "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_TT_*.v > /dev/null 2>&1
report $? "cell models in $models"
if [ "$simulator" = verilator ]; then
  liberty_files "$liberty" > /dev/null
  report $? "Liberty files in $liberty"
fi
[ "$failures" -eq 0 ] || finish
rm -rf "$out_dir"
mkdir -p "$out_dir"

# Write the wrapper from the top's ports and trace the chains
[ -n "$clocks" ] || clocks=$(grep -ohwE 'clk|pclk' "${netlists[@]}" | sort -u | paste -sd, -)
echo "scan_shift: wrapper for $top, clocks $clocks"
python3 "$root/scripts/scan_shift_dut.py" "$top" "$clocks" "$out_dir/scan_shift_dut.svh" "$out_dir/physical_cells.v" \
  "${netlists[@]}" --models "$models" > "$out_dir/wrapper.txt"
report $? "wrapper written to $out_dir/scan_shift_dut.svh"
[ "$failures" -eq 0 ] || finish
chains=$(awk '/^chains/ {print $2}' "$out_dir/wrapper.txt")
grep '^chain ' "$out_dir/wrapper.txt" | sed 's/^/scan_shift: traced /'

# Take the expected lengths and polarities from the trace unless given
# A broken chain is still simulated, so that the bench shows what its output carries.
traced=$(awk '/^chain [0-9]+ length/ {print $4}' "$out_dir/wrapper.txt" | paste -sd, -)
broken=$(grep -c '^chain [0-9]* broken' "$out_dir/wrapper.txt")
report "$broken" "every chain traced from scan_out back to its own scan_in ($broken broken)"
if [ -z "$expected" ] && [ "$broken" -eq 0 ]; then
  expected=$traced
fi
plusargs=()
index=0
for length in ${expected//,/ }; do
  plusargs+=("+length$index=$length")
  index=$((index + 1))
done
while read -r chain inverting; do
  plusargs+=("+inverting$chain=$inverting")
done < <(awk '/^chain [0-9]+ length/ {print $2, $6}' "$out_dir/wrapper.txt")

# Bound the shift by the longest chain, traced or given
# Fall back to every scan flop in the netlists when a trace breaks, so that
# the bench still measures the chains that the trace could not follow.
longest=$(awk '/^chain [0-9]+ length/ {print $4}' "$out_dir/wrapper.txt" | sort -n | tail -1)
longest=${longest:-0}
if [ "$broken" -gt 0 ]; then
  longest=$(grep -ohE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL)\b' "${netlists[@]}" | wc -l)
fi
for length in ${expected//,/ }; do
  [ "$length" -gt "$longest" ] && longest=$length
done
report $([ "$longest" -gt 0 ]; echo $?) "longest chain at most $longest flops"
cycles=$((longest + margin))
echo "scan_shift: $chains chains, $cycles shift cycles (longest chain $longest flops, margin $margin)"
defines=(-DSCAN_CHAINS="$chains" -DSCAN_CYCLES="$cycles" -DSCAN_MARGIN="$margin")

if [ "$simulator" = icarus ]; then

  # Copy the cell models for each threshold voltage
  # Give the flops 10 ps from clock to output. The models have no delay, and a
  # flop behind a deeper clock branch could otherwise take its neighbour's new
  # value in the same time step.
  mkdir -p "$out_dir/cells"
  for model in "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_TT_*.v; do
    for flavour in R L SL; do
      copy=$out_dir/cells/$(basename "$model" .v)_$flavour.v
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
          -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #0.01 (\2,/' "$model" > "$copy"
    done
  done
  report 0 "cell models copied for R, L and SL to $out_dir/cells"

  # Compile
  start=$SECONDS
  iverilog -g2012 -o "$out_dir/scan_shift.vvp" -s scan_shift_tb -I "$out_dir" "${defines[@]}" \
    "$out_dir"/cells/*.v "$out_dir/physical_cells.v" "${netlists[@]}" "$root/tb/scan_shift_tb.sv" \
    > "$out_dir/compile.log" 2>&1
  status=$?
  grep -E ': error|Unknown module' "$out_dir/compile.log" | head -20
  report $status "netlist compiles with the cell models in $((SECONDS - start)) s (log $out_dir/compile.log)"
  [ "$status" -eq 0 ] || finish
  run=(vvp -n "$out_dir/scan_shift.vvp")

else

  # Build the cell models from the kit's Liberty
  start=$SECONDS
  write_cell_models "$liberty" "$out_dir/cells.v" "$out_dir/cells.log" $(sed -n 's/^cells //p' "$out_dir/wrapper.txt")
  report $? "cell models written from Liberty to $out_dir/cells.v"

  # Compile
  verilator --binary "${netlist_verilator_flags[@]}" -j 1 --top-module scan_shift_tb -Mdir "$out_dir/verilator" -o scan_shift \
    -I"$out_dir" "${defines[@]}" \
    "$out_dir/cells.v" "$out_dir/physical_cells.v" "${netlists[@]}" "$root/tb/scan_shift_tb.sv" \
    > "$out_dir/compile.log" 2>&1
  status=$?
  grep -E '%Error|error:' "$out_dir/compile.log" | head -20
  report $status "netlist compiles with Verilator in $((SECONDS - start)) s (log $out_dir/compile.log)"
  [ "$status" -eq 0 ] || finish
  run=("$out_dir/verilator/scan_shift")

fi

# Shift
start=$SECONDS
timeout "$time_limit" "${run[@]}" "${plusargs[@]}" > "$out_dir/shift.log" 2>&1
status=$?
grep '^scan_shift:' "$out_dir/shift.log"
report $status "simulation ended normally in $((SECONDS - start)) s (exit $status, log $out_dir/shift.log)"
grep -q '^scan_shift: PASS$' "$out_dir/shift.log"
report $? "every chain shifts its pattern through"
finish
