#!/usr/bin/env bash
# =============================================================================
# reset_sim.sh : four-state reset simulation of both levels in Icarus
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

name=reset
threads=2
levels="kkr_lane detmold_kkr"
replacements=()
while [ $# -gt 0 ]; do
  case "$1" in
    --name)    name=$2 ;;
    --threads) threads=$2 ;;
    --levels)  levels=$2 ;;
    --replace) replacements+=("$2") ;;
    *) echo "reset_sim.sh: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done

work=build/checks_sim/$name
report=$work/reset_sim.rpt
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

fail() {
  echo "FAIL  $*" | tee -a "$report"
  echo "RESET SIM FAIL  $name" | tee -a "$report"
  exit 1
}

echo "reset simulation $name: $levels" | tee "$report"
for tool in python3 iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ] || fail "ASAP7 cell models not found under FLOW_HOME"

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The RTL of design.json, with any replaced file taken from its copy. The
# clock wrappers need the kit's models of their cells.
cells=$work/cells.v
scripts/sim/cell_models.sh "$cells" icarus || fail "cell models not written"

mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
[ ${#rtl[@]} -gt 0 ] || fail "no RTL files in design.json"
for replacement in "${replacements[@]}"; do
  [ -s "$replacement" ] || fail "replacement $replacement is missing"
  found=0
  for index in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$index]}")" = "$(basename "$replacement")" ]; then
      echo "$(basename "$replacement") taken from $replacement" | tee -a "$report"
      rtl[$index]=$replacement
      found=1
    fi
  done
  [ "$found" -eq 1 ] || fail "$replacement replaces no RTL file"
done

# -----------------------------------------------------------------------------
# Build both benches side by side
# -----------------------------------------------------------------------------

for level in $levels; do
  iverilog -g2012 -o "$work/$level.vvp" -s "${level}_reset_tb" \
    "$cells" "${rtl[@]}" tb/macros/fakeregfile_128x64.sv tb/reset/${level}_reset_tb.sv \
    > "$work/${level}_compile.log" 2>&1 &
done
wait
for level in $levels; do
  [ -s "$work/$level.vvp" ] || { grep -i error "$work/${level}_compile.log" | head -n 20; fail "$level compilation"; }
done
echo "compiled in $(( $(date +%s) - start )) s" | tee -a "$report"

# -----------------------------------------------------------------------------
# Cases, each from an unknown state
# -----------------------------------------------------------------------------

runs=()
for level in $levels; do
  if [ "$level" = kkr_lane ]; then
    cases="minimum ordered core_alone lane_alone"
  else
    cases="minimum together ordered core_alone lane_alone cfg_alone"
  fi
  for test_case in $cases; do
    runs+=("$level:$test_case")
  done
done

for run in "${runs[@]}"; do
  level=${run%%:*}
  test_case=${run##*:}
  vvp -n "$work/$level.vvp" +case="$test_case" > "$work/${level}_$test_case.log" 2>&1 &
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
done
wait

failures=0
for run in "${runs[@]}"; do
  level=${run%%:*}
  test_case=${run##*:}
  log=$work/${level}_$test_case.log
  grep -E "^(FAIL|RESET SIM|      )" "$log" | tee -a "$report"
  if ! grep -q "^RESET SIM PASS  $level $test_case" "$log"; then
    failures=$(( failures + 1 ))
    grep -q "^RESET SIM" "$log" || echo "FAIL  $level $test_case did not finish" | tee -a "$report"
  fi
done

seconds=$(( $(date +%s) - start ))
if [ "$failures" -eq 0 ]; then
  echo "RESET SIM PASS  $name, ${#runs[@]} cases, $seconds s" | tee -a "$report"
  exit 0
fi
echo "RESET SIM FAIL  $name, $failures of ${#runs[@]} cases, $seconds s" | tee -a "$report"
exit 1
