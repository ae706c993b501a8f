#!/usr/bin/env bash
# =============================================================================
# ci.sh : steps of the continuous-integration run
# =============================================================================
set -u -o pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# Each step leaves its log and a PASS or FAIL line in the results file
step() {
  local name="$1"
  shift
  local start
  start=$(date +%s)
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "PASS  $name ($(( $(date +%s) - start )) s)" >>"$log_dir/results"
  else
    echo "FAIL  $name ($(( $(date +%s) - start )) s)" >>"$log_dir/results"
  fi
}

# Flow through global placement of the partition, and the top's constraints
flow_steps() {
  step lane_gpl make lane-gpl
  step lane_early signoff run signoff/kkr_lane.toml -j 4 --early build/kkr_lane/3_place_gp.odb --out build/ci/signoff_lane_early
  step floorplan_check make check-floorplan-lane
  step floorplan_check_bad make check-floorplan-bad
  step top_synth make top-synth
  step top_early signoff run signoff/detmold_kkr.toml -j 4 --early build/detmold_kkr/1_synth.v --out build/ci/signoff_top_early
}

# Model, reset simulation, bench, coverage and mutants
function_steps() {
  step model_selfcheck python3 -m unittest -v model.test_model
  step lock signoff lock
  step reset_four_state make reset-sim-lane
  step top_function signoff run signoff/detmold_kkr.toml -j 6 --only lock,design,bench,coverage,mutants --out build/ci/signoff_top_function
}

# The partition's bench and coverage, on four threads of their own
lane_steps() {
  step lane_function signoff run signoff/kkr_lane.toml -j 4 --only lock,design,bench,coverage --out build/ci/signoff_lane_function
}

# The flow and the partition's checks run on four threads each beside the
# top's function checks
flow_steps &
flow_pid=$!
lane_steps &
lane_pid=$!
function_steps
wait "$flow_pid" "$lane_pid"

for log in "$log_dir"/*.log; do
  echo "=== $(basename "$log" .log)"
  tail -n 12 "$log"
done
echo "=== results"
cat "$log_dir/results"
passed=$(grep -c '^PASS' "$log_dir/results")
failed=$(grep -c '^FAIL' "$log_dir/results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 11 ]
