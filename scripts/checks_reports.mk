# =============================================================================
# checks_reports.mk : flat timing, clock and design reports
# =============================================================================

CHECKS_BUILD   := build/checks_reports
CHECKS_THREADS := 2
CHECKS_STA      = sta -no_init -threads $(CHECKS_THREADS) -exit
CHECKS_OPENROAD = openroad -no_init -threads $(CHECKS_THREADS) -exit

# CHECKS_PLACED=1 reads the databases of earlier stages (CHECKS_LANE_STAGE,
# CHECKS_TOP_STAGE) instead of the final views, with parasitics estimated from
# placement. It is for developing the scripts only, and its reports are
# labelled so and kept in a folder of their own.
CHECKS_PLACED     ?= 0
CHECKS_STAGE      ?= 3_place_dp
CHECKS_LANE_STAGE ?= $(CHECKS_STAGE)
CHECKS_TOP_STAGE  ?= $(CHECKS_STAGE)

.PHONY: flat-timing flat-timing-bad boundary-paths clock-report clock-report-bad design-report design-report-bad

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

CHECKS_LANE_SIGNOFF ?= build/signoff/kkr_lane
CHECKS_TOP_SIGNOFF  ?= build/signoff/detmold_kkr
CHECKS_VIEWS        := $(CHECKS_BUILD)/views
CHECKS_LANE_VIEW    := $(CHECKS_VIEWS)/kkr_lane.$(CHECKS_LANE_STAGE)
CHECKS_TOP_VIEW     := $(CHECKS_VIEWS)/detmold_kkr.$(CHECKS_TOP_STAGE)

ifeq ($(CHECKS_PLACED),1)
CHECKS_OUT        := $(CHECKS_BUILD)/$(CHECKS_LANE_STAGE).$(CHECKS_TOP_STAGE)
FLAT_TOP_NETLIST  ?= $(CHECKS_TOP_VIEW).v
FLAT_LANE_NETLIST ?= $(CHECKS_LANE_VIEW).v
FLAT_TOP_SPEF_SS  ?= $(CHECKS_TOP_VIEW).spef
FLAT_TOP_SPEF_FF  ?= $(CHECKS_TOP_VIEW).spef
FLAT_LANE_SPEF_SS ?= $(CHECKS_LANE_VIEW).spef
FLAT_LANE_SPEF_FF ?= $(CHECKS_LANE_VIEW).spef
DESIGN_LANE_DB    ?= build/kkr_lane/$(CHECKS_LANE_STAGE).odb
DESIGN_TOP_DB     ?= build/detmold_kkr/$(CHECKS_TOP_STAGE).odb
CHECKS_INPUTS     := $(CHECKS_TOP_VIEW).v $(CHECKS_LANE_VIEW).v
FLAT_PROPAGATE    := $(if $(filter 3_%,$(CHECKS_LANE_STAGE) $(CHECKS_TOP_STAGE)),0,1)
else
CHECKS_OUT        := $(CHECKS_BUILD)
FLAT_TOP_NETLIST  ?= $(CHECKS_TOP_SIGNOFF)/layout/final.v
FLAT_LANE_NETLIST ?= $(CHECKS_LANE_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF_SS  ?= $(CHECKS_TOP_SIGNOFF)/parasitics/SS.spef
FLAT_TOP_SPEF_FF  ?= $(CHECKS_TOP_SIGNOFF)/parasitics/FF.spef
FLAT_LANE_SPEF_SS ?= $(CHECKS_LANE_SIGNOFF)/parasitics/SS.spef
FLAT_LANE_SPEF_FF ?= $(CHECKS_LANE_SIGNOFF)/parasitics/FF.spef
DESIGN_LANE_DB    ?= build/kkr_lane/6_final.odb
DESIGN_TOP_DB     ?= build/detmold_kkr/6_final.odb
CHECKS_INPUTS     :=
FLAT_PROPAGATE    := 1
# The port budgets count from the top's sign-off reference pins, for a mode
# and corner (scripts/budget_reference.tcl)
flat_reference    = FLAT_REFERENCE_SDC=$(CHECKS_TOP_SIGNOFF)/timing/$(1)/$(2)/effective.sdc
endif

FLAT_SDC_func    ?= constraints/detmold_kkr.func.sdc
FLAT_SDC_shift   ?= constraints/detmold_kkr.shift.sdc
FLAT_SRAM_LIB    ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
DESIGN_LANE_JSON ?= $(CHECKS_LANE_SIGNOFF)/report.json
DESIGN_TOP_JSON  ?= $(CHECKS_TOP_SIGNOFF)/report.json

# -----------------------------------------------------------------------------
# Placed views for development
# -----------------------------------------------------------------------------

CHECKS_PLACED_LIBS = build/kkr_lane/kkr_lane_ss.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# The databases are named by absolute path, so make takes them as they are
# and never reruns the flow stages that build them.
$(CHECKS_LANE_VIEW).v: scripts/placed_views.tcl constraints/kkr_lane.func.sdc $(abspath $(DESIGN_LANE_DB))
	mkdir -p $(@D)
	PLACED_DB=$(abspath $(DESIGN_LANE_DB)) PLACED_SDC=constraints/kkr_lane.func.sdc NETLIST_OUT=$@ \
	  SPEF_OUT=$(CHECKS_LANE_VIEW).spef $(CHECKS_OPENROAD) $< > $(CHECKS_LANE_VIEW).log 2>&1 \
	  || { tail -n 20 $(CHECKS_LANE_VIEW).log; exit 1; }

$(CHECKS_TOP_VIEW).v: scripts/placed_views.tcl $(FLAT_SDC_func) $(abspath $(DESIGN_TOP_DB))
	mkdir -p $(@D)
	PLACED_DB=$(abspath $(DESIGN_TOP_DB)) PLACED_SDC=$(FLAT_SDC_func) EXTRA_LIBS="$(CHECKS_PLACED_LIBS)" \
	  NETLIST_OUT=$@ SPEF_OUT=$(CHECKS_TOP_VIEW).spef $(CHECKS_OPENROAD) $< > $(CHECKS_TOP_VIEW).log 2>&1 \
	  || { tail -n 20 $(CHECKS_TOP_VIEW).log; exit 1; }

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------

flat_env = CHECKS_BUILD=$(CHECKS_BUILD) FLAT_PLACED=$(CHECKS_PLACED) FLAT_STAGE=$(CHECKS_LANE_STAGE).$(CHECKS_TOP_STAGE) \
  FLAT_PROPAGATE=$(FLAT_PROPAGATE) FLAT_SRAM_LIB=$(FLAT_SRAM_LIB) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST)

