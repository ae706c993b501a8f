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

include flow/handoff.mk

clean:
	rm -rf build/kkr_lane build/detmold_kkr build/kkr_lane_taps* build/signoff build/ci build/handoff build/handoff_check \
	  build/signoff_logs build/eco1 build/detmold_kkr_eco1 build/checks_reports_eco1 build/checks_sim_eco1
