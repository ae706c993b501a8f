#!/usr/bin/env bash
# =============================================================================
# cell_models.sh : ASAP7 cell models for simulation, all three Vts
# =============================================================================
set -euo pipefail

output=$1
simulator=${2:-icarus}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell

# The kit ships RVT models only, and the netlists also use LVT (_L) and SLVT
# (_SL) cells of the same function, so each Vt gets a renamed copy. Timing
# checks go with the gates that only serve them, and their delayed signals
# become plain copies of the inputs.
#
# Icarus keeps the kit's primitives, and every edge-triggered flop gets 10 ps
# of clock to output. Without that delay a zero-delay clock tree lets a flop
# see its neighbour's new value in the same edge, and bits are lost along a
# chain. Verilator takes no table primitives, so they become small modules,
# whose nonblocking flops need no delay. The one flop with asynchronous set
# and reset has no such module and is left out, as no netlist uses it.
mkdir -p "$(dirname "$output")"
{
  if [ "$simulator" = verilator ]; then
    cat <<'MODELS'
`timescale 1ns/10ps
module altos_dff (output reg q, input v, input clk, input d, input xcr);
  always @(posedge clk) q <= d;
endmodule
module altos_dff_err (output q, input clk, input d);
  assign q = 1'b0;
endmodule
module altos_latch (output reg q, input v, input clk, input d);
  always_latch if (clk) q = d;
endmodule
MODELS
  fi

  for vt in R L SL; do
    for group in AO INVBUF OA SEQ SIMPLE; do
      awk -v vt="$vt" -v simulator="$simulator" '
        /^primitive / && simulator == "verilator" {
          skip_primitive = 1
        }
        skip_primitive {
          if ($0 ~ /^endprimitive/) {
            skip_primitive = 0
          }
          next
        }
        /^module / {
          name = $2
          body = ""
        }
        /^[ \t]*\/\/ Timing/ {
          skip = 1
        }
        skip {
          if ($0 !~ /^endmodule/) {
            next
          }
          skip = 0
        }
        /^[ \t]*wire delayed_/ {
          line = $0
          names = $0
          gsub(/wire|;|[ \t]/, "", names)
          count = split(names, list, ",")
          for (i = 1; i <= count; i++) {
            if (list[i] !~ /__/) {
              source = list[i]
              sub(/^delayed_/, "", source)
              line = line sprintf("\n\tassign %s = %s;", list[i], source)
            }
          }
          $0 = line
        }
        name ~ /^(DFF|SDF)/ && /^[ \t]*buf \(Q/ && simulator == "icarus" {
          sub(/buf \(/, "buf #0.01 (")
        }
        /^[ \t]*altos_[a-z0-9_]+ \(/ && simulator == "verilator" {
          sub(/ \(/, " u_" ++instance " (")
          if ($0 ~ /altos_dff_s|altos_dff_r|altos_latch_/) {
            drop = 1
          }
        }
        {
          gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt)
        }
        name == "" {
          print
          next
        }
        {
          body = body $0 "\n"
        }
        /^endmodule/ {
          if (!drop) {
            printf "%s", body
          }
          name = ""
          drop = 0
        }
      ' "$stdcell"/asap7sc7p5t_${group}_RVT_TT_*.v
    done
    sed "s/_ASAP7_75t_R/_ASAP7_75t_$vt/" "$stdcell/empty.v"
  done
} > "$output"
