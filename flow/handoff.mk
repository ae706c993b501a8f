# =============================================================================
# handoff.mk : hand-off views of both levels and their checks
# =============================================================================

# The databases handed off and the sign-off runs that judged them. Another
# top database (an ECO) is handed off by naming its build and sign-off
# folders on the command line.
HANDOFF_TOP_BUILD    ?= build/detmold_kkr
HANDOFF_TOP_SIGNOFF  ?= build/signoff/detmold_kkr
HANDOFF_LANE_BUILD   ?= build/kkr_lane
HANDOFF_LANE_SIGNOFF ?= build/signoff/kkr_lane
HANDOFF_DIR          ?= build/handoff

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
HANDOFF_SRAM    := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
HANDOFF_STA      = sta -no_init -threads 2 -exit
upper            = $(shell echo $(1) | tr a-z A-Z)

HANDOFF_SDC_FILES = $(foreach design,detmold_kkr kkr_lane,$(foreach corner,$(HANDOFF_CORNERS), \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(design)_$(corner).$(mode).sdc)))

HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/, \
  detmold_kkr.gds detmold_kkr.lef detmold_kkr_ss.lib detmold_kkr_tt.lib detmold_kkr_ff.lib \
  detmold_kkr.v detmold_kkr_ss.spef detmold_kkr_tt.spef detmold_kkr_ff.spef \
  kkr_lane.gds kkr_lane.lef kkr_lane_ss.lib kkr_lane_tt.lib kkr_lane_ff.lib \
  kkr_lane.v kkr_lane_ss.spef kkr_lane_tt.spef kkr_lane_ff.spef) \
  $(HANDOFF_SDC_FILES)

.PHONY: handoff handoff-slacks top-view-check handoff-check handoff-check-bad

handoff: $(HANDOFF_FILES)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS

# -----------------------------------------------------------------------------
# Constraints, one file a level, corner and mode
# -----------------------------------------------------------------------------

# $(call handoff_sdc,design,corner,mode,signoff folder,netlist,other Liberty)
# Port budgets name the sign-off's reference register of that corner and
# mode, with its latency
define handoff_sdc
$(HANDOFF_DIR)/$(1)_$(2).$(3).sdc: flow/handoff/constraints.tcl flow/handoff/cell_liberty.tcl \
    constraints/$(1).$(3).sdc $(4)/report.json $(5) $(6)
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$(call upper,$(2)) HANDOFF_SDC_SOURCE=constraints/$(1).$(3).sdc \
	  HANDOFF_SDC_REFERENCE=$(4)/timing/$(3)/$(call upper,$(2))/effective.sdc HANDOFF_SDC_OUT=$$@ \
	  HANDOFF_NETLIST=$(5) HANDOFF_SPEF=$(4)/parasitics/$(call upper,$(2)).spef HANDOFF_LIBERTY="$(6)" \
	  $(HANDOFF_STA) $$< > $(HANDOFF_DIR)/$(1)_$(2).$(3).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/$(1)_$(2).$(3).log; exit 1; }
endef

$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
  $(eval $(call handoff_sdc,detmold_kkr,$(corner),$(mode),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_TOP_BUILD)/6_final.v, \
    $(HANDOFF_SRAM) $(HANDOFF_LANE_BUILD)/kkr_lane_$(corner).lib)) \
  $(eval $(call handoff_sdc,kkr_lane,$(corner),$(mode),$(HANDOFF_LANE_SIGNOFF),$(HANDOFF_LANE_BUILD)/6_final.v,))))

# -----------------------------------------------------------------------------
# Top timing model and abstract
# -----------------------------------------------------------------------------

