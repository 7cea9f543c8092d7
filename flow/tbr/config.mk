# Top ORFS configuration

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(TOP_ROOT)/flow/common.mk

export DESIGN_NAME = tbr
export DESIGN_NICKNAME = tbr

# Sources
TOP_RTL ?= $(sort $(wildcard $(TOP_ROOT)/rtl/tbr/*.sv))
TOP_WRAPPERS ?= $(addprefix $(TOP_ROOT)/rtl/lib/,clock_gate.sv sync_2ff.sv sram_2p_64x64.sv reset_stage.sv)
export VERILOG_FILES = $(TOP_RTL) $(TOP_WRAPPERS)

# Hierarchy
# Keep every reset copy as its own level, because flat synthesis merges equal
# registers into one that would drive the whole spine. The slang front end
# names each instance's module after its path, so every copy is listed.
RESET_COPIES = receiver fifo_0 fifo_1 fifo_2 fifo_3 merge filter dispatcher fanout retire counters
export SYNTH_KEEP_MODULES = $(foreach copy,$(RESET_COPIES),reset_stage$$tbr.u_reset.u_$(copy)_stage)

# Constraints
TOP_SDC ?= $(TOP_ROOT)/constraints/tbr_func.sdc
export SDC_FILE = $(abspath $(TOP_SDC))

# Macros
# The lanes and SRAMs are black boxes bound to their abstracts. The SRAM timing
# comes from the build-time copy without energy tables.
TOP_LANE_VIEWS ?= $(TOP_ROOT)/build/cull_lane/views
TOP_SRAM_LIB ?= $(TOP_ROOT)/build/tbr/macro_lib/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(TOP_LANE_VIEWS)/cull_lane.lef
export ADDITIONAL_LIBS = $(TOP_SRAM_LIB) $(TOP_LANE_VIEWS)/cull_lane_ss.lib
export SYNTH_BLACKBOXES = cull_lane fakeregfile_64x64
export GDS_ALLOW_EMPTY = fake.*

# Routing layers
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
