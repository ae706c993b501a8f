# =============================================================================
# eco1.mk : release 1.1, lane exclusion as an ECO on release 1.0
# =============================================================================

ECO1_SRC   := build/eco1/src
ECO1_BUILD := build/detmold_kkr_eco1
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco1-src eco1-synth

# -----------------------------------------------------------------------------
# Patched copy of the RTL, bench, model and test inputs
# -----------------------------------------------------------------------------

# The copy is made afresh in a scratch folder and synchronized by content, so
# that files whose content is unchanged keep their dates.
eco1-src: $(ECO1_SRC)/design.json

$(ECO1_SRC)/design.json: $(ECO1_PATCHES) eco/design_json.py design.json $(wildcard rtl/*.sv) \
    $(wildcard tb/*.sv tb/*.svh tb/macros/*) $(wildcard model/*.py) $(wildcard tests/cases/*)
	rm -rf build/eco1/scratch
	mkdir -p build/eco1/scratch $(ECO1_SRC)
	cp -r rtl tb model tests design.json build/eco1/scratch/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d build/eco1/scratch < $$patch || exit 1; done
	cd build/eco1/scratch && PYTHONDONTWRITEBYTECODE=1 python3 model/gen_cases.py tests/cases > /dev/null
	python3 eco/design_json.py build/eco1/scratch/design.json $(ECO1_SRC) > build/eco1/scratch/design.json.new
	mv build/eco1/scratch/design.json.new build/eco1/scratch/design.json
	rsync -rc --delete build/eco1/scratch/ $(ECO1_SRC)/
	rm -rf build/eco1/scratch

# -----------------------------------------------------------------------------
# Synthesis of the patched top
# -----------------------------------------------------------------------------

eco1-synth: $(ECO1_BUILD)/1_synth.v

# The copy's RTL files, once it exists, so that a change of the bench alone
# never redoes the layout
ECO1_RTL = $(wildcard $(ECO1_SRC)/rtl/*.sv)

$(ECO1_BUILD)/1_synth.v: flow/common/synth.tcl $(ECO1_RTL) | $(ECO1_SRC)/design.json
	mkdir -p $(ECO1_BUILD)
	DESIGN=detmold_kkr BUILD_DIR=$(ECO1_BUILD) RTL_DIRS=$(ECO1_SRC)/rtl THREADS=$(LANE_THREADS) \
	  RTL_FILES="$(addprefix $(ECO1_SRC)/,$(TOP_RTL))" BLACKBOXES=kkr_lane MACROS=fakeregfile_128x64 \
	  CLOCK_PERIOD_PS=941 yosys -c $< $(call lane_log,$(ECO1_BUILD)/1_synth.log)

# -----------------------------------------------------------------------------
# Changed cones
# -----------------------------------------------------------------------------

# Generic netlists of both releases show which registers' logic changed, and
# the mapped netlists give the cones that go into the database
ECO1_GENERIC = DESIGN=detmold_kkr THREADS=$(LANE_THREADS) BLACKBOXES=kkr_lane MACROS=fakeregfile_128x64

$(ECO1_BUILD)/generic_release.v: flow/eco1/generic.tcl $(wildcard rtl/*.sv)
	mkdir -p $(ECO1_BUILD)
	$(ECO1_GENERIC) RTL_DIRS=rtl RTL_FILES="$(TOP_RTL)" GENERIC_NETLIST=$@ \
	  yosys -c $< $(call lane_log,$(ECO1_BUILD)/generic_release.log)

$(ECO1_BUILD)/generic.v: flow/eco1/generic.tcl $(ECO1_RTL) | $(ECO1_SRC)/design.json
	mkdir -p $(ECO1_BUILD)
	$(ECO1_GENERIC) RTL_DIRS=$(ECO1_SRC)/rtl RTL_FILES="$(addprefix $(ECO1_SRC)/,$(TOP_RTL))" GENERIC_NETLIST=$@ \
	  yosys -c $< $(call lane_log,$(ECO1_BUILD)/generic.log)

$(ECO1_BUILD)/cone_patch_lists.tcl: flow/eco1/cone_patch.py $(ECO1_BUILD)/generic_release.v $(ECO1_BUILD)/generic.v \
    $(TOP_BUILD)/1_synth.v $(ECO1_BUILD)/1_synth.v
	python3 $< $(ECO1_BUILD)/generic_release.v $(ECO1_BUILD)/generic.v $(TOP_BUILD)/1_synth.v $(ECO1_BUILD)/1_synth.v $@ \
	  $(call lane_log,$(ECO1_BUILD)/cone_patch.log)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The ECO starts from release 1.0's final database. After the patch and its
# route, the release's own stages from the route repair to the final
# database run again on the ECO's folder.
ECO1_ENV = FLOW_DIR=flow THREADS=$(TOP_THREADS) MACROS=fakeregfile_128x64 TOP_BUILD=$(ECO1_BUILD) \
  TOP_SDC=$(TOP_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) LANE_VIEWS=$(LANE_VIEWS) \
  RELEASE_BUILD=$(TOP_BUILD) ECO_BUILD=$(ECO1_BUILD)

define eco1_stage
$(ECO1_ENV) $(if $(3),THREADS=$(3)) /usr/bin/time -f "%e s" -o $(1).time \
  openroad -no_init -threads $(or $(3),$(TOP_THREADS)) -exit $(2) $(call top_log,$(1).log)
endef
ECO1_OPENROAD = $(ECO1_ENV) openroad -no_init -threads $(TOP_THREADS) -exit

.PHONY: eco1-patch eco1-route eco1-final eco1-gds eco1-routed-image

eco1-patch: $(ECO1_BUILD)/5_1_patch.odb
eco1-route: $(ECO1_BUILD)/5_2_route.odb
eco1-final: $(ECO1_BUILD)/6_final.odb
eco1-gds: $(ECO1_BUILD)/6_final.gds
eco1-routed-image: $(ECO1_BUILD)/detmold_kkr_routed.png

$(ECO1_BUILD)/5_1_patch.odb: flow/eco1/patch.tcl $(ECO1_BUILD)/cone_patch_lists.tcl $(TOP_BUILD)/6_final.odb $(TOP_CORNER_TCL)
	$(call eco1_stage,$(ECO1_BUILD)/5_1_patch,$<)

$(ECO1_BUILD)/5_2_route.odb: flow/eco1/route.tcl $(ECO1_BUILD)/5_1_patch.odb
	$(call eco1_stage,$(ECO1_BUILD)/5_2_route,$<,$(TOP_ROUTE_THREADS))

$(ECO1_BUILD)/5_3_repair.odb: flow/top/extract.tcl flow/top/route_repair.tcl flow/common/vt_swap.tcl \
    flow/top/stage_report.tcl $(TOP_CORNER_TCL) $(ECO1_BUILD)/5_2_route.odb
	$(ECO1_OPENROAD) flow/top/extract.tcl $(call top_log,$(ECO1_BUILD)/5_2_route_extract.log)
	$(call eco1_stage,$(ECO1_BUILD)/5_3_repair,flow/top/route_repair.tcl)

$(ECO1_BUILD)/5_4_eco.odb: flow/top/eco.tcl flow/top/eco_func_hold.tcl flow/top/trunk_correct.tcl flow/common/vt_swap.tcl \
    flow/common/platform.tcl flow/top/clock_report.tcl $(ECO1_BUILD)/5_3_repair.odb $(TOP_SDC) $(TOP_SHIFT_SDC)
	$(ECO1_OPENROAD) flow/top/eco_func_hold.tcl $(call top_log,$(ECO1_BUILD)/5_4_eco_func_hold.log)
	$(call eco1_stage,$(ECO1_BUILD)/5_4_eco,$<,$(TOP_ROUTE_THREADS))

$(ECO1_BUILD)/5_5_swap.odb: flow/top/eco_swap.tcl flow/top/extract.tcl flow/common/vt_swap.tcl \
    flow/top/stage_report.tcl $(TOP_CORNER_TCL) $(ECO1_BUILD)/5_4_eco.odb $(TOP_SHIFT_SDC)
	$(ECO1_ENV) EXTRACT_STAGE=5_4_eco openroad -no_init -threads $(TOP_THREADS) -exit flow/top/extract.tcl \
	  $(call top_log,$(ECO1_BUILD)/5_4_eco_extract.log)
	$(call eco1_stage,$(ECO1_BUILD)/5_5_swap,$<)
	$(ECO1_ENV) CHECK_ONLY=1 openroad -no_init -threads $(TOP_THREADS) -exit $< $(call top_log,$(ECO1_BUILD)/5_5_swap_shift.log)

$(ECO1_BUILD)/6_final.odb: flow/top/finish.tcl flow/top/stage_report.tcl flow/common/window_taps.tcl \
    $(TOP_CORNER_TCL) $(ECO1_BUILD)/5_5_swap.odb $(LANE_VIEWS)/6_final.def
	$(call eco1_stage,$(ECO1_BUILD)/6_final,$<)

$(ECO1_BUILD)/6_final.def $(ECO1_BUILD)/6_final.v $(ECO1_BUILD)/6_final.spef: $(ECO1_BUILD)/6_final.odb

$(ECO1_BUILD)/6_final.gds: flow/common/stream_gds.sh flow/common/gds_prefix.py $(ECO1_BUILD)/6_final.odb $(TOP_LANE_GDS)
	EXTRA_LEFS="$$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef $(LANE_VIEWS)/kkr_lane.lef" \
	EXTRA_GDS="$(TOP_LANE_GDS)" GDS_ALLOW_EMPTY="$(TOP_EMPTY_CELLS)" \
	  bash $< detmold_kkr $(ECO1_BUILD)/6_final.def $@ $(call top_log,$(ECO1_BUILD)/6_final_gds.log)

$(ECO1_BUILD)/detmold_kkr_routed.png: flow/top/image.tcl $(ECO1_BUILD)/6_final.odb
	$(ECO1_ENV) IMAGE_STAGE=6_final IMAGE_FILE=$@ IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(TOP_THREADS) -exit $< $(call top_log,$(ECO1_BUILD)/image_routed.log)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

.PHONY: eco1-signoff
eco1-signoff: $(ECO1_BUILD)/6_final.gds
	signoff run signoff/detmold_kkr_eco1.toml --out build/signoff/detmold_kkr_eco1

# -----------------------------------------------------------------------------
# Own checks on the ECO's database
# -----------------------------------------------------------------------------

# The release's own checks, each with its inputs and output folder moved to
# the ECO. The reset simulation runs on the patched RTL.
ECO1_CHECKS = CHECKS_BUILD=build/checks_reports_eco1 CHECKS_TOP_SIGNOFF=build/signoff/detmold_kkr_eco1 \
  DESIGN_TOP_DB=$(ECO1_BUILD)/6_final.odb

.PHONY: eco1-flat-timing eco1-boundary-paths eco1-clock-report eco1-design-report eco1-pin-report \
  eco1-check-floorplan eco1-scan-sim eco1-reset-sim

eco1-flat-timing eco1-boundary-paths eco1-clock-report eco1-design-report eco1-pin-report:
	$(MAKE) --no-print-directory $(patsubst eco1-%,%,$@) $(ECO1_CHECKS)

eco1-check-floorplan: $(ECO1_BUILD)/6_final.odb $(LANE_PLACED)
	CHECK_TOP_DB=$(ECO1_BUILD)/6_final.odb CHECK_LANE_DB=$(LANE_PLACED) $(CHECK_FLOORPLAN)

eco1-scan-sim:
	$(MAKE) --no-print-directory scan-sim CHECKS_SIM=build/checks_sim_eco1 \
	  SCAN_TOP_NETLIST=$(ECO1_BUILD)/6_final.v SCAN_TOP_REPORT=$(ECO1_BUILD)/scan_chains.rpt

eco1-reset-sim: $(ECO1_SRC)/design.json
	$(RESET_SIM) --name reset_eco1 $(foreach file,$(ECO1_RTL),--replace $(file))

# The frozen table of the ECO's sign-off, from its stage records. It is
# committed, and made again by hand when the ECO changes.
.PHONY: eco1-frozen-table
eco1-frozen-table: flow/eco1/frozen_toml.py $(ECO1_BUILD)/6_final.odb
	python3 $< $(ECO1_BUILD) signoff/detmold_kkr_eco1_frozen.toml
