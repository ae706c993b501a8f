# =============================================================================
# Makefile : Detmold-KKR build, flow and checks
# =============================================================================

SHELL := /bin/bash

# Sources whose content is unchanged get their recorded dates back before
# make compares dates, so that a checkout alone never redoes the layout. To
# force a stage, delete its output rather than touching an input.
RESTAMP := $(shell python3 scripts/restamp.py build/content_stamps.json)

.PHONY: all test ci model vectors tables function mutants early floorplan place signoff handoff clean

all: place

# Continuous integration, the test command of the README
test ci:
	bash scripts/ci.sh

# -----------------------------------------------------------------------------
# Model, tables and vectors
# -----------------------------------------------------------------------------

tables:
	python3 model/kkr_tables.py

vectors:
	python3 model/gen_cases.py

model:
	python3 -m unittest -v model.test_model

# -----------------------------------------------------------------------------
# Function checks by signoff, both levels
# -----------------------------------------------------------------------------

function:
	signoff run signoff/kkr_lane.toml --only lock,design,bench --out build/signoff/kkr_lane.function
	signoff run signoff/detmold_kkr.toml --only lock,design,bench --out build/signoff/detmold_kkr.function

mutants:
	signoff run signoff/detmold_kkr.toml --only mutants --out build/signoff/detmold_kkr.mutants

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------

include flow/lane.mk
include flow/top.mk
include scripts/checks_sim.mk
include scripts/checks_reports.mk
include flow/eco1.mk

floorplan: lane-floorplan top-floorplan

place: lane-place top-place

early: lane-gpl top-synth
	signoff run signoff/kkr_lane.toml --early build/kkr_lane/3_place_gp.odb --out build/signoff/kkr_lane.early
	signoff run signoff/detmold_kkr.toml --early build/detmold_kkr/1_synth.v --out build/signoff/detmold_kkr.early

# -----------------------------------------------------------------------------
# Sign-off and hand-off
# -----------------------------------------------------------------------------

# Both levels from the committed files to GDS, the sign-off command at both
# levels, the own checks and the hand-off views. It takes hours.
signoff:
	bash scripts/signoff.sh

HANDOFF_DIR := build/handoff
HANDOFF_ENV = FLOW_DIR=flow THREADS=2 MACROS=fakeregfile_128x64 TOP_BUILD=$(TOP_BUILD) \
  TOP_SDC=$(TOP_SDC) LANE_VIEWS=$(LANE_VIEWS) HANDOFF_DIR=$(HANDOFF_DIR)

HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/, \
  detmold_kkr.gds detmold_kkr.lef detmold_kkr_ss.lib detmold_kkr_tt.lib detmold_kkr_ff.lib \
  detmold_kkr.v detmold_kkr_ss.spef detmold_kkr_tt.spef detmold_kkr_ff.spef \
  detmold_kkr.func.sdc detmold_kkr.shift.sdc \
  kkr_lane.gds kkr_lane.lef kkr_lane_ss.lib kkr_lane_tt.lib kkr_lane_ff.lib \
  kkr_lane.v kkr_lane_ss.spef kkr_lane_tt.spef kkr_lane_ff.spef \
  kkr_lane.func.sdc kkr_lane.shift.sdc)

handoff: $(HANDOFF_FILES)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS

# Timing model of the top, one corner a session; the slow one also writes
# the abstract
$(HANDOFF_DIR)/detmold_kkr_%.lib: flow/handoff/top_views.tcl flow/common/timing_view.tcl $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef \
    $(LANE_VIEWS)/kkr_lane_%.lib $(TOP_SDC)
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) CORNERS=$(shell echo $* | tr a-z A-Z) openroad -no_init -exit $< \
	  > $(HANDOFF_DIR)/views_$*.log 2>&1 || { tail -n 40 $(HANDOFF_DIR)/views_$*.log; exit 1; }

$(HANDOFF_DIR)/detmold_kkr.lef: $(HANDOFF_DIR)/detmold_kkr_ss.lib

# Parasitics of each corner as the sign-off run extracted them
$(HANDOFF_DIR)/detmold_kkr_%.spef: build/signoff/detmold_kkr/report.json
	mkdir -p $(HANDOFF_DIR)
	cp build/signoff/detmold_kkr/parasitics/$(shell echo $* | tr a-z A-Z).spef $@

$(HANDOFF_DIR)/kkr_lane_%.spef: build/signoff/kkr_lane/report.json
	mkdir -p $(HANDOFF_DIR)
	cp build/signoff/kkr_lane/parasitics/$(shell echo $* | tr a-z A-Z).spef $@

$(HANDOFF_DIR)/detmold_kkr.%: $(TOP_BUILD)/6_final.%
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/kkr_lane.%: $(LANE_BUILD)/6_final.%
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/kkr_lane.lef: $(LANE_BUILD)/kkr_lane.lef
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/kkr_lane_%.lib: $(LANE_BUILD)/kkr_lane_%.lib
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

clean:
	rm -rf build/kkr_lane build/detmold_kkr build/kkr_lane_taps* build/signoff build/ci build/handoff build/signoff_logs
