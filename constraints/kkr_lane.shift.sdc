# =============================================================================
# kkr_lane.shift.sdc : lane partition constraints, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# In shift mode the top's root mux and open gate deliver scan_clk on the
# core_clk pin, so scan_clk is created on both pins. The top drives both pins
# from the partition's clock gate, 0.15 um apart. Their arrivals may differ
# by up to 10 ps either way, which the hold uncertainty carries on top of
# the usual 8 ps.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  18 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift mode holds test_mode and scan_en high, so the lane clock mux selects
# scan_clk and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Derates and port loading
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Ports on scan_clk
# -----------------------------------------------------------------------------

# The tester takes 30% of the 10 ns scan period on each side. Functional
# ports get the same budget, because the flops behind them are clocked by
# scan_clk here.
set scan_outside [at_mean_arrival scan_clk]

set scan_inputs  [get_ports {scan_in* adc_data* adc_valid core_rst rd_load rd_start* coef* west_tail* east_head*}]
set scan_outputs [all_outputs]

set_input_delay  {*}$scan_outside -max 3000 $scan_inputs
set_input_delay  {*}$scan_outside -min 0    $scan_inputs
set_output_delay {*}$scan_outside -max 3000 $scan_outputs
set_output_delay {*}$scan_outside -min 0    $scan_outputs

# -----------------------------------------------------------------------------
# Lane reset pin
# -----------------------------------------------------------------------------

# lane_rst_n still reaches the first stage of u_lane_rst_sync, whose output
# test_mode holds inactive. Bound it to 900 ps without clock latency as in
# functional mode, and drop hold because the synchronizer absorbs any arrival.
set_input_delay -clock scan_clk 0 [get_ports lane_rst_n]
set_max_delay 900 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]
