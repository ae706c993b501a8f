#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh : trace and shift every scan chain of a netlist
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

name=""
lane_netlist=""
top_netlist=""
lane_report=""
top_report=""
simulator=icarus
threads=2
while [ $# -gt 0 ]; do
  case "$1" in
    --name)        name=$2 ;;
    --lane)        lane_netlist=$2 ;;
    --top)         top_netlist=$2 ;;
    --lane-report) lane_report=$2 ;;
    --top-report)  top_report=$2 ;;
    --simulator)   simulator=$2 ;;
    --threads)     threads=$2 ;;
    *) echo "scan_shift.sh: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done

work=build/checks_sim/$name
report=$work/scan_shift.rpt
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

fail() {
  echo "FAIL  $*" | tee -a "$report"
  echo "SCAN SHIFT FAIL  $name" | tee -a "$report"
  exit 1
}

# -----------------------------------------------------------------------------
# Inputs and tools
# -----------------------------------------------------------------------------

if [ -n "$top_netlist" ]; then
  level=detmold_kkr
  chains=45
else
  level=kkr_lane
  chains=5
fi
echo "scan shift $name: $level, $simulator" | tee "$report"

case "$simulator" in
  icarus)    tools=(python3 iverilog vvp) ;;
  verilator) tools=(python3 verilator make) ;;
  *)         fail "unknown simulator $simulator" ;;
esac
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ] || fail "ASAP7 cell models not found under FLOW_HOME"
for netlist in "$lane_netlist" $top_netlist; do
  [ -s "$netlist" ] || fail "netlist $netlist is missing"
done
for stitch in $lane_report $top_report; do
  [ -s "$stitch" ] || fail "scan report $stitch is missing"
done

# -----------------------------------------------------------------------------
# Trace
# -----------------------------------------------------------------------------

cells=$work/cells_$simulator.v
scripts/sim/cell_models.sh "$cells" "$simulator" || fail "cell models not written"

trace_args=(--cells "$cells" --lane "$lane_netlist" --table "$work/chains.hex")
[ -n "$top_netlist" ] && trace_args+=(--top "$top_netlist")
[ -n "$lane_report" ] && trace_args+=(--lane-report "$lane_report")
[ -n "$top_report" ] && trace_args+=(--top-report "$top_report")
python3 scripts/sim/scan_trace.py "${trace_args[@]}" > "$work/trace.log" 2>&1
trace_status=$?
cat "$work/trace.log" | tee -a "$report"
[ -s "$work/chains.hex" ] || fail "no chain table written"

# -----------------------------------------------------------------------------
# Shift simulation
# -----------------------------------------------------------------------------

sources=("$cells" "$lane_netlist")
[ -n "$top_netlist" ] && sources+=("$top_netlist" tb/macros/fakeregfile_128x64.sv)
sources+=(tb/scan/scan_shift_check.sv tb/scan/${level}_scan_tb.sv)
bench=${level}_scan_tb

case "$simulator" in
  icarus)
    iverilog -g2012 -o "$work/sim.vvp" -s "$bench" "${sources[@]}" > "$work/compile.log" 2>&1 \
      || { tail -n 20 "$work/compile.log"; fail "compilation"; }
    vvp -n "$work/sim.vvp" +chains="$work/chains.hex" > "$work/sim.log" 2>&1
    ;;
  verilator)
    # The partition is built once and linked eight times, which keeps the
    # top's build to a few minutes. In that hierarchical build, with more
    # than one job, the top's link can start while the partition's library
    # is still compiling, and then make's archive rule leaves an empty
    # libkkr_lane.a and the link fails on the partition's symbols (seen in a
    # run from an empty build folder). The hierarchical build therefore
    # runs one job at a time, so that the library is complete first.
    hierarchy=()
    jobs=$threads
    if [ -n "$top_netlist" ]; then
      hierarchy=(--hierarchical tb/scan/scan_shift.vlt)
      jobs=1
    fi
    verilator --binary --timing --threads 1 -j "$jobs" --timescale 1ns/10ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module "$bench" --Mdir "$work/obj" -o sim "${hierarchy[@]}" "${sources[@]}" \
      > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; fail "compilation"; }
    "$work/obj/sim" +chains="$work/chains.hex" > "$work/sim.log" 2>&1
    ;;
esac

grep -E "^(chain|FAIL|SCAN)" "$work/sim.log" | tee -a "$report"
grep -q "^SCAN SHIFT PASS  $chains chains" "$work/sim.log"
sim_status=$?

seconds=$(( $(date +%s) - start ))
if [ "$trace_status" -eq 0 ] && [ "$sim_status" -eq 0 ]; then
  echo "SCAN SHIFT PASS  $name, $chains chains, $seconds s" | tee -a "$report"
  exit 0
fi
echo "SCAN SHIFT FAIL  $name, trace $([ "$trace_status" -eq 0 ] && echo PASS || echo FAIL)," \
  "simulation $([ "$sim_status" -eq 0 ] && echo PASS || echo FAIL), $seconds s" | tee -a "$report"
exit 1
