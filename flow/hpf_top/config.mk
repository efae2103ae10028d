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
# where the east header station is held (flow/hpf_top/macros.tcl)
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
# The denser M8 and M9 grid of flow/hpf_top/pdn.tcl, built at the floorplan.
# The main run hpf_top-r30 starts on the sparser grid and builds the dense one
# on the routed database in the third ECO round (HPF_ECO_R3_DENSE_GRID), and
# the committed bump sources come from that grid.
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
# The balance at global route (flow/pre_global_route.tcl) is off: on
# hpf_top-r26 the repair after it stopped with EST-0104 (inconsistent
# parasitics state) after two passes had lifted the earliest groups from
# 874 to 959 ps.
export HPF_GRT_CLOCK_BALANCE_PASSES = 0
# Repair slew and capacitance after the tree and at global route with a
# margin. Repaired at global route to the limits alone, 295 pins were over
# 320 ps once routed (hpf_top-r22). Placement keeps the stock repair.
export HPF_REPAIR_SLEW_MARGIN = 20
export HPF_REPAIR_CAP_MARGIN = 15
# Hold repair after the tree needs more buffers than the resizer's stock cap
# (12,939 at the cap in hpf_top-r7, hold WNS still -183 ps on scan inputs).
export HPF_HOLD_BUFFER_PERCENT = 60
# The repair after global routing rebuffers long nets on the global route's
# parasitics. Without it (hpf_top-r12) the payload bus repeaters drove routed
# nets of 60 to 85 fF at 417 to 429 ps each, and setup missed by 853 ps.
# Hold is repaired after the tree only. At global route hpf_top-r13 spent
# about 7 s an iteration on 2,308 hold endpoints (460 done in 30 minutes).
export HPF_GRT_SETUP_ONLY = 1
# M6 carried 5,428 of 7,054 overflows at the platform's 25% allowance, and
# 3,444 of 4,394 at 10% (global routes of hpf_top-r9, over the lane array and
# the filter). A few are left to detailed routing.
export HPF_GRT_UPPER_ADJUSTMENT = M6-M7 0.05
export HPF_GRT_ALLOW_CONGESTION = 1
# Report the partition inputs over the kit's slew limit and the header buses'
# global routes against their pins' half-perimeter (grt_probe.rpt).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_probe.tcl
export HPF_PROBE_SLEW_LIMIT = 320
# The kit has no antenna rules. The antenna step at the end of global route
# left hpf_top-r26 without global routes after an incremental route that
# ended congested, and the stage stopped with EST-0005.
export SKIP_ANTENNA_REPAIR = 1
# The ECO after routing balances the clock again on the extracted arrivals
# (flow/clock_balance.tcl, hpf_balance_routed) before it repairs the data
# paths. Routed, hpf_top-r28a had its groups from 80 ps ahead of the register
# mean to 126 ps after it at SS. No delay buffer comes out
# (HPF_ECO_CLOCK_TRIM = 0), since remove_buffers stopped with GRT-0013 on
# hpf_top-r28b, so the target stands 60 ps over the mean: on a model of the
# plan over r28a's arrivals (buffers added only, 18 ps each), that put the
# port registers within -12 and +19 ps of their new mean for 458 delay
# buffers, against -29 and +63 ps with the target at the mean.
export HPF_ECO_CLOCK ?= 1
export HPF_ECO_CLOCK_TARGET ?= 60
export HPF_ECO_CLOCK_TRIM ?= 0
# Ahead of that balance, repeaters on the long wires of core_clk and pclk:
# clock pins 15 um or more from their driver with over 50 ps of slew at SS
# (flow/clock_balance.tcl, hpf_balance::repeat_branches). On hpf_top-r32 the
# tree builder's last buffers above the west edge's leaves drove spines of
# up to 150 um, with up to 216 ps of slew at their far pins; that wire delay,
# which does not scale with the corner, left the ingress port registers
# 53.3 ps after the port registers' mean at FF once balanced at SS, and a
# pclk leaf gave two synchronizer registers 74.4 ps of slew at TT, against
# the sign-off's 60. Run by hand on r32's routed database before its first
# round, with odb edits in place of the stage's insert_buffer (so the new
# nets carried no parasitics), the step put in 68 repeaters (worst pin 216.1
# ps); without the 15 um bound, one leaf's pins beside their driver (64.0
# ps) took 5 more in three passes. The branches that lead to the
# partitions' clock pins are left out: with repeaters on them too, the first
# round of hpf_top-r33 read hold -59.6 ps at FF on about 1,500 partition
# inputs once routed, the second round put 4,056 cells in for them, and its
# incremental global route had not ended after 85 minutes. Left out, r33's
# first round put 58, 31 and 8 repeaters in three passes (worst pin 275.4,
# 209.4 and 88.6 ps before each), and the register mean went from 889.8 to
# 903.0 ps at SS.
export HPF_ECO_CLOCK_REPEAT_SLEW ?= 50
export HPF_ECO_CLOCK_REPEAT_ROOTS ?= pclk
export HPF_ECO_CLOCK_REPEAT_PASSES ?= 4
# The ECO routes every signal net again along its guides. Routed
# incrementally, the nets of hpf_top-r28b's clock changes (443, many of them
# upper tree nets) stopped at 1,146 violations after 64 iterations, and the
# sizing ECO of hpf_top-r28 stopped twice on DRT-1231.
export HPF_ECO_ROUTE_ALL ?= 1
# A second round of the ECO on the first round's routed database
# (HPF_ECO_ROUND = 2, settings HPF_ECO_R2_*), with the clock left as routed.
# The first round repaired hpf_top-r28b to setup +10.1 ps and hold -7.4 ps on
# estimated wires for its 445 new clock buffers; routed, it read setup -9.5
# ps, hold -29.0 ps at FF on the ingress inputs and -20.4 ps at SS on scan
# hops into the latest leaf, and 9 slew pins. The second round times every
# clock on its routed wires and repairs to wider margins. The ingress inputs
# get 5 ps more hold margin: their launch clock is the reference pin's
# arrival, with no clock path in common with the capture, so a route change
# at the capturing leaf moves them in full. With 20 ps more, the hold repair
# of hpf_top-r28c put in 13 buffers and left them at -15.3 ps at FF, since
# u_ingress.port_data[442] had 90 ps of setup slack at SS, and a delay cell
# that gave the 45 ps needed at FF would have taken it under the setup margin.
export HPF_ECO_R2_CLOCK ?= 0
export HPF_ECO_R2_SETUP_MARGIN ?= 20
export HPF_ECO_R2_HOLD_MARGIN ?= 10
export HPF_ECO_R2_SLEW_MARGIN ?= 20
export HPF_ECO_R2_PORT_HOLD_MARGIN ?= 5
export HPF_ECO_R2_PORT_HOLD_INPUTS ?= ing_tvalid ing_tdata* ing_tkeep* ing_tlast
# The first round's incremental global route left guides that reach only
# some of a net's pins, and the second round's repair stopped on one of them
# (RSZ-0074, hpf_top-r28c), so its new nets are timed on Steiner trees.
export HPF_ECO_R2_ESTIMATE ?= placement
# Removing a buffer then stopped the incremental global route (GRT-0703, no
# segment at a pin), so the second round's setup repair keeps the buffers.
export HPF_ECO_R2_SETUP_ARGS ?= -skip_buffer_removal
# The hold repair left the ingress port registers at -15.3 ps at FF with 7
# buffers put in (RSZ-0064), so delay cells go in front of the pins that it
# leaves: each cell with a first guess of its delay at FF and SS in ps,
# smallest first.
export HPF_ECO_R2_HOLD_CELLS ?= HB1xp67_ASAP7_75t_R 10 25 HB2xp67_ASAP7_75t_R 15 35 \
	HB3xp67_ASAP7_75t_R 22 50 HB4xp67_ASAP7_75t_R 33 75
