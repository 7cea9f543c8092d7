# Milarite-TBR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk

SIGNOFF_CORES ?= 6

.PHONY: help ci ci-checks bench-tbr bench-lane bench-bad early-lane early-tbr lane-unit reset-x mbist-latency model scan-shift flat-ir ir-maps own-checks flat-timing formal signoff

help:
	@echo "make ci            what CI runs: bench and mutants, lane placement, early checks, floorplan check"
	@echo "make model         Murphi protocol models (not in CI)"
	@echo "make lane-place    cull_lane through placement"
	@echo "make top-place     tbr through placement"
	@echo "make scan-shift    scan shift simulation through all 40 chains of the final layouts"
	@echo "make handoff       GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels, checked"
	@echo "make lane-loads    the lane's output loads from a finished top (LOADS_TOP=DIR, not in CI)"
	@echo "make handoff-power the workload activity and IR maps of a sign-off run, into the hand-off"
	@echo "make signoff       both levels to GDS, signoff at both levels and the project's own checks"
	@echo "make formal        SBY proofs of the credit accounting and the merge (not in CI)"

# Function checks of each level
bench-tbr:
	signoff run signoff/tbr.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_tbr

bench-lane:
	signoff run signoff/cull_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_cull_lane

# Bench failure cases: a stimulus that breaks the sender's sequence window,
# and broken copies of the BIST controller
bench-bad:
	bash tests/cases/bench_sequence_alias_bad.sh
	bash tests/cases/mbist_fault_bad.sh

# Constraints and taps before routing
early-lane: lane-place
	signoff run signoff/cull_lane.toml --early build/cull_lane/3_place.odb --out build/signoff/early_cull_lane

early-tbr: top-place
	signoff run signoff/tbr.toml --early build/tbr/3_place.odb -D lane_views=$(TOP_LANE_VIEWS) --out build/signoff/early_tbr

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

# BIST latency and results at the top's ports, then broken copies of the
# BIST controller that it must fail
mbist-latency:
	scripts/mbist_latency_check.sh
	bash tests/cases/mbist_latency_bad.sh

# Scan shift simulation of both levels, then the broken copies
SCAN_LANE_DB ?= $(LANE_BUILD)/6_final.odb
SCAN_TOP_DB ?= $(TOP_BUILD)/6_final.odb
scan-shift: $(SCAN_LANE_DB) $(SCAN_TOP_DB)
	LANE_DB=$(SCAN_LANE_DB) TOP_DB=$(SCAN_TOP_DB) scripts/scan_shift.sh
	LANE_DB=$(SCAN_LANE_DB) TOP_DB=$(SCAN_TOP_DB) bash tests/cases/scan_shift_bad.sh

# Flat IR drop at 1.25 times the workload power, then the failure case
IR_BUILD = build/ir
FLAT_IR_ENV = FLAT_IR_TOP_DB=$(TOP_BUILD)/6_final.odb FLAT_IR_LANE_DB=$(LANE_BUILD)/6_final.odb \
  FLAT_IR_TOP_POWER=build/signoff/tbr/power/instances.tsv \
  FLAT_IR_LANE_POWER=build/signoff/cull_lane/power/instances.tsv \
  FLAT_IR_SOURCES=$(TOP_BUILD)/power_sources.toml PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
flat-ir:
	mkdir -p $(IR_BUILD)
	$(FLAT_IR_ENV) FLAT_IR_OUT=$(IR_BUILD) openroad -threads 2 -no_init -exit -log $(IR_BUILD)/flat_ir.log scripts/flat_ir.tcl
	$(FLAT_IR_ENV) FLAT_IR_BAD_DIR=$(IR_BUILD)/bad bash tests/cases/flat_ir_bad.sh

# IR and power-density maps from the last flat-ir run
ir-maps:
	FLAT_IR_OUT=$(IR_BUILD) $(PYTHON_EXE) scripts/ir_maps.py

# Layout targets, flat clock, flat timing and lane boundary timing, then
# their bad cases
own-checks:
	@status=0; \
	scripts/own_checks.sh layout clock timing boundary || status=1; \
	bash tests/cases/own_check_layout_bad.sh || status=1; \
	bash tests/cases/own_check_flat_bad.sh || status=1; \
	bash tests/cases/own_check_boundary_bad.sh || status=1; \
	exit $$status

# Flat setup and hold in every mode at SS and FF
flat-timing:
	scripts/own_checks.sh timing

# Formal property checks of the credit accounting and the merge, then the
# broken copies
formal:
	formal/run.sh
	bash tests/cases/formal_bad.sh

# Full sign-off of both levels from the committed sources
# scripts/signoff_steps.sh runs signoff at both levels and every project
# check, the hand-off's view check included, each into a log of its own.
# signoff exits 0 when every failure is on tb/pending.
SIGNOFF_RUN_CORES ?= 8
signoff: $(LANE_BUILD)/6_final.gds $(LANE_BUILD)/views/cull_lane.lef $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/views/tbr.lef
	SIGNOFF_RUN_CORES=$(SIGNOFF_RUN_CORES) MAKE="$(MAKE)" scripts/signoff_steps.sh

# Protocol models
model:
	protocol/run_models.sh

# The top runs only through placement here, so it takes the placed lane's
# views and CI need not route the lane.
ci:
	$(MAKE) ci-checks TOP_LANE_VIEWS=$(LANE_BUILD)/views_place

ci-checks: bench-tbr bench-lane bench-bad lane-place early-lane early-tbr top-place floorplan-check reset-x mbist-latency lane-unit
