# =============================================================================
# detmold_kkr.toml : sign-off configuration of the top level
# =============================================================================

include = "signoff/detmold_kkr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/detmold_kkr/1_synth.v"
odb   = "build/detmold_kkr/6_final.odb"
gds   = "build/detmold_kkr/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/detmold_kkr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/detmold_kkr.shift.sdc"]

# History SRAM, with a model written from its LEF pins
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Hardened lane partition
[[macro]]
name = "kkr_lane"
lef  = "build/kkr_lane/kkr_lane.lef"
gds  = "build/kkr_lane/6_final.gds"
lib  = { slow = "build/kkr_lane/kkr_lane_ss.lib", typical = "build/kkr_lane/kkr_lane_tt.lib", fast = "build/kkr_lane/kkr_lane_ff.lib" }

# =============================================================================
# Crossings and port budgets
# =============================================================================

[[crossing]]
scheme = "other"
from = ["u_reg_port.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the cfg_clk chain ends on scan_out, which is timed against core_clk and nothing reads in functional mode"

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