# A third round builds the denser power grid (HPF_DENSE_GRID = 1) on the
# routed database and routes every signal again around it. hpf_top-r28c
# missed the drop limit at 1.65% on VDD and 1.90% on VSS with the grid
# built at the floorplan; an own drop analysis of its database with each
# grid built again in memory read 1.15% and 1.37% for M8 at 12.5 um, and
# 0.90% and 1.14% for M8 at 6.25 um. The round also balances setup against
# hold at the pins left under the setup margin through their delay cells,
# for the ingress input that r28c missed by 1.4 ps.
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
# A fourth round repairs the top against the partitions' views with input
# checks tabled over the input transition (flow/abstract.tcl). hpf_top-r30,
# repaired against scalar checks timed at 37 ps, read hold +5.9 ps at the
# filter's fv_data[73], which the top drives at 9.5 ps, and flat timing read
# -2.0 ps there. The round keeps the third round's margins, and the grid that
# the third round built (no HPF_ECO_R4_DENSE_GRID). It is not run
# (HPF_ECO_ROUNDS = 3): on hpf_top-r31 it buffered the header buses to the
# upper lanes, and routed again they detoured as before, to setup -241.6 ps
# and 268 pins over the slew limit.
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
# The views now give each partition input the kit's slew limit, and the
# repair left 28 lane inputs over it on routed detours (hpf_top-r30: up to
# 853 ps at SS), which the round splits with a repeater halfway.
export HPF_ECO_R4_PIN_SLEW_SPLIT ?= 1