# $(call flat_session,mode,corner,stem,script,changed inputs): one sta
# session, with its report in stem.rpt, excerpt in stem.txt and log in stem.log
# Each session copies Liberty and constraints into a folder of its own, so
# that the checks can run side by side.
flat_session = env $(flat_env) CHECKS_BUILD=$(3).work FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(FLAT_SDC_$(1)) $(call flat_reference,$(1),$(2)) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF_$(2)) $(5) \
  REPORT_FILE=$(3).rpt EXCERPT_FILE=$(3).txt $(CHECKS_STA) $(4) > $(3).log 2>&1

# Setup and hold at SS and FF in both modes. Every session runs, and the
# target fails if any of them fails.
flat-timing: scripts/flat_timing.tcl scripts/flat_load.tcl $(CHECKS_INPUTS)
	mkdir -p $(CHECKS_OUT)
	rm -rf $(CHECKS_OUT)/flat_timing_*
	status=0; \
	$(call flat_session,func,SS,$(CHECKS_OUT)/flat_timing_func_SS,$<) || status=1; \
	$(call flat_session,func,FF,$(CHECKS_OUT)/flat_timing_func_FF,$<) || status=1; \
	$(call flat_session,shift,SS,$(CHECKS_OUT)/flat_timing_shift_SS,$<) || status=1; \
	$(call flat_session,shift,FF,$(CHECKS_OUT)/flat_timing_shift_FF,$<) || status=1; \
	cat $(CHECKS_OUT)/flat_timing_func_SS.txt $(CHECKS_OUT)/flat_timing_func_FF.txt \
	  $(CHECKS_OUT)/flat_timing_shift_SS.txt $(CHECKS_OUT)/flat_timing_shift_FF.txt \
	  > $(CHECKS_OUT)/flat_timing.txt; \
	cat $(CHECKS_OUT)/flat_timing.txt; \
	exit $$status