handoff_flat_env = FLOW_DIR=flow HANDOFF_CORNER=$(call upper,$(1)) HANDOFF_WORK=$(HANDOFF_DIR)/views_$(1).work \
  HANDOFF_TOP_NETLIST=$(HANDOFF_TOP_BUILD)/6_final.v HANDOFF_LANE_NETLIST=$(HANDOFF_LANE_BUILD)/6_final.v \
  HANDOFF_TOP_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(call upper,$(1)).spef \
  HANDOFF_LANE_SPEF=$(HANDOFF_LANE_SIGNOFF)/parasitics/$(call upper,$(1)).spef HANDOFF_SRAM_LIB=$(HANDOFF_SRAM)

# The top's timing model is written from both levels timed flat, one corner
# a session, since with several loaded every view gets the slow corner's
# clock-to-output
$(HANDOFF_DIR)/detmold_kkr_%.lib: flow/handoff/top_views.tcl flow/handoff/flat_design.tcl flow/handoff/cell_liberty.tcl \
    flow/common/timing_view.tcl $(HANDOFF_DIR)/detmold_kkr_%.func.sdc $(HANDOFF_TOP_BUILD)/6_final.v \
    $(HANDOFF_LANE_BUILD)/6_final.v $(HANDOFF_TOP_SIGNOFF)/report.json $(HANDOFF_LANE_SIGNOFF)/report.json
	mkdir -p $(HANDOFF_DIR)
	$(call handoff_flat_env,$*) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW_SDC=$(HANDOFF_DIR)/detmold_kkr_$*.func.sdc \
	  $(HANDOFF_STA) $< > $(HANDOFF_DIR)/views_$*.log 2>&1 || { tail -n 40 $(HANDOFF_DIR)/views_$*.log; exit 1; }
	rm -rf $(HANDOFF_DIR)/views_$*.work

$(HANDOFF_DIR)/detmold_kkr.lef: flow/handoff/top_abstract.tcl $(HANDOFF_TOP_BUILD)/6_final.odb $(HANDOFF_LANE_BUILD)/kkr_lane.lef
	mkdir -p $(HANDOFF_DIR)
	FLOW_DIR=flow THREADS=2 MACROS=fakeregfile_128x64 HANDOFF_TOP_BUILD=$(HANDOFF_TOP_BUILD) \
	  HANDOFF_LANE_LEF=$(HANDOFF_LANE_BUILD)/kkr_lane.lef HANDOFF_DIR=$(HANDOFF_DIR) \
	  openroad -no_init -exit $< > $(HANDOFF_DIR)/abstract.log 2>&1 || { tail -n 40 $(HANDOFF_DIR)/abstract.log; exit 1; }

# -----------------------------------------------------------------------------
# Copies
# -----------------------------------------------------------------------------

# Parasitics of each corner as the sign-off run extracted them
$(HANDOFF_DIR)/detmold_kkr_%.spef: $(HANDOFF_TOP_SIGNOFF)/report.json
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$(call upper,$*).spef $@

$(HANDOFF_DIR)/kkr_lane_%.spef: $(HANDOFF_LANE_SIGNOFF)/report.json
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_LANE_SIGNOFF)/parasitics/$(call upper,$*).spef $@

$(HANDOFF_DIR)/detmold_kkr.%: $(HANDOFF_TOP_BUILD)/6_final.%
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/kkr_lane.%: $(HANDOFF_LANE_BUILD)/6_final.%
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The partition's own views, as the top's flow reads them
$(HANDOFF_DIR)/kkr_lane.lef: $(HANDOFF_LANE_BUILD)/kkr_lane.lef
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/kkr_lane_%.lib: $(HANDOFF_LANE_BUILD)/kkr_lane_%.lib
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# -----------------------------------------------------------------------------
# Checks of the hand-off views
# -----------------------------------------------------------------------------

HANDOFF_CHECK ?= build/handoff_check
handoff_signoff = $(if $(filter detmold_kkr,$(1)),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_LANE_SIGNOFF))
lower           = $(shell echo $(1) | tr A-Z a-z)

