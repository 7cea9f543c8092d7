# Milarite-TBR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk

SIGNOFF_CORES ?= 6

.PHONY: help ci bench-tbr bench-lane early-lane early-tbr lane-unit reset-x model

help:
	@echo "make ci            what CI runs: bench and mutants, lane placement, early checks, floorplan check"
	@echo "make model         Murphi protocol models (not in CI)"
	@echo "make lane-place    cull_lane through placement"
	@echo "make top-place     tbr through placement"

# Function checks of each level
bench-tbr:
	signoff run signoff/tbr.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_tbr

bench-lane:
	signoff run signoff/cull_lane.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_cull_lane

# Constraints and taps before routing
early-lane: lane-place
	signoff run signoff/cull_lane.toml --early build/cull_lane/3_place.odb --out build/signoff/early_cull_lane

early-tbr: top-synth
	signoff run signoff/tbr.toml --early build/tbr/1_synth.v --out build/signoff/early_tbr

# Lane unit testbench at both ends of the TILES range
lane-unit:
	@for tiles in 8 16; do \
	  echo "lane-unit: TILES=$$tiles"; \
	  mkdir -p build/lane_unit; \
	  verilator --binary --timing --assert -j 2 -Wno-fatal -GTILES=$$tiles --top-module cull_lane_tb \
	    -Mdir build/lane_unit/obj_$$tiles -o bench tests/lane/cull_lane_tb.sv rtl/cull_lane/*.sv \
	    > build/lane_unit/build_$$tiles.log 2>&1 || { tail -20 build/lane_unit/build_$$tiles.log; exit 1; }; \
	  for seed in 1 2 3; do \
	    build/lane_unit/obj_$$tiles/bench +seed=$$seed > build/lane_unit/run_$${tiles}_$$seed.log 2>&1; \
	    grep -qx "BENCH PASS" build/lane_unit/run_$${tiles}_$$seed.log && ! grep -q "BENCH FAIL" build/lane_unit/run_$${tiles}_$$seed.log || { tail -5 build/lane_unit/run_$${tiles}_$$seed.log; exit 1; }; \
	    echo "lane-unit: TILES=$$tiles seed $$seed passed"; \
	  done; \
	done

# Four-state reset simulation
reset-x:
	scripts/reset_x_check.sh

# Protocol models
model:
	protocol/run_models.sh

ci: bench-tbr bench-lane lane-place early-lane early-tbr top-place floorplan-check reset-x lane-unit
