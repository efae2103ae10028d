# Parser lane partition

export DESIGN_NAME = hpf_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES ?= $(PROJECT_HOME)/rtl/common/hpf_pkg.sv \
	$(filter-out %/hpf_pkg.sv,$(wildcard $(PROJECT_HOME)/rtl/common/*.sv)) \
	$(wildcard $(PROJECT_HOME)/rtl/lane/*.sv)

# header stacks and extract actions
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# outline, derived in the flow document
export DIE_AREA = 0 0 174.96 93.96
export CORE_AREA = 0.54 0.54 174.42 93.42
# least gap between the header stacks
export HEADER_STACK_GAP = 46
export PDN_TCL = $(FLOW_DIR)/hpf_lane/pdn.tcl
export PLACE_DENSITY = 0.62

# after the tree: stray clock sinks, setup margin, scan ports and the scan
# enable tree
export POST_CTS_TCL = $(FLOW_DIR)/hpf_lane/post_cts.tcl
export HPF_CLOCK_SINK_REACH = 20
export HPF_TREE_SETUP_MARGIN = 20
export HPF_SCAN_ENABLE_FANOUT = 16
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hpf_lane/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hpf_lane/post_global_route.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# Give the capturing registers of the endpoints under the setup margin a
# later clock in the first routed ECO round (flow/useful_skew.tcl), since
# key_q is clocked well before read_walk and sizing alone loses its gain to
# detailed routing.
export HPF_ECO_SKEW ?= 1
# Route every signal net again along its guides, since the incremental
# route stalls where a scan enable net's wires were destroyed for DRT-1231.
export HPF_ECO_ROUTE_ALL ?= 1
# The second round (settings HPF_ECO_R2_*) repairs on the routed wires to a
# wider setup margin, without new clock changes.
export HPF_ECO_ROUNDS ?= 2
export HPF_ECO_R2_SKEW ?= 0
export HPF_ECO_R2_SETUP_MARGIN ?= 25
export HPF_ECO_R2_HOLD_MARGIN ?= 8
# Swap threshold voltages on the second round's routed database, on the
# paths under 10 ps, since each round that routes every net again loses
# most of its repair's gain. The swaps need no routing.
export HPF_ECO_FINAL_SWAP ?= 1
export HPF_ECO_FINAL_MARGIN ?= 10
