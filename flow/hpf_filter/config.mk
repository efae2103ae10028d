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
export PDN_TCL = $(FLOW_DIR)/hpf_filter/pdn.tcl

# clock tree
# Give the strip's clock pins a tree of their own, rooted at the gap in the
# west way column, since the stock tree drives most of the strip from
# buffers east of the column, whose wires then run round it.
export PRE_CTS_TCL = $(FLOW_DIR)/hpf_filter/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/hpf_filter/post_cts.tcl
export HPF_STRIP_ROOT_INSET = 4
# scan enable leaves rebuilt after the tree (flow/scan_enable.tcl)
export HPF_SCAN_ENABLE_FANOUT = 16

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# global routing
# Give M3 to M5 an allowance of 15% in place of the platform's 25%, since
# overflow stays at the middle of the front strip, where the four field
# vectors meet the key's crossing, and the incremental global routes after
# repair then lose their routes (EST-0005).
export HPF_GRT_UPPER_ADJUSTMENT = M3-M5 0.15
# Repair hold at global route as well, because the strip's clock wires
# round the way column leave the queue inputs far under hold.
export HPF_GRT_SETUP_ONLY = 0

# ECO after routing
# Route every signal net again along its guides, since the incremental
# route stalls after nets lose their wires for DRT-1231.
export HPF_ECO_ROUTE_ALL ?= 1
# Put routing obstruction strips 0.02 um wide on M2 and M3 beside every
# macro's edges for the ECO's detailed routing (flow/eco_common.tcl), which
# take the last M3 track beside a macro out of use, since a via's pad on
# that track beside way macro 1 otherwise meets the macro's obstruction.
export HPF_ECO_MACRO_KEEPOUT ?= 0.02
export HPF_ECO_MACRO_KEEPOUT_LAYERS ?= M2 M3
# Swap threshold voltages on the routed ECO round's database, for setup on
# the paths under 10 ps, since the round loses its repair's gain once routed.
# A second swap stage then makes the cells on the paths under 5 ps of hold at
# FF one flavour slower.
export HPF_ECO_FINAL_SWAP ?= 1
export HPF_ECO_FINAL_MARGIN ?= 10
export HPF_ECO_FINAL_HOLD_SWAP ?= 1
export HPF_ECO_FINAL_HOLD_MARGIN ?= 5