# $(call slack_session,design,corner,mode,stem,constraints,more variables):
# one sta session on the hand-off views alone, report in stem.rpt, slacks in
# stem.slacks and log in stem.log
slack_session = env SLACK_DESIGN=$(1) SLACK_CORNER=$(2) SLACK_MODE=$(3) SLACK_VIEWS=$(HANDOFF_DIR) \
  SLACK_SRAM_LIB=$(HANDOFF_SRAM) SLACK_SDC=$(5) SLACK_TABLE=$(4).slacks REPORT_FILE=$(4).rpt $(6) \
  $(HANDOFF_STA) scripts/handoff_slacks.tcl > $(4).log 2>&1

# Each level, mode and corner is timed once with the sign-off's constraints
# as read and once with the hand-off constraints, which must give the same
# slack at every port
slack_pair = $(call slack_session,$(1),$(2),$(3),$(HANDOFF_CHECK)/signoff.$(1).$(3).$(2),$(call handoff_signoff,$(1))/timing/$(3)/$(2)/effective.sdc,SLACK_SDC_NS=1) \
  && $(call slack_session,$(1),$(2),$(3),$(HANDOFF_CHECK)/handoff.$(1).$(3).$(2),$(HANDOFF_DIR)/$(1)_$(call lower,$(2)).$(3).sdc, \
    SLACK_REFERENCE_TABLE=$(HANDOFF_CHECK)/signoff.$(1).$(3).$(2).slacks SLACK_SIGNOFF_REPORT=$(call handoff_signoff,$(1))/report.json)

# Every pair of a corner runs, and the corner fails if any of them fails
slack_corner = failed=0; \
  $(call slack_pair,detmold_kkr,$(1),func) || failed=1; \
  $(call slack_pair,detmold_kkr,$(1),shift) || failed=1; \
  $(call slack_pair,kkr_lane,$(1),func) || failed=1; \
  $(call slack_pair,kkr_lane,$(1),shift) || failed=1; \
  exit $$failed

# $(call view_session,corner,view,stem): the top view against flat timing of
# the hand-off netlists and parasitics
view_session = env CHECKS_BUILD=$(3).work FLAT_CORNER=$(1) FLAT_SDC=$(HANDOFF_CHECK)/view_arcs_$(1).sdc \
  FLAT_TOP_NETLIST=$(HANDOFF_DIR)/detmold_kkr.v FLAT_LANE_NETLIST=$(HANDOFF_DIR)/kkr_lane.v \
  FLAT_TOP_SPEF=$(HANDOFF_DIR)/detmold_kkr_$(call lower,$(1)).spef FLAT_LANE_SPEF=$(HANDOFF_DIR)/kkr_lane_$(call lower,$(1)).spef \
  FLAT_SRAM_LIB=$(HANDOFF_SRAM) VIEW_LIB=$(2) REPORT_FILE=$(3).rpt \
  $(HANDOFF_STA) scripts/top_view_check.tcl > $(3).log 2>&1

# The view's arcs carry no derates and no port budgets, so flat timing reads
# the view's own constraints without them
view_constraints = sed -e '/^set_driving_cell /d' -e '/^set_timing_derate /d' -e '/^ *set_\(input\|output\)_delay /d' \
  $(HANDOFF_DIR)/detmold_kkr_$(call lower,$(1)).func.sdc > $(HANDOFF_CHECK)/view_arcs_$(1).sdc

# Port slacks at SS and FF in both modes, both levels
handoff-slacks: scripts/handoff_slacks.tcl flow/handoff/cell_liberty.tcl $(HANDOFF_FILES)
	mkdir -p $(HANDOFF_CHECK)
	rm -f $(HANDOFF_CHECK)/signoff.* $(HANDOFF_CHECK)/handoff.*
	status=0; \
	( $(call slack_corner,SS) ) & slack_ss=$$!; \
	( $(call slack_corner,FF) ) & slack_ff=$$!; \
	wait $$slack_ss || status=1; \
	wait $$slack_ff || status=1; \
	cat $(HANDOFF_CHECK)/handoff.*.rpt > $(HANDOFF_CHECK)/handoff_slacks.txt; \
	grep -h "^[a-z]\|^  \(pass\|FAIL\|info\)" $(HANDOFF_CHECK)/handoff_slacks.txt; \
	exit $$status

