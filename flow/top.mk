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
  TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) LANE_VIEWS=$(LANE_VIEWS) \
  TOP_SHIFT_SDC=$(TOP_SHIFT_SDC)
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

# -----------------------------------------------------------------------------
# Clock trunk, leaf trees and routing
# -----------------------------------------------------------------------------

# After placement every stage times setup at SS and hold at FF in one session
TOP_VIEWS = $(LANE_VIEWS)/kkr_lane.lef $(LANE_VIEWS)/kkr_lane_ss.lib $(wildcard $(LANE_VIEWS)/kkr_lane_ff.lib)
TOP_CORNER_TCL = flow/top/corners.tcl flow/common/platform.tcl flow/top/clock_report.tcl

# The run time of each stage goes beside its log
define top_stage
$(TOP_ENV) $(if $(3),THREADS=$(3)) /usr/bin/time -f "%e s" -o $(1).time \
  openroad -no_init -threads $(or $(3),$(TOP_THREADS)) -exit $(2) $(call top_log,$(1).log)
endef

.PHONY: top-trunk top-cts top-grt top-route top-final top-gds top-routed-image top-signoff

top-trunk: $(TOP_BUILD)/4_1_trunk.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds
top-routed-image: $(TOP_BUILD)/detmold_kkr_routed.png

$(TOP_BUILD)/4_1_trunk.odb: flow/top/trunk.tcl $(TOP_CORNER_TCL) $(TOP_BUILD)/3_place_dp.odb $(TOP_SDC) $(TOP_VIEWS)
	$(call top_stage,$(TOP_BUILD)/4_1_trunk,$<)

$(TOP_BUILD)/4_2_tree.odb: flow/top/cts.tcl flow/top/clock_trees.tcl $(TOP_CORNER_TCL) $(TOP_BUILD)/4_1_trunk.odb
	$(call top_stage,$(TOP_BUILD)/4_2_tree,$<)

$(TOP_BUILD)/4_cts.odb: flow/top/repair.tcl flow/top/stage_report.tcl $(TOP_CORNER_TCL) $(TOP_BUILD)/4_2_tree.odb
	$(call top_stage,$(TOP_BUILD)/4_cts,$<)

$(TOP_BUILD)/4_3_tune.odb: flow/top/clock_tune.tcl flow/top/clock_trees.tcl $(TOP_CORNER_TCL) $(TOP_BUILD)/4_cts.odb
	$(call top_stage,$(TOP_BUILD)/4_3_tune,$<)

$(TOP_BUILD)/5_1_grt.odb: flow/top/global_route.tcl flow/top/stage_report.tcl $(TOP_CORNER_TCL) $(TOP_BUILD)/4_3_tune.odb
	$(call top_stage,$(TOP_BUILD)/5_1_grt,$<)

# Detailed routing is most of the run, so it takes eight threads
TOP_ROUTE_THREADS := 8
# Hold in shift mode as a stage of its own, then functional timing again
TOP_SHIFT_SDC ?= constraints/detmold_kkr.shift.sdc
$(TOP_BUILD)/5_1_shift.odb: flow/top/shift_hold.tcl flow/top/stage_report.tcl $(TOP_CORNER_TCL) \
    $(TOP_BUILD)/5_1_grt.odb $(TOP_SHIFT_SDC)
	$(call top_stage,$(TOP_BUILD)/5_1_shift,$<)
	$(TOP_ENV) CHECK_ONLY=1 $(TOP_OPENROAD) $< $(call top_log,$(TOP_BUILD)/5_1_shift_func.log)

$(TOP_BUILD)/5_2_route.odb: flow/top/detailed_route.tcl $(TOP_BUILD)/5_1_shift.odb
	$(call top_stage,$(TOP_BUILD)/5_2_route,$<,$(TOP_ROUTE_THREADS))

