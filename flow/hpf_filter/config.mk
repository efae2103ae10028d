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
export FRONT_STRIP = 24
export PLACE_DENSITY = 0.60
export PDN_TCL = $(FLOW_DIR)/partition_pdn.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# global routing
# 27 to 94 overflows stayed at the middle of the front strip, where the four
# field vectors meet the key's crossing (hpf_filter-r11, r13), and the flow's
# incremental global routes after repair then lose their routes (EST-0005).
# M3 to M5 get an allowance of 15% in place of the platform's 25%.
export HPF_GRT_UPPER_ADJUSTMENT = M3-M5 0.15
# The repair at global route spent over an hour on hold at the queue inputs
# (-199 to -150 ps, hpf_filter-r13), so it mends setup only, and hold is left
# to the ECO after routing, which repairs against extracted parasitics.
export HPF_GRT_SETUP_ONLY = 1
