# =============================================================================
# detmold_kkr_eco1.toml : sign-off of release 1.1's top, an ECO
# =============================================================================

# The frozen table is generated from the ECO's stage records by
# flow/eco1/frozen_toml.py (make eco1-frozen-table)
include = ["signoff/detmold_kkr.limits.toml", "signoff/detmold_kkr_bumps.toml",
           "signoff/detmold_kkr_eco1_frozen.toml"]
name = "detmold_kkr_eco1"
design = "build/eco1/src/design.json"
patience = 4

[files]
synth = "build/detmold_kkr_eco1/1_synth.v"
odb   = "build/detmold_kkr_eco1/6_final.odb"
gds   = "build/detmold_kkr_eco1/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/detmold_kkr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/detmold_kkr.shift.sdc"]

# History SRAM, with a model written from its LEF pins
[[macro]]
name  = "fakeregfile_128x64"
model = ["build/eco1/src/tb/macros/fakeregfile_128x64.sv"]

# Hardened lane partition
[[macro]]
name = "kkr_lane"
lef  = "build/kkr_lane/kkr_lane.lef"
gds  = "build/kkr_lane/6_final.gds"
lib  = { slow = "build/kkr_lane/kkr_lane_ss.lib", typical = "build/kkr_lane/kkr_lane_tt.lib", fast = "build/kkr_lane/kkr_lane_ff.lib" }

# The top's five chains are stitched at placement into scan_in[40] to [44]
# and scan_out[40] to [44], which the RTL leaves unread and tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[40]", "scan_in[41]", "scan_in[42]", "scan_in[43]", "scan_in[44]",
         "scan_out[40]", "scan_out[41]", "scan_out[42]", "scan_out[43]", "scan_out[44]"]
stage = "layout"
reason = "scan chains of the top's own flops are stitched by flow/common/scan_stitch.tcl after synthesis"

# No writable field of the register map lies above bit 15, so the register
# port takes reg_wdata[15:0] and the upper half of the bus reaches no flop
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable field of the Detmold-KKR interface register map (section 5.2) lies above bit 15, so writes ignore reg_wdata[31:16]"

# =============================================================================
# Crossings and port budgets
# =============================================================================

[[crossing]]
scheme = "other"
from = ["lane_rst_n"]
to = ["u_lane*.lane_rst_n"]
reason = "each partition takes lane_rst_n into its own u_lane_rst_sync, which its view hides"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "the reset pins enter only the two-flop synchronizers u_core_rst_sync, u_lane_rst_sync and u_cfg_rst_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.wr_gray"]
reason = "Gray write pointer of each lane into its kkr_sync2 on the ungated core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request*"]
reason = "register request level into u_reg_file.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.core_ack*"]
reason = "register acknowledge level into u_reg_port.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_*"]
reason = "held address, direction and write data, used only once the request level has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.core_read_data*"]
reason = "held read data, taken into reg_rdata only once the acknowledge level has passed its synchronizer"

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# =============================================================================
# Outline fixed at RTL freeze
# =============================================================================

[[goal]]
figure = "die_width_um"
min = 447.84
max = 447.84

[[goal]]
figure = "die_height_um"
min = 229.536
max = 229.536

# =============================================================================
# Faults in the new logic
# =============================================================================

# Each fault is planted in the patched copy of the RTL and must fail the bench

[[fault]]
patch = "eco/faults/exclude_ignored.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/exclude_lane_decode_low.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/exclude_lane_of_error0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/exclude_lanes_reversed.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/exclude_one_word_late.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/exclude_read_missing.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/exclude_reset_lost.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/exclude_tag_check_skipped.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/exclude_write_address.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/exclude_write_alias.patch"
fails = "bench"

# =============================================================================
# Goals of the ECO
# =============================================================================

# Size of the change against release 1.0, counted by the frozen check: the
# patch adds 267 cells and removes 141, and the repair stages add hold and
# slew buffers and swap threshold voltages. No old cell may move.
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_resized"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

# Hold of 3 ps at every endpoint in both modes and every corner, the swap
# stage's own margin
[[goal]]
figure = "hold_slack_ns"
min = 0.003
