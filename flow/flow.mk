# Physical flow targets

include flow/common.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_HOME = $(FLOW_HOME)/platforms/asap7

# Stream a level's final DEF to GDS with the cell layouts merged in
# $(1) design name, $(2) build folder; the LEF paths in the technology file
# count from the DEF's folder.
stream_gds = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_HOME)/KLayout/asap7.lyt --output $(2)/klayout.lyt \
	  --lef-files $(PLATFORM_HOME)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_HOME)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(3) \
	  --reference-dir $(2) && \
	GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(1) -rd in_def=$(2)/6_final.def \
	  -rd in_files="$(wildcard $(PLATFORM_HOME)/gds/asap7sc7p5t_28_*_220121a.gds) $(4)" -rd seal_file="" \
	  -rd out_file=$(2)/6_final.gds -rd tech_file=$(2)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(2)/logs/6_gds.log 2>&1 || { tail -20 $(2)/logs/6_gds.log; rm -f $(2)/6_final.gds; exit 1; }

# ---------------------------------------------------------------------------
# cull_lane
# ---------------------------------------------------------------------------

LANE_BUILD = build/cull_lane
LANE_ORFS = $(LANE_BUILD)/orfs
LANE_SYNTH_RESULTS = $(LANE_ORFS)/results/asap7/cull_lane/base
LANE_SDC = constraints/cull_lane_func.sdc
LANE_LOADS = constraints/cull_lane_loads.sdc
LANE_OPENROAD = LANE_BUILD=$(LANE_BUILD) LANE_SDC=$(LANE_SDC) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -threads 6 -no_init -exit

# Rewrite a stage's checksum file only when its inputs' content changes, so
# that make redoes a stage after an edit and not after a touch or a checkout.
lane_checksum = $(shell mkdir -p $(LANE_BUILD)/sums && sum=$$(cat $(2) | sha1sum) && \
  { [ "$$(cat $(LANE_BUILD)/sums/$(1) 2>/dev/null)" = "$$sum" ] || echo "$$sum" > $(LANE_BUILD)/sums/$(1); })

