#!/usr/bin/env bash
# =============================================================================
# signoff.sh : both levels and the ECO to GDS, sign-off, checks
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

# Partition, then its sign-off beside release 1.0's top layout. Every
# sign-off run renews its rows of runs/signoff.csv.
step lane_layout make lane-gds lane-views lane-routed-image
step lane_signoff signoff run signoff/kkr_lane.toml --out build/signoff/kkr_lane --record &
lane_job=$!
step top_layout make top-gds top-routed-image

# Release 1.0's top sign-off beside the ECO's layout, which starts from
# release 1.0's final database
step top_signoff signoff run signoff/detmold_kkr.toml --out build/signoff/detmold_kkr --record &
top_job=$!
step eco1_layout make eco1-gds eco1-routed-image
wait "$lane_job" "$top_job"
step eco1_signoff signoff run signoff/detmold_kkr_eco1.toml --out build/signoff/detmold_kkr_eco1 --record

# Own checks on release 1.1's database. The three flat sessions' checks run
# side by side (each sta session holds about 5 GB), the short ones and the
# views beside them.
step flat_timing make eco1-flat-timing &
flat_job=$!
step boundary_paths make eco1-boundary-paths &
boundary_job=$!
step clock_report make eco1-clock-report &
clock_job=$!
step floorplan_check make eco1-check-floorplan
step design_report make eco1-design-report
step pin_report make eco1-pin-report
step scan_shift make eco1-scan-sim
step reset_four_state make eco1-reset-sim

# Hand-off views of release 1.1, and their port slacks and arcs against
# the sign-off and flat timing
release11="HANDOFF_TOP_BUILD=build/detmold_kkr_eco1 HANDOFF_TOP_SIGNOFF=build/signoff/detmold_kkr_eco1"
step handoff make handoff $release11
step handoff_check make handoff-check $release11
wait "$flat_job" "$boundary_job" "$clock_job" "$bench_job"

echo "=== results"
cat "$results"
grep -h "^SIGNOFF" "$log_dir"/lane_signoff.log "$log_dir"/top_signoff.log "$log_dir"/eco1_signoff.log
failed=$(grep -c '^FAIL' "$results")
echo "$(grep -c '^PASS' "$results") passed, $failed failed"
[ "$failed" -eq 0 ]
