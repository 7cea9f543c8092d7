# Cull lane ORFS configuration

LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(LANE_ROOT)/flow/common.mk

export DESIGN_NAME = cull_lane
export DESIGN_NICKNAME = cull_lane

# Sources
LANE_RTL ?= $(sort $(wildcard $(LANE_ROOT)/rtl/cull_lane/*.sv))
export VERILOG_FILES = $(LANE_RTL)
LANE_TILES ?= 8
export VERILOG_TOP_PARAMS = TILES $(LANE_TILES)

# Constraints
LANE_SDC ?= $(LANE_ROOT)/constraints/cull_lane_func.sdc
export SDC_FILE = $(abspath $(LANE_SDC))
