# Top level

export DESIGN_NAME = hpf_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES ?= $(PROJECT_HOME)/rtl/common/hpf_pkg.sv \
	$(filter-out %/hpf_pkg.sv,$(wildcard $(PROJECT_HOME)/rtl/common/*.sv)) \
	$(wildcard $(PROJECT_HOME)/rtl/lane/*.sv) \
	$(wildcard $(PROJECT_HOME)/rtl/filter/*.sv) \
	$(wildcard $(PROJECT_HOME)/rtl/top/*.sv)

# The partitions come in as the views of their own runs.
export SYNTH_BLACKBOXES = hpf_lane hpf_filter
export LANE_RUN ?= main
export FILTER_RUN ?= main
LANE_VIEWS = $(PROJECT_HOME)/build/flow/hpf_lane/$(LANE_RUN)/results/asap7/hpf_lane/base
FILTER_VIEWS = $(PROJECT_HOME)/build/flow/hpf_filter/$(FILTER_RUN)/results/asap7/hpf_filter/base
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(LANE_VIEWS)/hpf_lane.lef $(FILTER_VIEWS)/hpf_filter.lef
# The partitions' RTL names the other macros, so synthesis reads their views too.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
# The routed partitions' GDS is merged into the top's.
export ADDITIONAL_GDS = $(PROJECT_HOME)/build/flow/hpf_lane/main/results/asap7/hpf_lane/base/6_final.gds \
	$(PROJECT_HOME)/build/flow/hpf_filter/main/results/asap7/hpf_filter/base/6_final.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_VIEWS)/hpf_lane_slow.lib $(FILTER_VIEWS)/hpf_filter_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_VIEWS)/hpf_lane_fast.lib $(FILTER_VIEWS)/hpf_filter_fast.lib

# outline, derived in the flow document
export DIE_AREA = 0 0 668.304 334.26
export CORE_AREA = 2.16 2.16 666.144 332.1
export INGRESS_STRIP = 16.2
export RELEASE_STRIP = 32.4
export CHANNEL = 10.8
# where the header stations of lanes 1 and 3 are held (flow/hpf_top/macros.tcl)
export HPF_EAST_STATION ?= free
export PLACE_DENSITY = 0.55
# Routability-driven placement inflated cells beside the partitions, where
# it can't relieve the layers above them, and stopped at an overflow of 0.19.
export GPL_ROUTABILITY_DRIVEN = 0
# Repair buffers on wires over the partitions and the packet buffer can stand
# further from a free row than the stock 500 sites and 100 rows.
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 60}
export PDN_TCL = $(FLOW_DIR)/hpf_top/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/hpf_top/pdn_post.tcl
# The floorplan builds the sparser M8 and M9 grid of flow/hpf_top/pdn.tcl,
# and the third ECO round builds the denser one on the routed database
# (HPF_ECO_R3_DENSE_GRID). The bump sources follow the denser grid.
export HPF_DENSE_GRID ?= 0
# the SDC again once the chains are stitched
export PRE_RESIZE_TCL = $(FLOW_DIR)/hpf_top/pre_resize.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M6
export IO_PLACER_V = M7

# scan: flops that first read these asynchronous inputs are synchronizer first stages
export SCAN_ASYNC_INPUTS = core_rst_n presetn

# clock tree and routing
# The scan enable tree is built again after the clock tree, as in the
# partitions, and every clock group is brought to one arrival after the
# tree (flow/clock_balance.tcl).
export POST_CTS_TCL = $(FLOW_DIR)/hpf_top/post_cts.tcl
export HPF_SCAN_ENABLE_FANOUT = 16
export HPF_CLOCK_BALANCE_PASSES = 3
# Keep the balance at global route off, since the repair after it stops
# with EST-0104 (inconsistent parasitics state).
export HPF_GRT_CLOCK_BALANCE_PASSES = 0
# Repair slew and capacitance after the tree and at global route with a
# margin, because routing adds to what the repair sees on its estimates.
# Placement keeps the stock repair.
export HPF_REPAIR_SLEW_MARGIN = 20
export HPF_REPAIR_CAP_MARGIN = 15
# Hold repair after the tree needs more buffers than the resizer's stock cap.
export HPF_HOLD_BUFFER_PERCENT = 60
# Repair setup after global routing, which rebuffers long nets on the global
# routes' parasitics. Hold is repaired after the tree only, since the hold
# repair at global route takes hours on the top's thousands of endpoints.
export HPF_GRT_SETUP_ONLY = 1
# Give M6 and M7 almost their whole capacity, since M6 over the lane array
# and the filter carries most of the overflow at the platform's allowance.
# A few overflows are left to detailed routing.
export HPF_GRT_UPPER_ADJUSTMENT = M6-M7 0.05
export HPF_GRT_ALLOW_CONGESTION = 1
# Report the partition inputs over the kit's slew limit and the header buses'
# global routes against their pins' half-perimeter (grt_probe.rpt).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_probe.tcl
export HPF_PROBE_SLEW_LIMIT = 320
# Skip the antenna step, since the kit has no antenna rules and the step's
# incremental route can end congested and leave the stage without global
# routes (EST-0005).
export SKIP_ANTENNA_REPAIR = 1
# Balance the clock again on the extracted arrivals in the first routed ECO
# round (flow/clock_balance.tcl, hpf_balance_routed), since routing moves the
# groups apart. No delay buffer comes out, because remove_buffers stops the
# incremental global route (GRT-0013), so the target stands 60 ps over the
# register mean and the early groups are brought up to it.
export HPF_ECO_CLOCK ?= 1
export HPF_ECO_CLOCK_TARGET ?= 60
export HPF_ECO_CLOCK_TRIM ?= 0
# Put repeaters on the long wires of core_clk and pclk ahead of that
# balance: clock pins 15 um or more from their driver with over 50 ps of
# slew at SS (hpf_balance::repeat_branches). The tree builder's last buffers
# above the west edge's leaves drive long spines, whose wire delay does not
# scale with the corner, so a branch balanced at SS runs late at FF. The
# branches to the partitions' clock pins are left as routed, because
# repeaters there move the partition inputs' hold at FF.
export HPF_ECO_CLOCK_REPEAT_SLEW ?= 50
export HPF_ECO_CLOCK_REPEAT_ROOTS ?= pclk
export HPF_ECO_CLOCK_REPEAT_PASSES ?= 4
# Route every signal net again along its guides, since the incremental
# route of the clock changes' nets stalls in detailed routing.
export HPF_ECO_ROUTE_ALL ?= 1
# The second round (settings HPF_ECO_R2_*) times every clock on its routed
# wires, leaves the clock as routed and repairs to wider margins, since the
# first round repairs on estimated wires for its new clock buffers. The
# ingress inputs get 5 ps more hold margin, because their launch clock is
# the reference pin's arrival, with no clock path in common with the
# capture, so a route change at the capturing leaf moves them in full.
export HPF_ECO_R2_CLOCK ?= 0
export HPF_ECO_R2_SETUP_MARGIN ?= 20
export HPF_ECO_R2_HOLD_MARGIN ?= 10
export HPF_ECO_R2_SLEW_MARGIN ?= 20
export HPF_ECO_R2_PORT_HOLD_MARGIN ?= 5
export HPF_ECO_R2_PORT_HOLD_INPUTS ?= ing_tvalid ing_tdata* ing_tkeep* ing_tlast
# Time the new nets on Steiner trees, since the first round's incremental
# global route can leave guides that reach only some of a net's pins, on
# which the repair stops (RSZ-0074).
export HPF_ECO_R2_ESTIMATE ?= placement
# Keep the buffers in setup repair, since removing one stops the
# incremental global route (GRT-0703, no segment at a pin).
export HPF_ECO_R2_SETUP_ARGS ?= -skip_buffer_removal
# Put delay cells in front of the pins that the hold repair leaves
# (RSZ-0064), each cell with a first guess of its delay at FF and SS in ps,
# smallest first.
export HPF_ECO_R2_HOLD_CELLS ?= HB1xp67_ASAP7_75t_R 10 25 HB2xp67_ASAP7_75t_R 15 35 \
	HB3xp67_ASAP7_75t_R 22 50 HB4xp67_ASAP7_75t_R 33 75
# The third round builds the denser power grid (HPF_DENSE_GRID = 1) on the
# routed database and routes every signal again around it, since the
# sparser grid misses the top's drop limit. It also balances setup against
# hold through the delay cells at the pins left under the setup margin.
export HPF_ECO_R3_CLOCK ?= 0
export HPF_ECO_R3_SETUP_MARGIN ?= 25
export HPF_ECO_R3_HOLD_MARGIN ?= 10
export HPF_ECO_R3_SLEW_MARGIN ?= 20
export HPF_ECO_R3_PORT_HOLD_MARGIN ?= 5
export HPF_ECO_R3_PORT_HOLD_INPUTS ?= $(HPF_ECO_R2_PORT_HOLD_INPUTS)
export HPF_ECO_R3_ESTIMATE ?= placement
export HPF_ECO_R3_SETUP_ARGS ?= -skip_buffer_removal
export HPF_ECO_R3_HOLD_CELLS ?= $(HPF_ECO_R2_HOLD_CELLS)
export HPF_ECO_R3_WINDOW_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
	HB4xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L \
	HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL \
	HB4xp67_ASAP7_75t_SL
export HPF_ECO_R3_WINDOW_TARGETS ?= 12 5
export HPF_ECO_R3_DENSE_GRID ?= 1
export HPF_ECO_ROUNDS ?= 3
# Settings of a fourth round, which the top does not run (HPF_ECO_ROUNDS =
# 3), because routed again its buffered header buses detour as before.
export HPF_ECO_R4_CLOCK ?= 0
export HPF_ECO_R4_SETUP_MARGIN ?= $(HPF_ECO_R3_SETUP_MARGIN)
export HPF_ECO_R4_HOLD_MARGIN ?= $(HPF_ECO_R3_HOLD_MARGIN)
export HPF_ECO_R4_SLEW_MARGIN ?= $(HPF_ECO_R3_SLEW_MARGIN)
export HPF_ECO_R4_PORT_HOLD_MARGIN ?= $(HPF_ECO_R3_PORT_HOLD_MARGIN)
export HPF_ECO_R4_PORT_HOLD_INPUTS ?= $(HPF_ECO_R2_PORT_HOLD_INPUTS)
export HPF_ECO_R4_ESTIMATE ?= placement
export HPF_ECO_R4_SETUP_ARGS ?= -skip_buffer_removal
export HPF_ECO_R4_HOLD_CELLS ?= $(HPF_ECO_R2_HOLD_CELLS)
export HPF_ECO_R4_WINDOW_CELLS ?= $(HPF_ECO_R3_WINDOW_CELLS)
export HPF_ECO_R4_WINDOW_TARGETS ?= $(HPF_ECO_R3_WINDOW_TARGETS)
# split the routed wire in front of each partition input over its slew limit
export HPF_ECO_R4_PIN_SLEW_SPLIT ?= 1

# After the rounds, open the ingress inputs' hold windows
# (flow/eco_window.tcl). Their RVT delay cells cost about three times their
# FF delay at SS, so the stage swaps the chains to SLVT and adds SLVT delay
# cells, each with a first guess of its delay at FF and SS in ps: the kit's
# values at 15 ps and 1 fF, with the derates and 20% more at SS for the
# slower slews there.
export HPF_ECO_WINDOW ?= 1
export HPF_ECO_WINDOW_INPUTS ?= $(HPF_ECO_R2_PORT_HOLD_INPUTS)
export HPF_ECO_WINDOW_HOLD_MARGIN ?= 10
export HPF_ECO_WINDOW_SETUP_MARGIN ?= 15
export HPF_ECO_WINDOW_CELLS ?= HB1xp67_ASAP7_75t_SL 11 25 HB2xp67_ASAP7_75t_SL 16 38 \
	HB3xp67_ASAP7_75t_SL 22 53 HB4xp67_ASAP7_75t_SL 29 70

# Swap threshold voltages on the last routed database for setup on the
# paths under 10 ps, as in the partitions, since each routed round loses
# part of its repair's gain.
export HPF_ECO_FINAL_SWAP ?= 1
export HPF_ECO_FINAL_MARGIN ?= 10
# The setup swaps can take an ingress input under its hold limit, so the
# hold swaps follow, as in the filter: cells on the paths under 5 ps of hold
# at FF go one flavour slower where their setup slack keeps 30 ps.
export HPF_ECO_FINAL_HOLD_SWAP ?= 1
export HPF_ECO_FINAL_HOLD_MARGIN ?= 5

# The top's own timing views keep their input checks without the derate
# (flow/abstract.tcl), because its input delays refer to a reference pin,
# which OpenSTA can neither replace nor unset to time them from zero.
export HPF_VIEW_DERATE = 0

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/hpf_top/pre_final_report.tcl
