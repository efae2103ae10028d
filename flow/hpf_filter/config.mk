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
# The strip's clock pins get a tree of their own, rooted at the gap in the
# west way column. The stock tree drove 1,750 of the strip's 2,415 registers
# from buffers east of the column, whose wires then ran round it
# (hpf_filter-r14, up to 166 ps late at FF).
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
# 27 to 94 overflows stayed at the middle of the front strip, where the four
# field vectors meet the key's crossing (hpf_filter-r11, r13), and the flow's
# incremental global routes after repair then lose their routes (EST-0005).
# M3 to M5 get an allowance of 15% in place of the platform's 25%.
export HPF_GRT_UPPER_ADJUSTMENT = M3-M5 0.15
# The repair at global route mends hold as well. Its hour on hold at the
# queue inputs (-199 to -150 ps, hpf_filter-r13) came from the strip's clock
# wires round the way column, and the ECO after routing mends setup alone.
export HPF_GRT_SETUP_ONLY = 0

# ECO after routing
# The ECO routes every signal net again along its guides. Routed
# incrementally, the first round of hpf_filter-r18 destroyed the wires of
# three more nets for DRT-1231 and stalled at 337 violations after 64
# iterations, 117 of them against VDD and VSS.
export HPF_ECO_ROUTE_ALL ?= 1
# Routing obstruction strips 0.02 um wide on M2 and M3 beside every macro's
# edges for the ECO's detailed routing (flow/eco_common.tcl), which take the
# last M3 track beside a macro out of use. Routed whole, the first round of
# hpf_filter-r18 left an M2 spacing between a via's pad on that track beside
# way macro 1 and the macro's obstruction in every run; with a strip on M2
# alone, the pad went through the strip.
export HPF_ECO_MACRO_KEEPOUT ?= 0.02
export HPF_ECO_MACRO_KEEPOUT_LAYERS ?= M2 M3
# Threshold-voltage swaps on the routed ECO round's database, for setup on
# the paths under 10 ps. Routed whole, hpf_filter-r18's round read setup
# +11.4 ps at its repair and -8.0 ps once routed, and hold -4.2 ps at FF on
# one endpoint (action macro 0's wd_in[7]). A second swap stage then makes
# the cells on the paths under 5 ps of hold at FF one flavour slower. Its
# session had stopped twice while reading the hold paths (signal 6 in
# sta::Path::prevArc), since it asked for setup slacks between paths; read
# first, the paths of hpf_filter-r18 gave 6 swaps on 5 endpoints and hold
# -4.2 to +2.0 ps at FF, setup unchanged at +17.6 ps (eco.tcl on r18's
# routed database, log probe_holdswap.log).
export HPF_ECO_FINAL_SWAP ?= 1
export HPF_ECO_FINAL_MARGIN ?= 10
export HPF_ECO_FINAL_HOLD_SWAP ?= 1
export HPF_ECO_FINAL_HOLD_MARGIN ?= 5
