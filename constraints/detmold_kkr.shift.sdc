# =============================================================================
# detmold_kkr.shift.sdc : top-level constraints, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift mode holds test_mode and scan_en high, so every root mux selects
# scan_clk, every regional gate is held open by its test enable and every
# scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Each partition's own lane clock mux also selects scan_clk, but its timing
# view still shows lane_clk as a clock pin. Hold lane_clk low here so that
# those pins do not read as unclocked.
set_case_analysis 0 [get_ports lane_clk*]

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
# Ports on scan_clk
# -----------------------------------------------------------------------------

# The tester takes 30% of the 10 ns scan period on each side. Functional
# ports get the same budget, because the flops behind them are clocked by
# scan_clk here.
set scan_outside [at_mean_arrival scan_clk]

set scan_inputs  [get_ports {scan_in* adc_data* adc_valid* err_data* err_valid reg_req reg_we reg_addr* reg_wdata*}]
set scan_outputs [all_outputs]

set_input_delay  {*}$scan_outside -max 3000 $scan_inputs
set_input_delay  {*}$scan_outside -min 0    $scan_inputs
set_output_delay {*}$scan_outside -max 3000 $scan_outputs
set_output_delay {*}$scan_outside -min 0    $scan_outputs

# -----------------------------------------------------------------------------
# Reset pins
# -----------------------------------------------------------------------------

# The reset pins still reach the first stages of the reset synchronizers,
# whose outputs test_mode holds inactive. Bound them to 900 ps without clock
# latency as in functional mode, and drop hold because the synchronizers
# absorb any arrival time.
set_input_delay -clock scan_clk 0 [get_ports {core_rst_n lane_rst_n cfg_rst_n}]
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n cfg_rst_n}]
