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