# Each spoiled input must stop the run with its own FAIL line
FLAT_BAD = $(CHECKS_OUT)/flat_bad

flat-timing-bad: tests/cases/flat_timing_bad.tcl scripts/flat_timing.tcl scripts/flat_load.tcl $(CHECKS_INPUTS)
	rm -rf $(FLAT_BAD)
	tclsh $< $(FLAT_SDC_func) $(FLAT_LANE_SPEF_SS) $(FLAT_TOP_NETLIST) $(FLAT_BAD)
	! $(call flat_session,func,SS,$(FLAT_BAD)/missing,scripts/flat_timing.tcl,FLAT_TOP_SPEF=$(FLAT_BAD)/absent.spef)
	! $(call flat_session,func,SS,$(FLAT_BAD)/unlinked,scripts/flat_timing.tcl,FLAT_TOP_NETLIST=$(FLAT_BAD)/$(notdir $(FLAT_TOP_NETLIST)))
	! $(call flat_session,func,SS,$(FLAT_BAD)/spef,scripts/flat_timing.tcl,FLAT_LANE_SPEF=$(FLAT_BAD)/$(notdir $(FLAT_LANE_SPEF_SS)))
	! $(call flat_session,func,SS,$(FLAT_BAD)/sdc,scripts/flat_timing.tcl,FLAT_SDC=$(FLAT_BAD)/$(notdir $(FLAT_SDC_func)))
	! $(call flat_session,func,SS,$(FLAT_BAD)/reference,scripts/flat_timing.tcl,FLAT_REFERENCE_SDC=$(FLAT_BAD)/absent.sdc)
	grep "FAIL  input files .*missing $(FLAT_BAD)/absent.spef" $(FLAT_BAD)/missing.rpt
	grep "FAIL  budget reference .*missing $(FLAT_BAD)/absent.sdc" $(FLAT_BAD)/reference.rpt
	grep "FAIL  link .*kkr_lane_spare" $(FLAT_BAD)/unlinked.rpt
	grep "FAIL  parasitics annotated .* 8 loaded nets without parasitics" $(FLAT_BAD)/spef.rpt
	grep "FAIL  constraints read .*SDC warnings.*fld_valid_out" $(FLAT_BAD)/sdc.rpt

# -----------------------------------------------------------------------------
# Boundary paths
# -----------------------------------------------------------------------------

BOUNDARY_LANE_LIB_SS ?= build/kkr_lane/kkr_lane_ss.lib
BOUNDARY_LANE_LIB_FF ?= build/kkr_lane/kkr_lane_ff.lib

# $(call boundary_session,mode,corner,step): one step of the comparison,
# with its report and log under boundary_paths_mode_corner_step
boundary_session = env $(flat_env) CHECKS_BUILD=$(CHECKS_OUT)/boundary_paths_$(1)_$(2)_$(3).work FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_SDC=$(FLAT_SDC_$(1)) $(call flat_reference,$(1),$(2)) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF_$(2)) \
  BOUNDARY_LANE_LIB=$(BOUNDARY_LANE_LIB_$(2)) BOUNDARY_STEP=$(3) BOUNDARY_STEM=$(CHECKS_OUT)/boundary_paths_$(1)_$(2) \
  REPORT_FILE=$(CHECKS_OUT)/boundary_paths_$(1)_$(2)_$(3).rpt $(CHECKS_STA) scripts/boundary_paths.tcl \
  > $(CHECKS_OUT)/boundary_paths_$(1)_$(2)_$(3).log 2>&1

# The last report of each mode and corner, the table or the step that failed
boundary_last = for step in compare flat top; do \
  if [ -f $(CHECKS_OUT)/boundary_paths_$(1)_$(2)_$$step.rpt ]; then cat $(CHECKS_OUT)/boundary_paths_$(1)_$(2)_$$step.rpt; break; fi; \
  done