# After the rounds, the ingress inputs' hold windows (flow/eco_window.tcl).
# After three rounds, hpf_top-r32 read hold -0.1 to -18.9 ps at FF on 278 of
# the 578 ingress inputs, with 45 to 56 ps of setup slack at SS, behind
# chains of RVT delay cells (own probe on its 6_final.odb,
# probe_ingress.txt). The stage swaps the chains to SLVT and adds SLVT delay
# cells, each with a first guess of its delay at FF and SS in ps: the kit's
# values at 15 ps and 1 fF, with the derates and 20% more at SS for the
# slower slews there.
export HPF_ECO_WINDOW ?= 1
export HPF_ECO_WINDOW_INPUTS ?= $(HPF_ECO_R2_PORT_HOLD_INPUTS)
export HPF_ECO_WINDOW_HOLD_MARGIN ?= 10
export HPF_ECO_WINDOW_SETUP_MARGIN ?= 15
export HPF_ECO_WINDOW_CELLS ?= HB1xp67_ASAP7_75t_SL 11 25 HB2xp67_ASAP7_75t_SL 16 38 \
	HB3xp67_ASAP7_75t_SL 22 53 HB4xp67_ASAP7_75t_SL 29 70

# Threshold-voltage swaps on the last routed database, for setup on the
# paths under 10 ps, as in the partitions. hpf_top-r32 read setup -8.5 ps at
# SS on 4 endpoints after three rounds (u_dispatcher.hdr_data into
# u_payload_station, build/so/hpf_top-r32a), at an SLVT share of 9.18%.
export HPF_ECO_FINAL_SWAP ?= 1
export HPF_ECO_FINAL_MARGIN ?= 10
# On hpf_top-r32 the swaps took setup from -5.8 to +11.6 ps (65 cells) and
# hold at FF from +4.1 to -4.7 ps on one endpoint, so the hold swaps follow,
# as in the filter: cells on the paths under 5 ps of hold at FF go one
# flavour slower where their setup slack keeps 30 ps.
export HPF_ECO_FINAL_HOLD_SWAP ?= 1
export HPF_ECO_FINAL_HOLD_MARGIN ?= 5

# The top's own timing views keep their input checks without the derate
# (flow/abstract.tcl), because its input delays refer to a reference pin,
# which OpenSTA can neither replace nor unset to time them from zero.
export HPF_VIEW_DERATE = 0

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/hpf_top/pre_final_report.tcl