# The final database, DEF, netlist and SPEF are written together
# Threshold voltage swaps on the routed wires, from a SPEF of their own
$(TOP_BUILD)/5_3_repair.odb: flow/top/extract.tcl flow/top/route_repair.tcl flow/common/vt_swap.tcl \
    flow/top/stage_report.tcl $(TOP_CORNER_TCL) $(TOP_BUILD)/5_2_route.odb
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/extract.tcl $(call top_log,$(TOP_BUILD)/5_2_route_extract.log)
	$(call top_stage,$(TOP_BUILD)/5_3_repair,flow/top/route_repair.tcl)

# Shift-mode and functional hold, slew and clock-pin slew on the routed
# database, with the touched nets routed again. Functional hold candidates
# are listed first, in a session of their own.
$(TOP_BUILD)/5_4_eco.odb: flow/top/eco.tcl flow/top/eco_func_hold.tcl flow/top/trunk_correct.tcl flow/common/vt_swap.tcl \
    flow/common/platform.tcl flow/top/clock_report.tcl $(TOP_BUILD)/5_3_repair.odb $(TOP_SDC) $(TOP_SHIFT_SDC)
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/eco_func_hold.tcl $(call top_log,$(TOP_BUILD)/5_4_eco_func_hold.log)
	$(call top_stage,$(TOP_BUILD)/5_4_eco,$<,$(TOP_ROUTE_THREADS))

# Functional setup and slew on the ECO's own extraction, then shift mode
# read again
$(TOP_BUILD)/5_5_swap.odb: flow/top/eco_swap.tcl flow/top/extract.tcl flow/common/vt_swap.tcl \
    flow/top/stage_report.tcl $(TOP_CORNER_TCL) $(TOP_BUILD)/5_4_eco.odb $(TOP_SHIFT_SDC)
	$(TOP_ENV) EXTRACT_STAGE=5_4_eco $(TOP_OPENROAD) flow/top/extract.tcl $(call top_log,$(TOP_BUILD)/5_4_eco_extract.log)
	$(call top_stage,$(TOP_BUILD)/5_5_swap,$<)
	$(TOP_ENV) CHECK_ONLY=1 $(TOP_OPENROAD) $< $(call top_log,$(TOP_BUILD)/5_5_swap_shift.log)

$(TOP_BUILD)/6_final.odb: flow/top/finish.tcl flow/top/stage_report.tcl flow/common/window_taps.tcl \
    $(TOP_CORNER_TCL) $(TOP_BUILD)/5_5_swap.odb $(LANE_VIEWS)/6_final.def
	$(call top_stage,$(TOP_BUILD)/6_final,$<)

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb

# The history SRAM has no layout, so its cell stays empty in the GDS. The
# partition's own GDS is merged once it exists.
TOP_LANE_GDS = $(wildcard $(LANE_VIEWS)/6_final.gds)
TOP_EMPTY_CELLS = fakeregfile_128x64$(if $(TOP_LANE_GDS),,|kkr_lane)

# The DEF is written with the final database, so the database stands for it
$(TOP_BUILD)/6_final.gds: flow/common/stream_gds.sh flow/common/gds_prefix.py $(TOP_BUILD)/6_final.odb $(TOP_LANE_GDS)
	EXTRA_LEFS="$$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef $(LANE_VIEWS)/kkr_lane.lef" \
	EXTRA_GDS="$(TOP_LANE_GDS)" GDS_ALLOW_EMPTY="$(TOP_EMPTY_CELLS)" \
	  bash $< detmold_kkr $(TOP_BUILD)/6_final.def $@ $(call top_log,$(TOP_BUILD)/6_final_gds.log)

$(TOP_BUILD)/detmold_kkr_routed.png: flow/top/image.tcl $(TOP_BUILD)/6_final.odb
	$(TOP_ENV) IMAGE_STAGE=6_final IMAGE_FILE=$@ IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD) $< $(call top_log,$(TOP_BUILD)/image_routed.log)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

top-signoff: $(TOP_BUILD)/6_final.gds
	signoff run signoff/detmold_kkr.toml --out build/signoff/detmold_kkr