boundary_steps = { $(call boundary_session,$(1),$(2),top) && $(call boundary_session,$(1),$(2),flat) && \
  $(call boundary_session,$(1),$(2),compare); }

# Setup and hold at SS and FF in both modes, top with the partition views
# against flat
boundary-paths: scripts/boundary_paths.tcl scripts/flat_load.tcl $(CHECKS_INPUTS)
	mkdir -p $(CHECKS_OUT)
	rm -rf $(CHECKS_OUT)/boundary_paths*
	status=0; \
	$(call boundary_steps,func,SS) || status=1; \
	$(call boundary_steps,func,FF) || status=1; \
	$(call boundary_steps,shift,SS) || status=1; \
	$(call boundary_steps,shift,FF) || status=1; \
	{ $(call boundary_last,func,SS); $(call boundary_last,func,FF); \
	  $(call boundary_last,shift,SS); $(call boundary_last,shift,FF); } > $(CHECKS_OUT)/boundary_paths.txt; \
	cat $(CHECKS_OUT)/boundary_paths.txt; \
	exit $$status

# -----------------------------------------------------------------------------
# Clock report
# -----------------------------------------------------------------------------

# Hand-off report at SS and FF, in functional mode
clock-report: scripts/clock_report.tcl scripts/flat_load.tcl $(CHECKS_INPUTS)
	mkdir -p $(CHECKS_OUT)
	rm -rf $(CHECKS_OUT)/clock_report*
	status=0; \
	$(call flat_session,func,SS,$(CHECKS_OUT)/clock_report_SS,$<) || status=1; \
	$(call flat_session,func,FF,$(CHECKS_OUT)/clock_report_FF,$<) || status=1; \
	cat $(CHECKS_OUT)/clock_report_SS.rpt $(CHECKS_OUT)/clock_report_FF.rpt > $(CHECKS_OUT)/clock_report.txt; \
	grep -h "^  \(pass\|FAIL\|info\)" $(CHECKS_OUT)/clock_report.txt; \
	exit $$status

# Six buffers ahead of the gate of partition 3 must break the trunk spread
CLOCK_BAD = $(CHECKS_OUT)/clock_bad

clock-report-bad: tests/cases/clock_report_bad.tcl scripts/placed_views.tcl scripts/clock_report.tcl $(CHECKS_INPUTS)
	rm -rf $(CLOCK_BAD)
	mkdir -p $(CLOCK_BAD)
	GOOD_DB=$(DESIGN_TOP_DB) BAD_DB=$(CLOCK_BAD)/detmold_kkr.odb \
	  $(CHECKS_OPENROAD) $< > $(CLOCK_BAD)/spoil.log 2>&1 || { tail -n 20 $(CLOCK_BAD)/spoil.log; exit 1; }
	PLACED_DB=$(CLOCK_BAD)/detmold_kkr.odb PLACED_SDC=$(FLAT_SDC_func) EXTRA_LIBS="$(CHECKS_PLACED_LIBS)" \
	  NETLIST_OUT=$(CLOCK_BAD)/detmold_kkr.v \
	  SPEF_OUT=$(CLOCK_BAD)/detmold_kkr.spef $(CHECKS_OPENROAD) scripts/placed_views.tcl > $(CLOCK_BAD)/views.log 2>&1
	! $(call flat_session,func,SS,$(CLOCK_BAD)/clock_report,scripts/clock_report.tcl,\
	  FLAT_TOP_NETLIST=$(CLOCK_BAD)/detmold_kkr.v FLAT_TOP_SPEF=$(CLOCK_BAD)/detmold_kkr.spef)
	grep "FAIL  trunk spread, nine gates .* to u_gate_lane3 " $(CLOCK_BAD)/clock_report.rpt

# -----------------------------------------------------------------------------
# Design report
# -----------------------------------------------------------------------------

design_env = DESIGN_LANE_DB=$(DESIGN_LANE_DB) DESIGN_TOP_DB=$(DESIGN_TOP_DB) \
  DESIGN_LANE_JSON=$(DESIGN_LANE_JSON) DESIGN_TOP_JSON=$(DESIGN_TOP_JSON) \
  DESIGN_LANE_LIMITS=signoff/kkr_lane.limits.toml DESIGN_TOP_LIMITS=signoff/detmold_kkr.limits.toml \
  DESIGN_PLACED=$(CHECKS_PLACED) DESIGN_STAGE=$(CHECKS_LANE_STAGE).$(CHECKS_TOP_STAGE)

