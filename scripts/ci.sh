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

# Partition flow through global placement, then its early sign-off and the
# floorplan checks on the placed database
lane_flow() {
  step lane_gpl make lane-gpl
  step lane_early signoff run signoff/kkr_lane.toml -j 4 --early build/kkr_lane/3_place_gp.odb --out build/ci/signoff_lane_early &
  step floorplan_check make check-floorplan-lane
  step floorplan_check_bad make check-floorplan-bad
  wait
}

# The top's netlist holds the partition as a black box, so its synthesis
# and early sign-off need no layout of the partition
top_netlist() {
  step top_synth make top-synth
  step top_early signoff run signoff/detmold_kkr.toml -j 4 --early build/detmold_kkr/1_synth.v --out build/ci/signoff_top_early
}

# Model and reset simulation
short_steps() {
  step model_selfcheck python3 -m unittest -v model.test_model
  step lock signoff lock
  step reset_four_state make reset-sim-lane
}

# Bench and coverage of the partition, with mutants at the top
lane_function() {
  step lane_function signoff run signoff/kkr_lane.toml -j 6 --only lock,design,bench,coverage --out build/ci/signoff_lane_function
}

top_function() {
  step top_function signoff run signoff/detmold_kkr.toml -j 8 --only lock,design,bench,coverage,mutants --out build/ci/signoff_top_function
}

# All groups side by side
lane_flow &
top_netlist &
short_steps &
lane_function &
top_function &
wait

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
