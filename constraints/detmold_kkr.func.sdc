# =============================================================================
# detmold_kkr.func.sdc : top-level constraints, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 941  [get_ports core_clk]
create_clock -name cfg_clk  -period 4000 [get_ports cfg_clk]

for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name lane_clk$lane -period 941 [get_ports "lane_clk\[$lane\]"]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode holds test_mode and scan_en low, so the root muxes select
# core_clk and cfg_clk, the regional gates follow their enables and every
# scan flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Derates and port loading
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The history SRAM has a typical view only, so its delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Equalizer ports on core_clk
# -----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

# Error return
set_input_delay {*}$core_outside -max 500 [get_ports {err_data* err_valid}]
set_input_delay {*}$core_outside -min 0   [get_ports {err_data* err_valid}]

# Field output
set_output_delay {*}$core_outside -max 470 [get_ports {fld_data* fld_valid}]
set_output_delay {*}$core_outside -min 0   [get_ports {fld_data* fld_valid}]

# -----------------------------------------------------------------------------
# Converter ports on lane_clk0 to lane_clk7
# -----------------------------------------------------------------------------

# Each lane clock is forwarded with its data, so the budgets count from the
# lane_clk pin and not from the mean arrival at the registers.
for {set lane 0} {$lane < 8} {incr lane} {
  set adc_names [list "adc_valid\[$lane\]"]
  for {set bit [expr {48 * $lane}]} {$bit < 48 * $lane + 48} {incr bit} {
    lappend adc_names "adc_data\[$bit\]"
  }
  set_input_delay -clock lane_clk$lane -max 420 [get_ports $adc_names]
  set_input_delay -clock lane_clk$lane -min 60  [get_ports $adc_names]
}

# -----------------------------------------------------------------------------
# Register port on cfg_clk
# -----------------------------------------------------------------------------

set cfg_outside [at_mean_arrival cfg_clk]

set_input_delay  {*}$cfg_outside -max 2000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$cfg_outside -min 0    [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$cfg_outside -max 2000 [get_ports {reg_rdata* reg_ack}]
set_output_delay {*}$cfg_outside -min 0    [get_ports {reg_rdata* reg_ack}]

# -----------------------------------------------------------------------------
# Reset pins
# -----------------------------------------------------------------------------

# The reset pins are asynchronous and enter the reset synchronizers only, at
# the top and in every partition. Their zero input delays just start the paths
# from a clock, and the bound that applies is the 900 ps maximum delay without
# clock latency. Hold is not checked because the synchronizers absorb any
# arrival time.
set_input_delay -clock core_clk 0 [get_ports {core_rst_n lane_rst_n}]
set_input_delay -clock cfg_clk  0 [get_ports cfg_rst_n]
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n cfg_rst_n}]

# -----------------------------------------------------------------------------
# Crossings lane_clk0 to lane_clk7 into core_clk
# -----------------------------------------------------------------------------

# Each partition's Gray write pointer enters a two-flop synchronizer on the
# ungated core clock, and its FIFO words are read through the read mux. Bound
# every such path to 900 ps without clock latency, which is under one lane
# period, so the synchronizer never sees two pointer steps in flight. Hold is
# dropped because it has no meaning between unrelated clocks.
for {set lane 0} {$lane < 8} {incr lane} {
  set_max_delay 900 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
}

# -----------------------------------------------------------------------------
# Crossings between cfg_clk and core_clk
# -----------------------------------------------------------------------------

# The register handshake crosses as request and acknowledge levels through
# two-flop synchronizers, and the held address, write data and read data are
# sampled only after those levels have passed. Bound both directions to
# 900 ps without clock latency, under one core period, so the held values have
# settled before a synchronized level can select them. Hold is dropped because
# it has no meaning between unrelated clocks.
set_max_delay 900 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# The chains still join scan_in to the first flop of each chain and the last
# flop to scan_out, so the scan ports keep a budget on the clock of their
# chain. Bits 5k to 5k+3 serve the core chains of partition k and bit 5k+4 its
# lane chain, which counts from the lane_clk pin like the converter data. The
# top's chains 40 to 43 take the core budget. Chain 44 holds the cfg_clk
# flops, so its ports take the register port's budget on cfg_clk, because a
# core_clk budget put that scan_in under the 900 ps crossing bound.
set_input_delay  {*}$cfg_outside -max 2000 [get_ports "scan_in\[44\]"]
set_input_delay  {*}$cfg_outside -min 0    [get_ports "scan_in\[44\]"]
set_output_delay {*}$cfg_outside -max 2000 [get_ports "scan_out\[44\]"]
set_output_delay {*}$cfg_outside -min 0    [get_ports "scan_out\[44\]"]

set core_scan_inputs  {}
set core_scan_outputs {}
for {set bit 0} {$bit < 44} {incr bit} {
  if {$bit < 40 && $bit % 5 == 4} {
    set lane [expr {$bit / 5}]
    # Lane chains start on falling-edge flops, so their inputs launch on the fall
    set_input_delay  -clock lane_clk$lane -clock_fall -max 470 [get_ports "scan_in\[$bit\]"]
    set_input_delay  -clock lane_clk$lane -clock_fall -min 0   [get_ports "scan_in\[$bit\]"]
    set_output_delay -clock lane_clk$lane -max 470 [get_ports "scan_out\[$bit\]"]
    set_output_delay -clock lane_clk$lane -min 0   [get_ports "scan_out\[$bit\]"]
  } else {
    lappend core_scan_inputs  "scan_in\[$bit\]"
    lappend core_scan_outputs "scan_out\[$bit\]"
  }
}

set_input_delay  {*}$core_outside -max 470 [get_ports $core_scan_inputs]
set_input_delay  {*}$core_outside -min 0   [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 470 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0   [get_ports $core_scan_outputs]
