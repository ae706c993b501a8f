# =============================================================================
# lane.mk : kkr_lane synthesis through detailed placement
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

$(LANE_BUILD)/1_synth.v: flow/common/synth.tcl $(wildcard rtl/*.sv)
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

$(LANE_BUILD)/3_place_gp.odb: flow/lane/global_place.tcl flow/common/scan_stitch.tcl \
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
	$(LANE_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -exit $< $(call lane_log,$(LANE_BUILD)/image.log)

# -----------------------------------------------------------------------------
# Views for the top level
# -----------------------------------------------------------------------------

.PHONY: lane-views
lane-views: $(LANE_BUILD)/kkr_lane.lef $(LANE_BUILD)/kkr_lane_ss.lib

$(LANE_BUILD)/kkr_lane.lef: flow/lane/abstract.tcl $(LANE_BUILD)/3_place_dp.odb
	$(LANE_ENV) $(LANE_OPENROAD) $< $(call lane_log,$(LANE_BUILD)/abstract.log)

# Budget model until the partition has a clock tree
$(LANE_BUILD)/kkr_lane_ss.lib: flow/lane/budget_views.py $(LANE_BUILD)/kkr_lane.lef
	python3 $< $(LANE_BUILD)/kkr_lane.lef $@
