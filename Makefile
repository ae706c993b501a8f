# =============================================================================
# Makefile : Detmold-KKR build, flow and checks
# =============================================================================

SHELL := /bin/bash

.PHONY: all test ci model vectors tables function mutants early floorplan place clean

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

floorplan: lane-floorplan top-floorplan

place: lane-place top-place

early: lane-gpl top-synth
	signoff run signoff/kkr_lane.toml --early build/kkr_lane/3_place_gp.odb --out build/signoff/kkr_lane.early
	signoff run signoff/detmold_kkr.toml --early build/detmold_kkr/1_synth.v --out build/signoff/detmold_kkr.early

clean:
	rm -rf build/kkr_lane build/detmold_kkr build/kkr_lane_taps* build/signoff build/ci
