#!/usr/bin/env bash
# =============================================================================
# run_bench.sh : build and run the testbench with Verilator
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/bench"
mkdir -p "$build/logs"
cd "$root"

# The counters run saturates both error counters, 131,000 core cycles. It is
# run here and left out of design.json, because sign-off's coverage build
# simulates about 60 core cycles a second and would take about 35 minutes over it.
# Sign-off takes twelve runs at most, so design.json runs lane_stop and
# lane_slip one after the other in a single simulation.
jobs=${BENCH_JOBS:-4}
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload datapath resets_alone resets_min lane_stop lanes_apart lane_slip tags freeze lms registers phase rounding counters)
fi

# Kit cells of the clock wrappers, as sign-off builds them from Liberty
cat > "$build/cells.sv" <<'EOF'
`timescale 1ns/1ps
module ICGx2_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic state;
  always_latch if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;
endmodule
module AO22x2_ASAP7_75t_R(output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module INVx2_ASAP7_75t_R(output wire Y, input wire A);
  assign Y = ~A;
endmodule
module BUFx4_ASAP7_75t_R(output wire Y, input wire A);
  assign Y = A;
endmodule
EOF

# Build
packages=(rtl/kkr_pkg.sv rtl/kkr_tables_pkg.sv)
sources=()
for file in rtl/*.sv; do
  case " ${packages[*]} " in
    *" $file "*) ;;
    *) sources+=("$file") ;;
  esac
done

verilator --cc --main --exe --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --prefix Vbench --top-module detmold_kkr_tb -o bench \
  --x-initial unique --x-assign unique \
  --Mdir "$build/obj" -Irtl -Itb \
  "${packages[@]}" tb/macros/fakeregfile_128x64.sv "$build/cells.sv" "${sources[@]}" tb/detmold_kkr_tb.sv \
  > "$build/logs/verilator.log" 2>&1 || { tail -20 "$build/logs/verilator.log"; exit 1; }
make -s -C "$build/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$build/logs/make.log" 2>&1 \
  || { tail -20 "$build/logs/make.log"; exit 1; }

# Runs, BENCH_JOBS at a time
run_one() {
  local name=$1
  local log="$build/logs/$name.log"
  local start
  start=$(date +%s.%N)
  "$build/obj/bench" +verilator+seed+1 "+test=$name" +period_ns=0.941 > "$log" 2>&1 || true
  local seconds
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  local verdict
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  printf "%-14s %6.2f s  %s\n" "$name" "$seconds" "${verdict:-no verdict}"
}

for name in "${runs[@]}"; do
  run_one "$name" &
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
done
wait
grep -h "^FIGURE" "$build/logs/workload.log" 2>/dev/null || true