design-report: scripts/design_report.tcl
	mkdir -p $(CHECKS_OUT)
	env $(design_env) REPORT_FILE=$(CHECKS_OUT)/design_report.txt \
	  $(CHECKS_OPENROAD) $< > $(CHECKS_OUT)/design_report.log 2>&1; \
	status=$$?; \
	cat $(CHECKS_OUT)/design_report.txt; \
	exit $$status

# An SLVT-heavy partition, a partition drop over its share and a top report
# without VSS must each fail
DESIGN_BAD = $(CHECKS_OUT)/design_bad

design-report-bad: tests/cases/design_report_bad.tcl scripts/design_report.tcl
	rm -rf $(DESIGN_BAD)
	mkdir -p $(DESIGN_BAD)
	GOOD_DB=$(DESIGN_LANE_DB) BAD_DB=$(DESIGN_BAD)/kkr_lane.odb \
	  BAD_LANE_JSON=$(DESIGN_BAD)/kkr_lane.json BAD_TOP_JSON=$(DESIGN_BAD)/detmold_kkr.json \
	  $(CHECKS_OPENROAD) $< > $(DESIGN_BAD)/spoil.log 2>&1 || { tail -n 20 $(DESIGN_BAD)/spoil.log; exit 1; }
	! env $(design_env) DESIGN_LANE_DB=$(DESIGN_BAD)/kkr_lane.odb \
	  DESIGN_LANE_JSON=$(DESIGN_BAD)/kkr_lane.json DESIGN_TOP_JSON=$(DESIGN_BAD)/detmold_kkr.json \
	  REPORT_FILE=$(DESIGN_BAD)/design_report.txt $(CHECKS_OPENROAD) scripts/design_report.tcl \
	  > $(DESIGN_BAD)/design_report.log 2>&1
	grep "FAIL  SLVT kkr_lane " $(DESIGN_BAD)/design_report.txt
	grep "FAIL  SLVT whole block .*(at most 25%)" $(DESIGN_BAD)/design_report.txt
	grep "FAIL  IR kkr_lane VDD .*0.710%" $(DESIGN_BAD)/design_report.txt
	grep "FAIL  IR detmold_kkr VSS .*no figure" $(DESIGN_BAD)/design_report.txt

# -----------------------------------------------------------------------------
# Pin report for the integration notes
# -----------------------------------------------------------------------------

.PHONY: pin-report pin-report-bad

pin-report: scripts/pin_report.tcl
	mkdir -p $(CHECKS_OUT)
	PIN_DB=$(DESIGN_TOP_DB) REPORT_FILE=$(CHECKS_OUT)/pin_report.txt \
	  $(CHECKS_OPENROAD) $< > $(CHECKS_OUT)/pin_report.log 2>&1; \
	status=$$?; \
	cat $(CHECKS_OUT)/pin_report.txt; \
	exit $$status

# A pin moved 10 um inside the die must be reported and fail the script
PIN_BAD = $(CHECKS_OUT)/pin_bad

pin-report-bad: tests/cases/pin_report_bad.tcl scripts/pin_report.tcl
	rm -rf $(PIN_BAD)
	mkdir -p $(PIN_BAD)
	GOOD_DB=$(DESIGN_TOP_DB) BAD_DB=$(PIN_BAD)/detmold_kkr.odb \
	  $(CHECKS_OPENROAD) $< > $(PIN_BAD)/spoil.log 2>&1 || { tail -n 20 $(PIN_BAD)/spoil.log; exit 1; }
	! PIN_DB=$(PIN_BAD)/detmold_kkr.odb REPORT_FILE=$(PIN_BAD)/pin_report.txt \
	  $(CHECKS_OPENROAD) scripts/pin_report.tcl > $(PIN_BAD)/pin_report.log 2>&1
	grep "^not on an edge: fld_valid " $(PIN_BAD)/pin_report.txt
