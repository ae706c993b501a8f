# =============================================================================
# top.mk : detmold_kkr floorplan, power grid and placement
# =============================================================================

TOP_BUILD      ?= build/detmold_kkr
TOP_THREADS    := 4
TOP_NETLIST    ?= $(TOP_BUILD)/1_synth.v
TOP_SDC        ?= constraints/detmold_kkr.func.sdc
LANE_VIEWS     ?= build/kkr_lane
LANE_PLACED    ?= build/kkr_lane/3_place_dp.odb

TOP_ENV = FLOW_DIR=flow THREADS=$(TOP_THREADS) MACROS=fakeregfile_128x64 \
  TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) LANE_VIEWS=$(LANE_VIEWS)
TOP_OPENROAD = openroad -no_init -threads $(TOP_THREADS) -exit

# Each stage logs beside its checkpoint and shows the end of the log on failure
define top_log
> $(1) 2>&1 || { tail -n 40 $(1); exit 1; }
endef

.PHONY: top-floorplan top-pdn top-gpl top-place top-check top-image

top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/2_pdn.odb
top-gpl: $(TOP_BUILD)/3_place_gp.odb
top-place: $(TOP_BUILD)/3_place_dp.odb
top-image: $(TOP_BUILD)/detmold_kkr_placed.png

$(TOP_BUILD)/2_floorplan.odb: flow/top/floorplan.tcl flow/top/load.tcl flow/common/platform.tcl \
    flow/common/scan_swap.tcl $(TOP_NETLIST) $(TOP_SDC) $(LANE_VIEWS)/kkr_lane.lef $(LANE_VIEWS)/kkr_lane_ss.lib
	$(TOP_ENV) $(TOP_OPENROAD) $< $(call top_log,$(TOP_BUILD)/2_floorplan.log)

$(TOP_BUILD)/2_pdn.odb: flow/top/pdn.tcl $(TOP_BUILD)/2_floorplan.odb
	$(TOP_ENV) $(TOP_OPENROAD) $< $(call top_log,$(TOP_BUILD)/2_pdn.log)

$(TOP_BUILD)/3_place_gp.odb: flow/top/global_place.tcl flow/common/scan_stitch.tcl \
    $(TOP_BUILD)/2_pdn.odb $(TOP_SDC) $(LANE_VIEWS)/kkr_lane_ss.lib
	$(TOP_ENV) $(TOP_OPENROAD) $< $(call top_log,$(TOP_BUILD)/3_place_gp.log)

$(TOP_BUILD)/3_place_dp.odb: flow/top/detailed_place.tcl $(TOP_BUILD)/3_place_gp.odb
	$(TOP_ENV) $(TOP_OPENROAD) $< $(call top_log,$(TOP_BUILD)/3_place_dp.log)

$(TOP_BUILD)/detmold_kkr_placed.png: flow/top/image.tcl $(TOP_BUILD)/3_place_dp.odb
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) $< $(call top_log,$(TOP_BUILD)/image.log)

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------

LANE_GLOBAL ?= build/kkr_lane/3_place_gp.odb
CHECK_FLOORPLAN = $(TOP_OPENROAD) scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-lane check-floorplan-bad

# Both levels on their placed databases
check-floorplan top-check: $(TOP_BUILD)/3_place_dp.odb $(LANE_PLACED)
	CHECK_TOP_DB=$(TOP_BUILD)/3_place_dp.odb CHECK_LANE_DB=$(LANE_PLACED) $(CHECK_FLOORPLAN)

# The partition alone, as CI places it
check-floorplan-lane: $(LANE_GLOBAL)
	CHECK_LANE_DB=$(LANE_GLOBAL) $(CHECK_FLOORPLAN)

# The check must fail on a spoiled copy of the partition, on each spoiled item
check-floorplan-bad: tests/cases/floorplan_bad.tcl $(LANE_GLOBAL)
	mkdir -p $(TOP_BUILD)
	GOOD_DB=$(LANE_GLOBAL) BAD_DB=$(TOP_BUILD)/floorplan_bad.odb \
	  $(TOP_OPENROAD) $< $(call top_log,$(TOP_BUILD)/floorplan_bad.log)
	! CHECK_LANE_DB=$(TOP_BUILD)/floorplan_bad.odb $(CHECK_FLOORPLAN) > $(TOP_BUILD)/check_floorplan_bad.log 2>&1
	grep "FAIL  pins west overlap " $(TOP_BUILD)/check_floorplan_bad.log
	grep "FAIL  partition routing layers" $(TOP_BUILD)/check_floorplan_bad.log
	grep "FAIL  scan chain 0 " $(TOP_BUILD)/check_floorplan_bad.log