# The top view's arcs at SS and FF, the two flat sessions side by side
top-view-check: scripts/top_view_check.tcl scripts/flat_load.tcl $(HANDOFF_FILES)
	mkdir -p $(HANDOFF_CHECK)
	rm -rf $(HANDOFF_CHECK)/top_view_*
	$(call view_constraints,SS)
	$(call view_constraints,FF)
	status=0; \
	$(call view_session,SS,$(HANDOFF_DIR)/detmold_kkr_ss.lib,$(HANDOFF_CHECK)/top_view_SS) & view_ss=$$!; \
	$(call view_session,FF,$(HANDOFF_DIR)/detmold_kkr_ff.lib,$(HANDOFF_CHECK)/top_view_FF) & view_ff=$$!; \
	wait $$view_ss || status=1; \
	wait $$view_ff || status=1; \
	cat $(HANDOFF_CHECK)/top_view_SS.rpt $(HANDOFF_CHECK)/top_view_FF.rpt > $(HANDOFF_CHECK)/top_view_check.txt; \
	grep -h "^  \(pass\|FAIL\|info\)\|^View\|^  [A-Za-z].*  *[0-9]" $(HANDOFF_CHECK)/top_view_check.txt; \
	exit $$status

handoff-check: handoff-slacks top-view-check

# A spoiled reference register in the hand-off constraints and a spoiled top
# view must each fail
HANDOFF_BAD = $(HANDOFF_CHECK)/bad

handoff-check-bad: tests/cases/handoff_bad.tcl scripts/handoff_slacks.tcl scripts/top_view_check.tcl $(HANDOFF_FILES)
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	tclsh $< $(HANDOFF_DIR)/detmold_kkr_ss.func.sdc $(HANDOFF_TOP_SIGNOFF)/timing/func/FF/effective.sdc \
	  $(HANDOFF_DIR)/detmold_kkr_ff.lib $(HANDOFF_BAD)
	$(call slack_session,detmold_kkr,SS,func,$(HANDOFF_BAD)/signoff,$(HANDOFF_TOP_SIGNOFF)/timing/func/SS/effective.sdc,SLACK_SDC_NS=1)
	! $(call slack_session,detmold_kkr,SS,func,$(HANDOFF_BAD)/slacks,$(HANDOFF_BAD)/detmold_kkr_ss.func.sdc, \
	  SLACK_REFERENCE_TABLE=$(HANDOFF_BAD)/signoff.slacks SLACK_SIGNOFF_REPORT=$(HANDOFF_TOP_SIGNOFF)/report.json)
	$(call view_constraints,FF)
	! $(call view_session,FF,$(HANDOFF_BAD)/detmold_kkr_ff.lib,$(HANDOFF_BAD)/top_view)
	grep "FAIL  slacks as sign-off func SS .* over 0.01 ps" $(HANDOFF_BAD)/slacks.rpt
	grep "FAIL  sign-off setup/func/SS .*err_data\[31\]" $(HANDOFF_BAD)/slacks.rpt
	grep "clock to output fld_data\[130\] from core_clk rise rise: view .* flat min" $(HANDOFF_BAD)/top_view.rpt
	grep "hold at inputs err_data\[7\] from core_clk rise fall" $(HANDOFF_BAD)/top_view.rpt
	grep "no view arc: adc_data\[17\] from lane_clk\[0\], setup, fall edge, rise" $(HANDOFF_BAD)/top_view.rpt
	grep "FAIL  view arcs FF " $(HANDOFF_BAD)/top_view.rpt
