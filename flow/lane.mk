# =============================================================================
# lane.mk : kkr_lane synthesis to GDS and views for the top
# =============================================================================

LANE_BUILD     := build/kkr_lane
LANE_THREADS   := 4
LANE_SDC       ?= constraints/kkr_lane.func.sdc
LANE_SHIFT_SDC ?= constraints/kkr_lane.shift.sdc
LANE_RTL       := rtl/kkr_pkg.sv rtl/kkr_tables_pkg.sv rtl/kkr_lane.sv
LANE_TAPS      := 11 13 15 17
TOP_BUILD      ?= build/detmold_kkr
TOP_SDC        ?= constraints/detmold_kkr.func.sdc
TOP_RTL        := rtl/kkr_pkg.sv rtl/kkr_tables_pkg.sv rtl/detmold_kkr.sv

LANE_ENV = FLOW_DIR=flow BUILD_DIR=$(LANE_BUILD) THREADS=$(LANE_THREADS) SDC_FILE=$(LANE_SDC)
LANE_OPENROAD = openroad -no_init -exit

# Each stage writes its log beside its checkpoint and shows the end of it on failure
lane_log = > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }

.PRECIOUS: build/kkr_lane_taps%/1_synth.v

.PHONY: lane-synth lane-floorplan lane-pdn lane-gpl lane-place lane-image lane-taps top-synth

lane-synth: $(LANE_BUILD)/1_synth.v $(LANE_BUILD)/synth_report.rpt
lane-floorplan: $(LANE_BUILD)/2_floorplan.odb
lane-pdn: $(LANE_BUILD)/2_pdn.odb
lane-gpl: $(LANE_BUILD)/3_place_gp.checked
lane-place: $(LANE_BUILD)/3_place_dp.odb
lane-image: $(LANE_BUILD)/kkr_lane_placed.png

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Only the partition's own sources, so that a top-level change never redoes
# the partition's layout
LANE_SOURCES := $(addprefix rtl/,kkr_pkg.sv kkr_tables_pkg.sv kkr_sync2.sv kkr_rst_sync.sv \
  kkr_clk_mux.sv kkr_lookup.sv kkr_prefix_adder.sv kkr_booth_rows.sv kkr_carry_save_tree.sv \
  kkr_lane_rx.sv kkr_lane_read.sv kkr_linearizer.sv kkr_log_sqrt.sv kkr_hilbert.sv \
  kkr_phase.sv kkr_field.sv kkr_lane.sv)

$(LANE_BUILD)/1_synth.v: flow/common/synth.tcl $(LANE_SOURCES)
	mkdir -p $(LANE_BUILD)
	DESIGN=kkr_lane BUILD_DIR=$(LANE_BUILD) RTL_FILES="$(LANE_RTL)" RTL_DIRS=rtl THREADS=$(LANE_THREADS) \
	  CLOCK_PERIOD_PS=941 yosys -c $< $(call lane_log,$(LANE_BUILD)/1_synth.log)

$(LANE_BUILD)/synth_report.rpt: flow/common/synth_report.tcl $(LANE_BUILD)/1_synth.v $(LANE_SDC)
	DESIGN=kkr_lane BUILD_DIR=$(LANE_BUILD) SDC_FILE=$(LANE_SDC) \
	  sta -no_init -threads $(LANE_THREADS) -exit $< $(call lane_log,$@.log)
	mv $@.log $@

# Cell counts for the accepted Hilbert lengths, each from its own package copy
lane-taps: $(foreach taps,$(LANE_TAPS),build/kkr_lane_taps$(taps)/synth_report.rpt)
	@grep -H "standard cells\|cell area\|SLVT" $^

