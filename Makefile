# Arauca-HPF build

LEVEL ?= hpf_lane
RUN ?= main
MODE ?= func
NUM_CORES ?= 4

FLOW_HOME ?= /opt/orfs/flow

# Give unchanged sources back the dates of the last build, so that a new
# checkout reruns only the stages whose inputs changed in content.
RESTORED := $(shell python3 scripts/restore_mtimes.py build/mtimes.json)
PROJECT_HOME := $(CURDIR)
RUN_HOME = $(PROJECT_HOME)/build/flow/$(LEVEL)/$(RUN)
REPORTS = $(RUN_HOME)/reports/asap7/$(LEVEL)/base

# The platform sets DONT_USE_CELLS itself, so the list must come from the
# command line. DFFHQx4 has no scan twin and would survive the scan swap.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The top frees the HB delay cells for hold repair, where its inputs and
# scan hops need 100 to 270 ps (hpf_top-r9), and keeps every other xp cell out.
DONT_USE_hpf_top = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
	N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_HOME)/flow/$(LEVEL)/config.mk \
	WORK_HOME=$(RUN_HOME) \
	NUM_CORES=$(NUM_CORES) \
	HPF_MODE=$(MODE) \
	DONT_USE_CELLS='$(or $(DONT_USE_$(LEVEL)),$(DONT_USE))'

.PHONY: ci synth netlist floorplan place cts route finish report abstract ci-place check-floorplan check-floorplan-cases clean-run

# Yosys netlist alone, for a level whose partition views are not built yet
netlist:
	$(ORFS) $(RUN_HOME)/results/asap7/$(LEVEL)/base/1_2_yosys.v

# Scan flops go in on the netlist, ahead of the first session that reads the SDC.
synth: netlist
	$(ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/scan_swap.tcl RUN_LOG_NAME_STEM=1_3_scan_swap
	$(ORFS) synth

# ORFS stages
floorplan place cts: synth
	$(ORFS) $@

# Detailed routing, then the timing ECO on the routed database, then fill,
# final reports and GDS
route: synth
	$(ORFS) $(RESULTS)/5_2_route.odb
	if [ ! $(RESULTS)/5_2_eco.done -nt $(RESULTS)/5_2_route.odb ]; then \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco && \
	  grep -q "eco after:" $(RUN_HOME)/logs/asap7/$(LEVEL)/base/5_2_eco.log && \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_2_eco_apply && \
	  grep -q "FLW-0947" $(RUN_HOME)/logs/asap7/$(LEVEL)/base/5_2_eco_apply.log; \
	fi
	if [ -f $(PROJECT_HOME)/flow/$(LEVEL)/reroute.tcl ] && [ ! $(RESULTS)/5_2_reroute.done -nt $(RESULTS)/5_2_route.odb ]; then \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/eco_reroute.tcl RUN_LOG_NAME_STEM=5_2_reroute \
	    HPF_REROUTE=$(PROJECT_HOME)/flow/$(LEVEL)/reroute.tcl && \
	  grep -q "FLW-0965" $(RUN_HOME)/logs/asap7/$(LEVEL)/base/5_2_reroute.log; \
	fi
finish: route
	$(ORFS) finish

# Worst slack of the placed level with the sign-off derates
report:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_timing_$(MODE)

# Timing views and LEF of a placed partition, one session for each corner
# (from the routed database unless ABSTRACT_SOURCE names an earlier stage)
ABSTRACT_SOURCE ?= 6_final
abstract:
	for corner in slow fast typ; do \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=$$corner || exit 1; \
	  grep -q FLW-0932 $(RUN_HOME)/logs/asap7/$(LEVEL)/base/abstract_$$corner.log || exit 1; \
	done

# A check script leaves NAME.pass in the reports only when it passed, since
# the ORFS run target does not return the tool's exit status.
CHECK = rm -f $(REPORTS)/$(1).pass && \
	$(ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/$(2) RUN_LOG_NAME_STEM=$(1) $(3) && \
	test -f $(REPORTS)/$(1).pass

# Gate for every landing: the level through global placement with the landing
# checks, then legalized, since keep-outs hold only after detailed placement
ci-place: RUN = ci
ci-place:
	rm -rf $(RUN_HOME)
	$(ORFS) do-yosys-canonicalize do-yosys
	$(ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/scan_swap.tcl RUN_LOG_NAME_STEM=1_3_scan_swap
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call CHECK,ci_checks,flow/ci_checks.tcl)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call CHECK,check_floorplan,scripts/check_floorplan.tcl,HPF_DB=3_place.odb)

# Floorplan and scan targets on a placed database
check-floorplan:
	$(call CHECK,check_floorplan,scripts/check_floorplan.tcl,HPF_DB=3_place.odb)

# Every case under tests/cases/floorplan must be refused
check-floorplan-cases:
	sh tests/cases/floorplan/run.sh $(LEVEL) $(RUN)

clean-run:
	rm -rf $(RUN_HOME)

# Landing checks, the test command that CI runs
ci:
	scripts/ci.sh

# Hand-off views of a level in build/handoff/LEVEL: GDS, LEF, Liberty of
# each corner, netlist, SPEF, a flat SDC of each mode, pin order and port budgets
RESULTS = $(RUN_HOME)/results/asap7/$(LEVEL)/base
HANDOFF = $(PROJECT_HOME)/build/handoff/$(LEVEL)
VIEW_SESSION = HPF_DB=$(RESULTS)/6_final.odb HPF_LEVEL=$(LEVEL) HPF_OUT=$(HANDOFF) \
	openroad -no_init -no_splash -exit -threads 1 $(PROJECT_HOME)/scripts/handoff_views.tcl
.PHONY: handoff gds lef liberty netlist-final spef sdc pins
gds netlist-final spef: finish
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/$(LEVEL).gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/$(LEVEL).v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/$(LEVEL).spef
lef liberty: finish
	$(MAKE) --no-print-directory abstract LEVEL=$(LEVEL) RUN=$(RUN) NUM_CORES=$(NUM_CORES)
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/$(LEVEL).lef $(RESULTS)/$(LEVEL)_slow.lib $(RESULTS)/$(LEVEL)_fast.lib $(RESULTS)/$(LEVEL)_typ.lib $(HANDOFF)/
sdc pins: finish
	mkdir -p $(HANDOFF)
	for mode in func mbist shift capture; do HPF_MODE=$$mode $(VIEW_SESSION) || exit 1; done
handoff: gds lef sdc

# Every level from the sources to GDS, then the sign-off command at every
# level and the own checks. The partitions are built side by side.
SIGNOFF_CORES ?= 7
.PHONY: signoff partition-hpf_lane partition-hpf_filter
partition-%:
	$(MAKE) --no-print-directory finish LEVEL=$* RUN=main NUM_CORES=$(SIGNOFF_CORES)
	$(MAKE) --no-print-directory abstract LEVEL=$* RUN=main NUM_CORES=$(SIGNOFF_CORES)
signoff:
	$(MAKE) --no-print-directory -j 2 partition-hpf_lane partition-hpf_filter
	$(MAKE) --no-print-directory finish LEVEL=hpf_top RUN=main NUM_CORES=$$(( 2 * $(SIGNOFF_CORES) ))
	scripts/signoff_all.sh
