# Filter partition

export DESIGN_NAME = hpf_filter
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES ?= $(PROJECT_HOME)/rtl/common/hpf_pkg.sv \
	$(filter-out %/hpf_pkg.sv,$(wildcard $(PROJECT_HOME)/rtl/common/*.sv)) \
	$(wildcard $(PROJECT_HOME)/rtl/filter/*.sv)

# rule ways and actions
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# outline, derived in the flow document
export DIE_AREA = 0 0 166.32 204.12
export CORE_AREA = 0.54 0.54 165.78 203.58
export FRONT_STRIP = 20
export PLACE_DENSITY = 0.60
export PDN_TCL = $(FLOW_DIR)/partition_pdn.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# global routing
# A few dozen overflows stay at the middle of the front strip, where the
# four field vectors meet the key's crossing; detailed routing resolves them.
export HPF_GRT_ALLOW_CONGESTION = 1
