#!/bin/bash
# Continuous integration steps
#
# Runs the function checks of both levels, the tile's flow through placement
# with its own checks, and the early constraint checks of both levels, side by
# side. Each step writes a log under build/ci/; the script fails if any fails.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
log_dir=build/ci

# Run one step in the background
declare -A step_pid
start_step() {
  local name=$1
  shift
  echo "ci: start $name"
  ( "$@" ) >"$log_dir/$name.log" 2>&1 &
  step_pid[$name]=$!
}

# Check the model first, because every case comes from it
echo "ci: model self-checks"
python3 model/test_model.py || exit 1

# Check that the committed cases are what the model writes
echo "ci: regenerate the cases and compare"
python3 model/gen_cases.py --out build/ci/cases >/dev/null || exit 1
diff -rq tests/cases build/ci/cases || { echo "ci: tests/cases differ from the model"; exit 1; }

start_step four_state make four-state
start_step tile_function signoff run signoff/dpa_tile.toml -j 2 --only lock,design,bench,coverage,mutants --out build/ci/tile_function
start_step top_function signoff run signoff/dpa_top.toml -j 8 --only lock,design,bench,coverage,mutants --out build/ci/top_function
start_step flow bash -c 'make tile-place && make tile-targets && make tile-early && make tile-abstract-placed \
  && make top-synth TOP_ORFS_ARGS=TILE_ABSTRACT=$PWD/build/dpa_tile/abstract_placed && make top-early-synth TILE_VIEWS=build/dpa_tile/abstract_placed'

failed=0
for name in "${!step_pid[@]}"; do
  if wait "${step_pid[$name]}"; then
    echo "ci: pass $name"
  else
    echo "ci: FAIL $name (log follows)"
    tail -40 "$log_dir/$name.log"
    failed=$((failed + 1))
  fi
done

# Print the verdict lines of the sign-off runs
grep -h "^SIGNOFF" "$log_dir"/*.log || true
echo "ci: $(( ${#step_pid[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
