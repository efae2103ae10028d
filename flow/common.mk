# Arauca-HPF flow settings for every level

export PLATFORM = asap7
export PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_HOME)/flow

# timing mode of the flow's SDC
export HPF_MODE ?= func
export SDC_FILE = $(PROJECT_HOME)/constraints/$(DESIGN_NAME)/$(HPF_MODE).sdc
# SDC_FILE is unset by the clock tree stage, so the hooks read this name.
export HPF_SDC = $(SDC_FILE)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 941

# timing corners, macros with their only view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# typical views, read only when a partition's typical timing view is written
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAP_DISTANCE = 25

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL = $(FLOW_DIR)/pre_resize.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_timing.tcl
# scan chains are stitched by location once the cells have places
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# clock tree: timing is repaired after the SDC is read again with the tree built
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
# BUFx12 in SLVT for the tree: the stock choice of BUFx24 in LVT gave 410 to
# 540 ps of insertion, against 290 with these
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HPF_SRAM_CLOCK_LEAD ?= 40

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# final report
export PRE_FINAL_REPORT_TCL ?= $(FLOW_DIR)/pre_final_report.tcl
