#!/bin/bash
# Full build and sign-off of both levels
#
# Builds the tile to GDS with its timing ECO, writes its views, builds the top
# to GDS on them with its own timing ECO, runs the sign-off command on both
# levels, then the project's own checks. A failing step is reported and the
# later steps still run where their inputs exist. The script fails if any step
# fails. Each level's sign-off run goes on in the background beside the next
# steps, which read only its inputs.
set -uo pipefail
cd "$(dirname "$0")/.."
log_dir=build/signoff_logs
mkdir -p "$log_dir"
failed=0
passed=0

# Run one step and report it
step() {
  local name=$1
  shift
  echo "signoff: start $name"
  if ( "$@" ) > "$log_dir/$name.log" 2>&1; then
    echo "signoff: pass  $name"
    passed=$((passed + 1))
  else
    echo "signoff: FAIL  $name (log: $log_dir/$name.log)"
    tail -5 "$log_dir/$name.log"
    failed=$((failed + 1))
  fi
}

# Run one step in the background; finish_step waits for it and reports it
declare -A step_pid
start_step() {
  local name=$1
  shift
  echo "signoff: start $name (background)"
  ( "$@" ) > "$log_dir/$name.log" 2>&1 &
  step_pid[$name]=$!
}
finish_step() {
  local name=$1
  if wait "${step_pid[$name]}"; then
    echo "signoff: pass  $name"
    passed=$((passed + 1))
  else
    echo "signoff: FAIL  $name (log: $log_dir/$name.log)"
    tail -5 "$log_dir/$name.log"
    failed=$((failed + 1))
  fi
}

# Build the tile and its timing ECO
# The ECO's result is the signed-off tile, and the top is built on its views.
step tile_build make tile-final
step tile_eco make tile-eco
tile_final=build/dpa_tile/results/asap7/dpa_tile/eco
step tile_views make tile-abstract
start_step tile_signoff taskset -c 0-2 signoff run signoff/dpa_tile.toml -j 3 --record

# Build the top on the tile's views
step top_build bash -c 'make top-place && make top-final TILE_GDS=$PWD/'$tile_final'/6_final.gds'
step top_eco make top-eco TILE_GDS=$PWD/$tile_final/6_final.gds
top_final=build/dpa_top/results/asap7/dpa_top/eco
step top_bumps make top-bumps
# The top's run reads the tile's own sign-off record for its levels and power
# checks, so it starts once the tile's run has ended.
finish_step tile_signoff
start_step top_signoff signoff run signoff/dpa_top.toml -j 9 --record

# Run the project's own checks
step four_state make four-state
step tile_targets make tile-targets
step top_targets make top-targets
step slices make slices SLICE_ODB=$tile_final/6_final.odb
step vt_mix_tile make vt-mix VT_ODB=$tile_final/6_final.odb
step vt_mix_top make vt-mix VT_ODB=$top_final/6_final.odb
step scan_shift_tile make scan-shift-tile SCAN_TILE_NETLIST=$tile_final/6_final.v
step scan_shift_top make scan-shift-top SCAN_TILE_NETLIST=$tile_final/6_final.v
step flat_timing make flat-timing FLAT_TILE_NETLIST=$tile_final/6_final.v \
  FLAT_TILE_SPEF=$tile_final/6_final.spef
step scan_enable_settle make scan-enable-settle
step clock_skew make clock-skew FLAT_TILE_NETLIST=$tile_final/6_final.v \
  FLAT_TILE_SPEF=$tile_final/6_final.spef
step workload_netlist taskset -c 0-1 make workload-netlist WORKLOAD_TILE_NETLIST=$tile_final/6_final.v
finish_step top_signoff

# Collect the hand-off views, which take each level's sign-off parasitics
step handoff make handoff

echo "signoff: $passed passed, $failed failed"
grep -h "^SIGNOFF" "$log_dir"/tile_signoff.log "$log_dir"/top_signoff.log 2>/dev/null
[ "$failed" -eq 0 ]
