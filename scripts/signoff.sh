#!/usr/bin/env bash
# =============================================================================
# signoff.sh : both levels to GDS, sign-off and own checks
# =============================================================================
set -u -o pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff_logs
rm -rf "$log_dir"
mkdir -p "$log_dir"
results=$log_dir/results

# Each step leaves its log and a PASS or FAIL line; a failed step never
# stops the later ones, so that every miss of a run is known
step() {
  local name="$1"
  shift
  local start
  start=$(date +%s)
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "PASS  $name ($(( $(date +%s) - start )) s)" | tee -a "$results"
  else
    echo "FAIL  $name ($(( $(date +%s) - start )) s)" | tee -a "$results"
  fi
}

# The counter saturation run needs only the RTL, so it runs beside the layout
step bench_counters env BENCH_JOBS=2 tb/run_bench.sh counters &
bench_job=$!

# Partition, then its sign-off beside the top's layout. Both sign-off runs
# renew runs/signoff.csv.
step lane_layout make lane-gds lane-views lane-routed-image
step lane_signoff signoff run signoff/kkr_lane.toml --out build/signoff/kkr_lane --record &
lane_job=$!
step top_layout make top-gds top-routed-image
wait "$lane_job"
step top_signoff signoff run signoff/detmold_kkr.toml --out build/signoff/detmold_kkr --record

# Own checks. The three flat sessions' checks run side by side (each sta
# session holds about 5 GB), the short ones and the views beside them.
step flat_timing make flat-timing &
flat_job=$!
step boundary_paths make boundary-paths &
boundary_job=$!
step clock_report make clock-report &
clock_job=$!
step floorplan_check make check-floorplan
step design_report make design-report
step pin_report make pin-report
step scan_shift make scan-sim
step reset_four_state make reset-sim

# Hand-off views, and their port slacks and arcs against the sign-off and
# flat timing
step handoff make handoff
step handoff_check make handoff-check
wait "$flat_job" "$boundary_job" "$clock_job" "$bench_job"

echo "=== results"
cat "$results"
grep -h "^SIGNOFF" "$log_dir"/lane_signoff.log "$log_dir"/top_signoff.log
failed=$(grep -c '^FAIL' "$results")
echo "$(grep -c '^PASS' "$results") passed, $failed failed"
[ "$failed" -eq 0 ]