$(call lane_checksum,synth,$(sort $(wildcard rtl/cull_lane/*.sv)) $(LANE_SDC) flow/common.mk flow/cull_lane/config.mk)
$(call lane_checksum,floorplan,flow/scripts/lane_floorplan.tcl flow/scripts/load_libraries.tcl)
$(call lane_checksum,pdn,flow/scripts/lane_pdn.tcl)
$(call lane_checksum,scan,flow/scripts/scan_swap.tcl)
$(call lane_checksum,place,flow/scripts/lane_place.tcl flow/scripts/scan_stitch.tcl $(LANE_SDC) $(LANE_LOADS))
$(call lane_checksum,checks,flow/scripts/lane_checks.tcl $(LANE_SDC) $(LANE_LOADS))
$(call lane_checksum,cts,flow/scripts/lane_cts.tcl flow/scripts/stage_report.tcl $(LANE_SDC) $(LANE_LOADS))
$(call lane_checksum,route,flow/scripts/lane_route.tcl)
$(call lane_checksum,final,flow/scripts/lane_final.tcl flow/scripts/rename_nets.tcl)
$(call lane_checksum,views,flow/scripts/lane_abstract.tcl $(LANE_SDC) $(LANE_LOADS))
$(call lane_checksum,ir,flow/scripts/lane_ir.tcl)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-views lane-ir

lane-synth: $(LANE_BUILD)/1_synth.odb
lane-floorplan: $(LANE_BUILD)/2_pdn.odb
lane-place: $(LANE_BUILD)/reports/lane_checks.pass $(LANE_BUILD)/reports/lane_place.png
lane-cts: $(LANE_BUILD)/4_cts.odb
lane-route: $(LANE_BUILD)/5_route.odb
lane-final: $(LANE_BUILD)/6_final.gds
lane-views: $(LANE_BUILD)/views.stamp
lane-ir: $(LANE_BUILD)/reports/lane_ir.rpt

# Run the flow's synthesis serially. Its rule for 1_2_yosys.v and
# 1_2_yosys.sdc names two targets, so under -j both start Yosys in the same
# folder and one reads the other's half-written mem.json.
# The flow reads its copy of the SDC in its results folder, and that copy
# looks for the output loads beside itself.
$(LANE_BUILD)/1_synth.odb: $(LANE_BUILD)/sums/synth
	rm -rf $(LANE_ORFS)
	mkdir -p $(LANE_BUILD)/reports $(LANE_BUILD)/logs $(LANE_SYNTH_RESULTS)
	cp $(LANE_LOADS) $(LANE_SYNTH_RESULTS)/
	$(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/cull_lane/config.mk) \
	  WORK_HOME=$(abspath $(LANE_ORFS)) FLOW_HOME=$(FLOW_HOME) \
	  DONT_USE_CELLS='$(ORFS_DONT_USE)' synth
	cp $(LANE_ORFS)/reports/asap7/cull_lane/base/synth_stat.txt $(LANE_BUILD)/reports/synth_stat.txt
	cp $(LANE_SYNTH_RESULTS)/1_2_yosys.v $(LANE_BUILD)/1_synth.v
	cp $(LANE_SYNTH_RESULTS)/1_synth.odb $@

$(LANE_BUILD)/2_floorplan.odb: $(LANE_BUILD)/1_synth.odb $(LANE_BUILD)/sums/floorplan
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/2_floorplan.log flow/scripts/lane_floorplan.tcl

$(LANE_BUILD)/2_pdn.odb: $(LANE_BUILD)/2_floorplan.odb $(LANE_BUILD)/sums/pdn
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/2_pdn.log flow/scripts/lane_pdn.tcl

$(LANE_BUILD)/3_scan.odb: $(LANE_BUILD)/2_pdn.odb $(LANE_BUILD)/sums/scan
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/3_scan.log flow/scripts/scan_swap.tcl

$(LANE_BUILD)/3_place.odb: $(LANE_BUILD)/3_scan.odb $(LANE_BUILD)/sums/place
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/3_place.log flow/scripts/lane_place.tcl

$(LANE_BUILD)/reports/lane_checks.pass: $(LANE_BUILD)/3_place.odb $(LANE_BUILD)/sums/checks
	rm -f $@
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/lane_checks.log flow/scripts/lane_checks.tcl
	touch $@

$(LANE_BUILD)/reports/lane_place.png: $(LANE_BUILD)/3_place.odb flow/scripts/lane_picture.py
	FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(LANE_BUILD)/3_place.def PICTURE_PNG=$@ klayout -zz -r flow/scripts/lane_picture.py

$(LANE_BUILD)/4_cts.odb: $(LANE_BUILD)/3_place.odb $(LANE_BUILD)/sums/cts
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/4_cts.log flow/scripts/lane_cts.tcl

$(LANE_BUILD)/5_route.odb: $(LANE_BUILD)/4_cts.odb $(LANE_BUILD)/sums/route
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/5_route.log flow/scripts/lane_route.tcl

$(LANE_BUILD)/6_final.odb: $(LANE_BUILD)/5_route.odb $(LANE_BUILD)/sums/final
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/6_final.log flow/scripts/lane_final.tcl

$(LANE_BUILD)/6_final.gds: $(LANE_BUILD)/6_final.odb
	$(call stream_gds,cull_lane,$(LANE_BUILD))

# Write each corner's view in a session of its own, and replace the views
# only when their content changes, so that the top is not rebuilt for nothing.
LANE_VIEW_FILES = $(addprefix $(LANE_BUILD)/views/,cull_lane.lef cull_lane_ss.lib cull_lane_tt.lib cull_lane_ff.lib)

$(LANE_BUILD)/views.stamp: $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/sums/views
	rm -rf $(LANE_BUILD)/views_new
	for corner in SS TT FF; do \
	  LANE_CORNER=$$corner LANE_VIEW_DIR=$(LANE_BUILD)/views_new $(LANE_OPENROAD) \
	    -log $(LANE_BUILD)/logs/views_$$corner.log flow/scripts/lane_abstract.tcl || exit 1; \
	done
	mkdir -p $(LANE_BUILD)/views
	for view in $(notdir $(LANE_VIEW_FILES)); do \
	  cmp -s $(LANE_BUILD)/views_new/$$view $(LANE_BUILD)/views/$$view || cp $(LANE_BUILD)/views_new/$$view $(LANE_BUILD)/views/$$view; \
	done
	touch $@

$(LANE_VIEW_FILES): $(LANE_BUILD)/views.stamp
	@test -f $@

# Views of the placed lane, for runs of the top through placement only
$(LANE_BUILD)/views_place/cull_lane.lef: $(LANE_BUILD)/3_place.odb flow/scripts/lane_abstract.tcl
	for corner in SS TT FF; do \
	  LANE_CORNER=$$corner LANE_VIEW_DIR=$(LANE_BUILD)/views_place LANE_VIEW_STAGE=3_place $(LANE_OPENROAD) \
	    -log $(LANE_BUILD)/logs/views_place_$$corner.log flow/scripts/lane_abstract.tcl || exit 1; \
	done

$(LANE_BUILD)/reports/lane_ir.rpt: $(LANE_BUILD)/3_place.odb $(LANE_BUILD)/sums/ir
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/lane_ir.log flow/scripts/lane_ir.tcl || { rm -f $@; exit 1; }

# ---------------------------------------------------------------------------
# tbr
# ---------------------------------------------------------------------------

TOP_BUILD = build/tbr
TOP_ORFS = $(TOP_BUILD)/orfs
TOP_SYNTH_RESULTS = $(TOP_ORFS)/results/asap7/tbr/base
TOP_SDC = constraints/tbr_func.sdc
TOP_LANE_VIEWS ?= $(LANE_BUILD)/views
TOP_SRAM_LIB = $(TOP_BUILD)/macro_lib/fakeregfile_64x64.lib
PYTHON_EXE ?= python3
TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) LANE_VIEWS=$(TOP_LANE_VIEWS) \
  SRAM_LIB=$(TOP_SRAM_LIB) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  TOP_NETLIST=$(TOP_BUILD)/1_synth.v TOP_CONFIG=flow/tbr/config.mk QT_QPA_PLATFORM=offscreen
TOP_OPENROAD = $(TOP_ENV) openroad -threads 6 -no_init -exit
TOP_STAGE_DEPS = flow/scripts/top_libs.tcl $(TOP_LANE_VIEWS)/cull_lane.lef $(TOP_SRAM_LIB)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final floorplan-check

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_pdn.odb
top-place: $(TOP_BUILD)/reports/top_place.rpt
top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_route.odb
top-eco: $(TOP_BUILD)/5_9_vt_swap.odb
top-final: $(TOP_BUILD)/6_final.gds

$(TOP_SRAM_LIB): flow/scripts/macro_lib_strip.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/scripts/macro_lib_strip.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $@

$(TOP_BUILD)/1_synth.v: $(sort $(wildcard rtl/tbr/*.sv rtl/lib/*.sv)) $(TOP_SDC) flow/common.mk flow/tbr/config.mk \
  $(TOP_LANE_VIEWS)/cull_lane.lef $(TOP_SRAM_LIB)
	rm -rf $(TOP_ORFS)
	mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	$(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/tbr/config.mk) \
	  WORK_HOME=$(abspath $(TOP_ORFS)) FLOW_HOME=$(FLOW_HOME) \
	  TOP_LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS)) TOP_SRAM_LIB=$(abspath $(TOP_SRAM_LIB)) \
	  DONT_USE_CELLS='$(ORFS_DONT_USE)' synth
	cp $(TOP_ORFS)/reports/asap7/tbr/base/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt
	cp $(TOP_SYNTH_RESULTS)/1_synth.odb $(TOP_BUILD)/1_synth.odb
	cp $(TOP_SYNTH_RESULTS)/1_2_yosys.v $@

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v flow/scripts/top_floorplan.tcl $(TOP_STAGE_DEPS)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_floorplan.log flow/scripts/top_floorplan.tcl

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/scripts/top_pdn.tcl flow/scripts/top_bumps.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_pdn.log flow/scripts/top_pdn.tcl

# Reuse the lane's scan swap, which reads and writes the stage databases
# in the folder that LANE_BUILD names.
$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/2_pdn.odb flow/scripts/scan_swap.tcl
	$(TOP_ENV) LANE_BUILD=$(TOP_BUILD) openroad -threads 4 -no_init -exit \
	  -log $(TOP_BUILD)/logs/3_scan.log flow/scripts/scan_swap.tcl

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_scan.odb flow/scripts/top_place.tcl flow/scripts/scan_stitch.tcl \
  flow/scripts/top_limits.tcl $(TOP_SDC) $(TOP_STAGE_DEPS)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_place.log flow/scripts/top_place.tcl

$(TOP_BUILD)/reports/top_place.rpt: $(TOP_BUILD)/3_place.odb flow/scripts/top_report.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_report.log flow/scripts/top_report.tcl

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb flow/scripts/top_cts.tcl flow/scripts/top_layers.tcl \
  flow/scripts/clock_slew.tcl flow/scripts/scan_order.tcl flow/scripts/stage_report.tcl $(TOP_STAGE_DEPS)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_cts.log flow/scripts/top_cts.tcl

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb flow/scripts/top_grt.tcl flow/scripts/top_layers.tcl flow/scripts/clock_slew.tcl \
  flow/scripts/top_limits.tcl flow/scripts/top_hold_routed.tcl flow/scripts/trunk_layers.tcl $(TOP_SDC)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_1_grt.log flow/scripts/top_grt.tcl

# Repair each other mode and corner in a session of its own, in a chain
# from the functional repair at SS. With several corners loaded, the AXI
# clock behind its gate takes the slow latency at the fast corner too.
define top_repair_rule
$$(TOP_BUILD)/5_2_$(1).odb: $$(TOP_BUILD)/$(2).odb flow/scripts/top_hold.tcl flow/scripts/top_layers.tcl \
  flow/scripts/top_limits.tcl flow/scripts/top_hold_routed.tcl constraints/tbr_$(word 1,$(subst _, ,$(1))).sdc
	TOP_MODE=$(word 1,$(subst _, ,$(1))) TOP_REPAIR_CORNER=$(shell echo $(word 2,$(subst _, ,$(1))) | tr a-z A-Z) \
	  TOP_REPAIR_IN=$(2) TOP_REPAIR_OUT=5_2_$(1) $$(TOP_OPENROAD) -log $$(TOP_BUILD)/logs/5_2_$(1).log flow/scripts/top_hold.tcl
endef
$(eval $(call top_repair_rule,func_ff,5_1_grt))
$(eval $(call top_repair_rule,mbist_ss,5_2_func_ff))
$(eval $(call top_repair_rule,mbist_ff,5_2_mbist_ss))
$(eval $(call top_repair_rule,shift_ss,5_2_mbist_ff))
$(eval $(call top_repair_rule,shift_ff,5_2_shift_ss))

# Detailed routing is the longest stage and runs alone, so it takes 14 threads.
$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_2_shift_ff.odb flow/scripts/top_route.tcl
	$(TOP_ENV) openroad -threads 14 -no_init -exit -log $(TOP_BUILD)/logs/5_route.log flow/scripts/top_route.tcl

# Repair the routed database by ECO, on its extracted parasitics: the
# functional mode at SS (clock padding, slew, setup and hold), after which
# every net is routed again in detail, alone on 14 threads. Hold is then
# repaired on the new routes in the functional mode and in shift at FF, each
# in a session of its own, and the route repair routes the new nets.
TOP_ECO_DEPS = flow/scripts/top_eco.tcl flow/scripts/spef_drop_nets.py flow/scripts/rename_nets.tcl flow/scripts/top_limits.tcl flow/scripts/clock_slew.tcl

define top_eco_rule
$$(TOP_BUILD)/$(1)_$(2).odb: $$(TOP_BUILD)/$(3).odb $$(TOP_ECO_DEPS) constraints/tbr_$(word 1,$(subst _, ,$(2))).sdc
	TOP_ECO_STEP=$(word 3,$(subst _, ,$(1))) TOP_MODE=$(word 1,$(subst _, ,$(2))) \
	  TOP_CORNER=$(shell echo $(word 2,$(subst _, ,$(2))) | tr a-z A-Z) \
	  TOP_ECO_IN=$(3) TOP_ECO_OUT=$(1)_$(2) $$(TOP_OPENROAD) -log $$(TOP_BUILD)/logs/$(1)_$(2).log flow/scripts/top_eco.tcl
endef
$(eval $(call top_eco_rule,5_3_balance,func_ss,5_route))

$(TOP_BUILD)/5_4_eco_route.odb: $(TOP_BUILD)/5_3_balance_func_ss.odb flow/scripts/top_eco_route.tcl
	$(TOP_ENV) openroad -threads 14 -no_init -exit -log $(TOP_BUILD)/logs/5_4_eco_route.log flow/scripts/top_eco_route.tcl

$(eval $(call top_eco_rule,5_5_hold,func_ff,5_4_eco_route))
$(eval $(call top_eco_rule,5_5_hold,shift_ff,5_5_hold_func_ff))

# Upsize the clock drivers over the slew goal and repair slew on the ECO
# route's parasitics, repair hold at FF again in the functional and shift
# modes, then repeat the clock to far register pins and route every net
# again, on 14 threads
$(TOP_BUILD)/5_6_size.odb: $(TOP_BUILD)/5_5_hold_shift_ff.odb flow/scripts/top_route_size.tcl flow/scripts/top_layers.tcl \
  flow/scripts/top_limits.tcl flow/scripts/rename_nets.tcl $(TOP_SDC) $(TOP_STAGE_DEPS)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_6_size.log flow/scripts/top_route_size.tcl

$(eval $(call top_eco_rule,5_6_rehold,func_ff,5_6_size))
$(eval $(call top_eco_rule,5_6_rehold,shift_ff,5_6_rehold_func_ff))

$(TOP_BUILD)/5_6_route_fix.odb: $(TOP_BUILD)/5_6_rehold_shift_ff.odb flow/scripts/top_route_fix.tcl flow/scripts/top_layers.tcl flow/scripts/trunk_layers.tcl $(TOP_SDC) $(TOP_STAGE_DEPS)
	$(TOP_ENV) openroad -threads 14 -no_init -exit -log $(TOP_BUILD)/logs/5_6_route_fix.log flow/scripts/top_route_fix.tcl

# Swap threshold voltages, each corner in a session of its own: list the
# register swaps that could mend each hold miss at FF, time the top flat
# with the lanes' netlists at SS, pick the register swaps and swap the cells
# of the last setup misses, flat or in the top's view, to SLVT at SS, then
# take back at FF any SLVT swap that costs hold. The footprints stay, so no
# net is routed again. The swapped design is then timed in every mode at SS
# and FF.
$(TOP_BUILD)/5_9_vt_swap.odb: $(TOP_BUILD)/5_6_route_fix.odb flow/scripts/top_vt_swap.tcl flow/scripts/top_vt_flat.tcl \
    scripts/flat_design.tcl constraints/tbr_func.sdc constraints/tbr_mbist.sdc constraints/tbr_shift.sdc $(LANE_BUILD)/6_final.odb
	TOP_SWAP_STEP=hold TOP_CORNER=FF $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_9_vt_swap_hold.log flow/scripts/top_vt_swap.tcl
	MODE=func CORNER=SS FLOW_HOME=$(FLOW_HOME) TOP_BUILD=$(TOP_BUILD) TOP_VERILOG=$(TOP_BUILD)/eco/vt_route.v \
	  TOP_SPEF=$(TOP_BUILD)/eco/vt_route.spef LANE_VERILOG=$(LANE_BUILD)/6_final.v LANE_SPEF=$(LANE_BUILD)/6_final.spef \
	  SRAM_LIB=$(TOP_SRAM_LIB) REPORT_ROOT=$(TOP_BUILD)/eco sta -threads 4 -no_init -no_splash -exit \
	  flow/scripts/top_vt_flat.tcl > $(TOP_BUILD)/logs/5_9_vt_flat.log 2>&1 || (tail -5 $(TOP_BUILD)/logs/5_9_vt_flat.log; exit 1)
	TOP_SWAP_STEP=setup TOP_CORNER=SS $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_9_vt_swap_setup.log flow/scripts/top_vt_swap.tcl
	TOP_SWAP_STEP=check TOP_CORNER=FF $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_9_vt_swap_check.log flow/scripts/top_vt_swap.tcl
	for mode in func mbist shift; do \
	  for corner in SS FF; do \
	    TOP_SWAP_STEP=time TOP_MODE=$$mode TOP_CORNER=$$corner $(TOP_OPENROAD) \
	      -log $(TOP_BUILD)/logs/5_9_vt_swap_time_$${mode}_$$corner.log flow/scripts/top_vt_swap.tcl || exit 1; \
	  done; \
	done

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_9_vt_swap.odb flow/scripts/top_final.tcl flow/scripts/rename_nets.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/6_final.log flow/scripts/top_final.tcl

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(LANE_BUILD)/6_final.gds
	$(call stream_gds,tbr,$(TOP_BUILD),$(PLATFORM_HOME)/lef/fakeregfile_64x64.lef $(abspath $(TOP_LANE_VIEWS))/cull_lane.lef,$(abspath $(LANE_BUILD))/6_final.gds)

# Write the top's views one corner per session
$(TOP_BUILD)/views/tbr.lef: $(TOP_BUILD)/6_final.odb flow/scripts/top_abstract.tcl
	for corner in SS TT FF; do \
	  TOP_CORNER=$$corner TOP_VIEW_DIR=$(TOP_BUILD)/views $(TOP_OPENROAD) \
	    -log $(TOP_BUILD)/logs/views_$$corner.log flow/scripts/top_abstract.tcl || exit 1; \
	done

# ---------------------------------------------------------------------------
# Hand-off views of both levels
# ---------------------------------------------------------------------------

HANDOFF = build/handoff
HANDOFF_LANE ?= $(LANE_BUILD)
HANDOFF_TOP ?= $(TOP_BUILD)
HANDOFF_SIGNOFF ?= build/signoff
.PHONY: handoff handoff-copy handoff-power

handoff: $(LANE_BUILD)/6_final.gds $(LANE_BUILD)/views/cull_lane.lef $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/views/tbr.lef
	$(MAKE) handoff-copy

# Copy the views and check them against their own databases
# This rule has no prerequisites, so that a finished build in another folder
# can be handed off as it is (make handoff-copy HANDOFF_LANE=DIR HANDOFF_TOP=DIR).
# Pointing LANE_BUILD there instead would rewrite its stage checksums.
handoff-copy:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/cull_lane $(HANDOFF)/tbr
	cp $(HANDOFF_LANE)/6_final.gds $(HANDOFF)/cull_lane/cull_lane.gds
	cp $(HANDOFF_LANE)/views/cull_lane.lef $(HANDOFF_LANE)/views/cull_lane_*.lib $(HANDOFF)/cull_lane/
	cp $(HANDOFF_LANE)/6_final.v $(HANDOFF)/cull_lane/cull_lane.v
	cp $(HANDOFF_LANE)/6_final.spef $(HANDOFF)/cull_lane/cull_lane.spef
	cp constraints/cull_lane_*.sdc $(HANDOFF)/cull_lane/
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/tbr/tbr.gds
	cp $(HANDOFF_TOP)/views/tbr.lef $(HANDOFF_TOP)/views/tbr_*.lib $(HANDOFF)/tbr/
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF)/tbr/tbr.v
	cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF)/tbr/tbr.spef
	cp constraints/tbr_*.sdc $(HANDOFF)/tbr/
	FLOW_HOME=$(FLOW_HOME) LANE_BUILD=$(HANDOFF_LANE) TOP_BUILD=$(HANDOFF_TOP) VIEW_HANDOFF=$(HANDOFF) \
	  VIEW_WORK=build/views_check scripts/check_views.sh
	FLOW_HOME=$(FLOW_HOME) LANE_BUILD=$(HANDOFF_LANE) VIEW_HANDOFF=$(HANDOFF) \
	  VIEW_BAD_DIR=build/views_check/bad bash tests/cases/check_views_bad.sh
	ls -l $(HANDOFF)/cull_lane $(HANDOFF)/tbr

# Add the workload activity and the IR maps
# Both come from sign-off, which runs after the views are handed off, so
# make signoff calls this rule once the maps are drawn.
handoff-power:
	for level in cull_lane tbr; do \
	  test -f $(HANDOFF_SIGNOFF)/$$level/activity/activity.tcl \
	    || { echo "handoff: no workload activity in $(HANDOFF_SIGNOFF)/$$level: run make signoff"; exit 1; }; \
	  mkdir -p $(HANDOFF)/$$level/power; \
	  cp $(HANDOFF_SIGNOFF)/$$level/activity/activity.tcl $(HANDOFF)/$$level/power/$${level}_activity.tcl || exit 1; \
	done
	cp $(HANDOFF_LANE)/reports/ir_VDD.png $(HANDOFF_LANE)/reports/ir_VSS.png $(HANDOFF_LANE)/reports/power_density.png \
	  $(HANDOFF)/cull_lane/power/
	cp $(HANDOFF_TOP)/reports/ir_VDD.png $(HANDOFF_TOP)/reports/ir_VSS.png $(HANDOFF_TOP)/reports/power_density.png \
	  $(HANDOFF)/tbr/power/
	ls -l $(HANDOFF)/cull_lane/power $(HANDOFF)/tbr/power

# Commit the bump sources that sign-off reads
# The grid stage writes the M9 points under each bump; sign-off reads a
# committed copy, because its checks of the sources run before any layout.
BUMP_HEADER = \# Bump sources of tbr, generated by flow/scripts/top_bumps.tcl (make bump-sources)
.PHONY: bump-sources bump-sources-check
bump-sources: $(TOP_BUILD)/2_pdn.odb
	{ echo "$(BUMP_HEADER)"; cat $(TOP_BUILD)/power_sources.toml; } > signoff/tbr_power_sources.toml

bump-sources-check: $(TOP_BUILD)/2_pdn.odb
	{ echo "$(BUMP_HEADER)"; cat $(TOP_BUILD)/power_sources.toml; } | cmp - signoff/tbr_power_sources.toml \
	  || { echo "signoff/tbr_power_sources.toml is stale: run make bump-sources"; exit 1; }

# Commit the lane's output loads
# The lane SDCs read each output's load from the top's routed nets. The
# rules read a finished top where it stands and build nothing, so that a
# layout in another folder can be measured as it is
# (make lane-loads LOADS_TOP=DIR LOADS_LANE_VIEWS=DIR).
LOADS_TOP ?= $(TOP_BUILD)
LOADS_LANE_VIEWS ?= $(TOP_LANE_VIEWS)
LOADS_ARGS = --spef $(LOADS_TOP)/6_final.spef --report build/lane_loads/nets.tsv \
  --liberty $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT, \
    $(wildcard $(PLATFORM_HOME)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
  $(LOADS_LANE_VIEWS)/cull_lane_ss.lib $(LOADS_TOP)/macro_lib/fakeregfile_64x64.lib
.PHONY: lane-loads lane-loads-check
lane-loads:
	mkdir -p build/lane_loads
	$(PYTHON_EXE) flow/scripts/lane_loads.py $(LOADS_ARGS) --out $(LANE_LOADS)

lane-loads-check:
	mkdir -p build/lane_loads
	$(PYTHON_EXE) flow/scripts/lane_loads.py $(LOADS_ARGS) --out $(LANE_LOADS) --check
	LOADS_ARGS='$(LOADS_ARGS)' LOADS_BAD_DIR=build/lane_loads/bad bash tests/cases/lane_loads_bad.sh

# Check both levels, then expect the perturbed top to fail
floorplan-check: $(TOP_BUILD)/3_place.odb $(LANE_BUILD)/3_place.odb bump-sources-check
	$(TOP_ENV) LANE_DB=$(LANE_BUILD)/3_place.odb LANE_CONFIG=flow/cull_lane/config.mk \
	  TOP_DB=$(TOP_BUILD)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
	$(TOP_ENV) LANE_DB=$(LANE_BUILD)/3_place.odb LANE_CONFIG=flow/cull_lane/config.mk \
	  TOP_DB=$(TOP_BUILD)/3_place.odb CHECK_BAD_DIR=$(TOP_BUILD)/check_bad \
	  bash tests/cases/floorplan_bad.sh