build/kkr_lane_taps%/1_synth.v: flow/common/synth.tcl $(wildcard rtl/*.sv)
	mkdir -p $(@D)
	DESIGN=kkr_lane BUILD_DIR=$(@D) RTL_FILES="$(LANE_RTL)" RTL_DIRS=rtl HILBERT_TAPS=$* THREADS=$(LANE_THREADS) \
	  CLOCK_PERIOD_PS=941 yosys -c $< $(call lane_log,$(@D)/1_synth.log)

build/kkr_lane_taps%/synth_report.rpt: flow/common/synth_report.tcl build/kkr_lane_taps%/1_synth.v
	DESIGN=kkr_lane BUILD_DIR=$(@D) SDC_FILE=$(LANE_SDC) \
	  sta -no_init -threads $(LANE_THREADS) -exit $< $(call lane_log,$@.log)
	mv $@.log $@

# The top keeps kkr_lane as a black box and the history SRAMs as macros
top-synth: $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/synth_report.rpt

$(TOP_BUILD)/1_synth.v: flow/common/synth.tcl $(wildcard rtl/*.sv)
	mkdir -p $(TOP_BUILD)
	DESIGN=detmold_kkr BUILD_DIR=$(TOP_BUILD) RTL_FILES="$(TOP_RTL)" RTL_DIRS=rtl THREADS=$(LANE_THREADS) \
	  BLACKBOXES=kkr_lane MACROS=fakeregfile_128x64 \
	  CLOCK_PERIOD_PS=941 yosys -c $< $(call lane_log,$(TOP_BUILD)/1_synth.log)

$(TOP_BUILD)/synth_report.rpt: flow/common/synth_report.tcl $(TOP_BUILD)/1_synth.v $(TOP_SDC)
	DESIGN=detmold_kkr BUILD_DIR=$(TOP_BUILD) SDC_FILE=$(TOP_SDC) MACROS=fakeregfile_128x64 \
	  sta -no_init -threads $(LANE_THREADS) -exit $< $(call lane_log,$@.log)
	mv $@.log $@

# -----------------------------------------------------------------------------
# Floorplan and power grid
# -----------------------------------------------------------------------------

$(LANE_BUILD)/2_floorplan.odb: flow/lane/floorplan.tcl flow/common/platform.tcl \
    flow/common/scan_swap.tcl $(LANE_BUILD)/1_synth.v $(LANE_SDC)
	$(LANE_ENV) $(LANE_OPENROAD) $< $(call lane_log,$(LANE_BUILD)/2_floorplan.log)

$(LANE_BUILD)/2_pdn.odb: flow/lane/pdn.tcl $(LANE_BUILD)/2_floorplan.odb
	$(LANE_ENV) $(LANE_OPENROAD) $< $(call lane_log,$(LANE_BUILD)/2_pdn.log)

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

$(LANE_BUILD)/3_place_gp.odb: flow/lane/global_place.tcl flow/common/scan_stitch.tcl flow/common/fanout_tree.tcl \
    $(LANE_BUILD)/2_pdn.odb $(LANE_SDC)
	$(LANE_ENV) $(LANE_OPENROAD) $< $(call lane_log,$(LANE_BUILD)/3_place_gp.log)

# CI stops here: both modes' constraints, macros and supplies are checked
$(LANE_BUILD)/3_place_gp.checked: flow/lane/check.tcl $(LANE_BUILD)/3_place_gp.odb $(LANE_SDC) $(LANE_SHIFT_SDC)
	$(LANE_ENV) $(LANE_OPENROAD) $< $(call lane_log,$(LANE_BUILD)/3_check_func.log)
	$(LANE_ENV) SDC_FILE=$(LANE_SHIFT_SDC) $(LANE_OPENROAD) $< $(call lane_log,$(LANE_BUILD)/3_check_shift.log)
	touch $@

$(LANE_BUILD)/3_place_dp.odb: flow/lane/detailed_place.tcl $(LANE_BUILD)/3_place_gp.odb
	$(LANE_ENV) $(LANE_OPENROAD) $< $(call lane_log,$(LANE_BUILD)/3_place_dp.log)

$(LANE_BUILD)/kkr_lane_placed.png: flow/lane/image.tcl $(LANE_BUILD)/3_place_dp.odb
	$(LANE_ENV) IMAGE_STAGE=3_place_dp IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $< $(call lane_log,$(LANE_BUILD)/image.log)

# -----------------------------------------------------------------------------
# Clock trees and routing
# -----------------------------------------------------------------------------

# Repair after the tree sees setup at SS and hold at FF in one session
LANE_ROUTE_ENV = $(LANE_ENV) THREADS=$(LANE_ROUTE_THREADS) CORNERS="SS FF"
LANE_ROUTE_THREADS := 8

.PHONY: lane-cts lane-grt lane-route lane-repair lane-final lane-gds lane-routed-image lane-signoff
lane-cts: $(LANE_BUILD)/4_cts.odb
lane-grt: $(LANE_BUILD)/5_1_grt.odb
lane-route: $(LANE_BUILD)/5_2_route.odb
lane-repair: $(LANE_BUILD)/5_3_repair.odb
lane-final: $(LANE_BUILD)/6_final.odb
lane-gds: $(LANE_BUILD)/6_final.gds
lane-routed-image: $(LANE_BUILD)/kkr_lane_routed.png

$(LANE_BUILD)/4_cts.odb: flow/lane/cts.tcl flow/lane/report.tcl $(LANE_BUILD)/3_place_dp.odb
	$(LANE_ROUTE_ENV) $(LANE_OPENROAD) $< $(call lane_log,$(LANE_BUILD)/4_cts.log)

$(LANE_BUILD)/5_1_grt.odb: flow/lane/global_route.tcl flow/lane/report.tcl $(LANE_BUILD)/4_cts.odb
	$(LANE_ROUTE_ENV) $(LANE_OPENROAD) $< $(call lane_log,$(LANE_BUILD)/5_1_grt.log)

# Hold in shift mode as a stage of its own, then functional setup again
$(LANE_BUILD)/5_1_shift.odb: flow/lane/shift_hold.tcl flow/lane/report.tcl $(LANE_BUILD)/5_1_grt.odb $(LANE_SHIFT_SDC)
	$(LANE_ROUTE_ENV) SHIFT_SDC_FILE=$(LANE_SHIFT_SDC) $(LANE_OPENROAD) $< $(call lane_log,$(LANE_BUILD)/5_1_shift.log)
	$(LANE_ROUTE_ENV) CHECK_ONLY=1 $(LANE_OPENROAD) $< $(call lane_log,$(LANE_BUILD)/5_1_shift_func.log)

$(LANE_BUILD)/5_2_route.odb: flow/lane/detailed_route.tcl $(LANE_BUILD)/5_1_shift.odb
	$(LANE_ROUTE_ENV) $(LANE_OPENROAD) $< $(call lane_log,$(LANE_BUILD)/5_2_route.log)

# Setup is repaired on the routed wires, from a SPEF of their own
$(LANE_BUILD)/5_3_repair.odb: flow/lane/extract.tcl flow/lane/route_repair.tcl flow/common/vt_swap.tcl flow/lane/report.tcl $(LANE_BUILD)/5_2_route.odb
	$(LANE_ROUTE_ENV) EXTRACT_STAGE=5_2_route $(LANE_OPENROAD) flow/lane/extract.tcl $(call lane_log,$(LANE_BUILD)/5_2_route_extract.log)
	$(LANE_ROUTE_ENV) $(LANE_OPENROAD) flow/lane/route_repair.tcl $(call lane_log,$(LANE_BUILD)/5_3_repair.log)

# The final database, DEF, netlist and SPEF are written together
$(LANE_BUILD)/6_final.odb: flow/lane/finish.tcl flow/lane/report.tcl flow/common/window_taps.tcl $(LANE_BUILD)/5_3_repair.odb
	$(LANE_ROUTE_ENV) $(LANE_OPENROAD) $< $(call lane_log,$(LANE_BUILD)/6_final.log)

$(LANE_BUILD)/6_final.def $(LANE_BUILD)/6_final.v $(LANE_BUILD)/6_final.spef: $(LANE_BUILD)/6_final.odb

# The DEF is written with the final database, so the database stands for it
$(LANE_BUILD)/6_final.gds: flow/common/stream_gds.sh $(LANE_BUILD)/6_final.odb
	bash $< kkr_lane $(LANE_BUILD)/6_final.def $@ $(call lane_log,$(LANE_BUILD)/6_final_gds.log)

$(LANE_BUILD)/kkr_lane_routed.png: flow/lane/image.tcl $(LANE_BUILD)/6_final.odb
	$(LANE_ENV) IMAGE_STAGE=6_final IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $< $(call lane_log,$(LANE_BUILD)/image_routed.log)

# -----------------------------------------------------------------------------
# Views for the top level
# -----------------------------------------------------------------------------

# Views come from the final database and its SPEF. LANE_VIEW_STAGE=5_1_grt
# gives earlier ones from the global route, with estimated wires.
LANE_VIEW_STAGE ?= 6_final
LANE_VIEW_INPUTS = $(LANE_BUILD)/$(LANE_VIEW_STAGE).odb $(if $(filter 6_final,$(LANE_VIEW_STAGE)),$(LANE_BUILD)/6_final.spef)
LANE_VIEW_ENV = $(LANE_ENV) THREADS=2 VIEW_STAGE=$(LANE_VIEW_STAGE)

.PHONY: lane-views
lane-views: $(LANE_BUILD)/kkr_lane.lef $(foreach corner,ss tt ff,$(LANE_BUILD)/kkr_lane_$(corner).lib)

# A view is replaced only when its content changes, so that a change of the
# final database that leaves the views as they were (such as extra taps)
# does not redo the top's layout. The stamp carries the date of the run;
# the view keeps the date of its content.
$(LANE_BUILD)/kkr_lane.lef.stamp: flow/lane/abstract.tcl scripts/keep_if_same.sh $(LANE_BUILD)/$(LANE_VIEW_STAGE).odb
	$(LANE_VIEW_ENV) $(LANE_OPENROAD) $< $(call lane_log,$(LANE_BUILD)/abstract.log)
	bash scripts/keep_if_same.sh $(LANE_BUILD)/kkr_lane.lef.new $(LANE_BUILD)/kkr_lane.lef
	touch $@

# One corner a session, because with several loaded every view gets the
# slow corner's clock-to-output
$(LANE_BUILD)/kkr_lane_%.lib.stamp: flow/lane/views.tcl flow/common/timing_view.tcl scripts/keep_if_same.sh \
    $(LANE_VIEW_INPUTS) $(LANE_SDC)
	$(LANE_VIEW_ENV) CORNERS=$(shell echo $* | tr a-z A-Z) $(LANE_OPENROAD) $< $(call lane_log,$(LANE_BUILD)/views_$*.log)
	bash scripts/keep_if_same.sh $(LANE_BUILD)/kkr_lane_$*.lib.new $(LANE_BUILD)/kkr_lane_$*.lib
	touch $@

# Kept, or make would delete them as intermediate files and redo the views
.PRECIOUS: $(LANE_BUILD)/kkr_lane_%.lib.stamp
$(LANE_BUILD)/kkr_lane.lef: $(LANE_BUILD)/kkr_lane.lef.stamp ;
$(LANE_BUILD)/kkr_lane_%.lib: $(LANE_BUILD)/kkr_lane_%.lib.stamp ;

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

lane-signoff: $(LANE_BUILD)/6_final.gds $(LANE_BUILD)/6_final.odb
	signoff run signoff/kkr_lane.toml -j $(LANE_ROUTE_THREADS) --out build/signoff/kkr_lane
