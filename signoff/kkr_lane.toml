# =============================================================================
# kkr_lane.toml : sign-off configuration of the lane partition
# =============================================================================

include = "signoff/kkr_lane.limits.toml"
design = "designs/kkr_lane.json"

[files]
synth = "build/kkr_lane/1_synth.v"
odb   = "build/kkr_lane/6_final.odb"
gds   = "build/kkr_lane/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/kkr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kkr_lane.shift.sdc"]

# History SRAM of the top, for the top's bench that tests this partition
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]
