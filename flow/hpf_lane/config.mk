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

# The ECO after routing gives the capturing registers of the endpoints under
# the setup margin a later clock (flow/useful_skew.tcl). On hpf_lane-r10 the
# read_walk to key_q paths missed by up to 15.2 ps with key_q clocked about
# 40 ps before read_walk, and three rounds of sizing after routing lost their
# gain to detailed routing.
export HPF_ECO_SKEW ?= 1
# The ECO routes every signal net again along its guides. Routed
# incrementally, hpf_lane-r10b stalled at 1,135 violations and hpf_lane-r10d
# stood at 3,337 after two iterations, each after the wires of a scan enable
# net had been destroyed for DRT-1231; routed whole, hpf_lane-r10c ended clean.
export HPF_ECO_ROUTE_ALL ?= 1
# A second round of the ECO on the first round's routed database
# (HPF_ECO_ROUND = 2, settings HPF_ECO_R2_*), without new clock changes. After
# the first round with useful skew, hpf_lane-r10d read +10.1 ps at the repair
# and -6.6 ps after every net was routed again (fv_data[130], through three
# wires of 46 to 65 ps), so the second round repairs to a wider setup margin
# on the routed wires.
export HPF_ECO_ROUNDS ?= 2
export HPF_ECO_R2_SKEW ?= 0
export HPF_ECO_R2_SETUP_MARGIN ?= 25
export HPF_ECO_R2_HOLD_MARGIN ?= 8
# Threshold-voltage swaps on the second round's routed database, on the
# paths under 10 ps. Each round that routes every net again lost its repair's
# gain: hpf_lane-r11 read +10.2 ps at the first round's repair and -28.8 ps
# routed, +25.2 ps at the second round's repair and -27.0 ps routed, with RVT
# cells still on the worst path (fv_data[13]). The swaps need no routing.
export HPF_ECO_FINAL_SWAP ?= 1
export HPF_ECO_FINAL_MARGIN ?= 10
