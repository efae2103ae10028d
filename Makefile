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

# Detailed routing, then the ECOs on the routed database: threshold-voltage
# swaps, the level's routing ECO, and the clock, sizing and buffering ECO
# with the touched nets routed again. The last stage runs again when its
# script changes, and then marks the earlier stages as applied to the
# database that it wrote. A level whose config.mk sets HPF_ECO_ROUNDS to N
# gets rounds 2 to N of that ECO, each on the previous round's database.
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
	if [ ! $(RESULTS)/5_2_eco_route.done -nt $(RESULTS)/5_2_route.odb ] || \
	   [ $(PROJECT_HOME)/flow/eco_route.tcl -nt $(RESULTS)/5_2_eco_route.done ]; then \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route && \
	  grep -q "FLW-0991" $(RUN_HOME)/logs/asap7/$(LEVEL)/base/5_2_eco_route.log && \
	  for stamp in 5_2_eco.done 5_2_reroute.done; do \
	    if [ -f $(RESULTS)/$$stamp ]; then touch $(RESULTS)/$$stamp; fi; \
	  done; \
	fi
	for round in $$(seq 2 $(ECO_ROUNDS)); do \
	  if [ ! $(RESULTS)/5_2_eco_route_r$$round.done -nt $(RESULTS)/5_2_route.odb ] || \
	     [ $(PROJECT_HOME)/flow/eco_route.tcl -nt $(RESULTS)/5_2_eco_route_r$$round.done ]; then \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route_r$$round \
	      HPF_ECO_ROUND=$$round && \
	    grep -q "FLW-0991" $(RUN_HOME)/logs/asap7/$(LEVEL)/base/5_2_eco_route_r$$round.log || exit 1; \
	    for stamp in 5_2_eco.done 5_2_reroute.done 5_2_eco_route.done \
	      $$(for earlier in $$(seq 2 $$((round - 1))); do echo 5_2_eco_route_r$$earlier.done; done); do \
	      if [ -f $(RESULTS)/$$stamp ]; then touch $(RESULTS)/$$stamp; fi; \
	    done; \
	  fi; \
	done
	if [ "$(ECO_WINDOW)" = 1 ] && [ ! $(RESULTS)/5_2_eco_window.done -nt $(RESULTS)/5_2_route.odb ]; then \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/eco_window.tcl RUN_LOG_NAME_STEM=5_2_eco_window && \
	  grep -q "FLW-1010" $(RUN_HOME)/logs/asap7/$(LEVEL)/base/5_2_eco_window.log || exit 1; \
	  for stamp in 5_2_eco.done 5_2_reroute.done 5_2_eco_route.done \
	    $$(for round in $$(seq 2 $(ECO_ROUNDS)); do echo 5_2_eco_route_r$$round.done; done) 5_2_eco_window.done; do \
	    if [ -f $(RESULTS)/$$stamp ]; then touch $(RESULTS)/$$stamp; fi; \
	  done; \
	fi
	if [ "$(ECO_FINAL_SWAP)" = 1 ] && [ ! $(RESULTS)/5_2_eco_final.done -nt $(RESULTS)/5_2_route.odb ]; then \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_final \
	    HPF_ECO_STEM=eco_final SETUP_SLACK_MARGIN=$(ECO_FINAL_MARGIN) && \
	  grep -q "eco after:" $(RUN_HOME)/logs/asap7/$(LEVEL)/base/5_2_eco_final.log && \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_2_eco_final_apply \
	    HPF_ECO_STEM=eco_final && \
	  grep -q "FLW-0947" $(RUN_HOME)/logs/asap7/$(LEVEL)/base/5_2_eco_final_apply.log || exit 1; \
	  for stamp in 5_2_eco.done 5_2_reroute.done 5_2_eco_route.done \
	    $$(for round in $$(seq 2 $(ECO_ROUNDS)); do echo 5_2_eco_route_r$$round.done; done) 5_2_eco_window.done 5_2_eco_final.done; do \
	    if [ -f $(RESULTS)/$$stamp ]; then touch $(RESULTS)/$$stamp; fi; \
	  done; \
	fi
	if [ "$(ECO_FINAL_HOLD_SWAP)" = 1 ] && [ ! $(RESULTS)/5_2_eco_final_hold.done -nt $(RESULTS)/5_2_route.odb ]; then \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_final_hold \
	    HPF_ECO_STEM=eco_final_hold HPF_ECO_MODE=hold HPF_ECO_HOLD_MARGIN=$(or $(ECO_FINAL_HOLD_MARGIN),0) && \
	  grep -q "eco after:" $(RUN_HOME)/logs/asap7/$(LEVEL)/base/5_2_eco_final_hold.log && \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_2_eco_final_hold_apply \
	    HPF_ECO_STEM=eco_final_hold && \
	  grep -q "FLW-0947" $(RUN_HOME)/logs/asap7/$(LEVEL)/base/5_2_eco_final_hold_apply.log || exit 1; \
	  for stamp in 5_2_eco.done 5_2_reroute.done 5_2_eco_route.done \
	    $$(for round in $$(seq 2 $(ECO_ROUNDS)); do echo 5_2_eco_route_r$$round.done; done) \
	    5_2_eco_window.done 5_2_eco_final.done 5_2_eco_final_hold.done; do \
	    if [ -f $(RESULTS)/$$stamp ]; then touch $(RESULTS)/$$stamp; fi; \
	  done; \
	fi
finish: route
	$(ORFS) finish

# Worst slack of the placed level with the sign-off derates
report:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_timing_$(MODE)

# Timing views and LEF of a placed partition, one session for each corner
# (from the routed database unless ABSTRACT_SOURCE names an earlier stage).
# The three sessions run side by side on one thread each, about 30 minutes
# for the filter, and the slow one writes the LEF.
# A LEF that comes out the same as before keeps its date, since the top's
# stages from 1_synth on depend on it by date: the top is then not built
# again for a partition change inside the block.
ABSTRACT_SOURCE ?= 6_final
ABSTRACT_LEF = $(RESULTS)/$(LEVEL).lef
abstract:
	rm -f $(RUN_HOME)/abstract_previous.lef; \
	if [ -f $(ABSTRACT_LEF) ]; then cp -p $(ABSTRACT_LEF) $(RUN_HOME)/abstract_previous.lef; fi; \
	pids=""; for corner in slow fast typ; do \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=$$corner NUM_CORES=1 \
	    HPF_WRITE_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) \
	    > $(RUN_HOME)/abstract_$$corner.out 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow fast typ; do \
	  grep -q FLW-0932 $(RUN_HOME)/logs/asap7/$(LEVEL)/base/abstract_$$corner.log || \
	    { echo "abstract: no view of corner $$corner, see $(RUN_HOME)/abstract_$$corner.out"; status=1; }; \
	done; \
	if [ $$status = 0 ] && [ -f $(RUN_HOME)/abstract_previous.lef ] && \
	   cmp -s $(RUN_HOME)/abstract_previous.lef $(ABSTRACT_LEF); then \
	  touch -r $(RUN_HOME)/abstract_previous.lef $(ABSTRACT_LEF); \
	  echo "abstract: $(ABSTRACT_LEF) unchanged, its date kept"; \
	fi; \
	exit $$status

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

# Hand-off views of every level in build/handoff/LEVEL, taken from the
# database that make signoff signs off. Nothing here runs the flow, so a
# missing database stops the target.
RESULTS = $(RUN_HOME)/results/asap7/$(LEVEL)/base
# rounds of the routed ECO that the level's config.mk asks for
ECO_ROUNDS = $(or $(shell sed -n 's/^export HPF_ECO_ROUNDS *?*= *//p' flow/$(LEVEL)/config.mk),1)
# A level whose config.mk sets HPF_ECO_WINDOW to 1 gets, after the rounds,
# SLVT delay cells on the input ports' hold paths (flow/eco_window.tcl),
# with the touched nets routed again.
ECO_WINDOW = $(shell sed -n 's/^export HPF_ECO_WINDOW *?*= *//p' flow/$(LEVEL)/config.mk)
# A level whose config.mk sets HPF_ECO_FINAL_SWAP to 1 gets threshold-voltage
# swaps on the last round's routed database, on the paths under
# HPF_ECO_FINAL_MARGIN ps (flow/eco.tcl with HPF_ECO_STEM = eco_final). The
# swaps keep every cell's outline and pins, so the routing stands.
ECO_FINAL_SWAP = $(shell sed -n 's/^export HPF_ECO_FINAL_SWAP *?*= *//p' flow/$(LEVEL)/config.mk)
ECO_FINAL_MARGIN = $(or $(shell sed -n 's/^export HPF_ECO_FINAL_MARGIN *?*= *//p' flow/$(LEVEL)/config.mk),0)
# HPF_ECO_FINAL_HOLD_SWAP = 1 adds a stage after it that mends hold by swaps
# to a slower flavour on the paths under HPF_ECO_FINAL_HOLD_MARGIN ps at the
# fast corner (flow/eco.tcl with HPF_ECO_MODE = hold, a session of its own).
ECO_FINAL_HOLD_SWAP = $(shell sed -n 's/^export HPF_ECO_FINAL_HOLD_SWAP *?*= *//p' flow/$(LEVEL)/config.mk)
ECO_FINAL_HOLD_MARGIN = $(shell sed -n 's/^export HPF_ECO_FINAL_HOLD_MARGIN *?*= *//p' flow/$(LEVEL)/config.mk)
HANDOFF = $(PROJECT_HOME)/build/handoff/$(LEVEL)
HANDOFF_WORK = $(PROJECT_HOME)/build/handoff/work/$(LEVEL)
HANDOFF_LEVELS = hpf_lane hpf_filter hpf_top
HANDOFF_MODES = func mbist shift capture
# The top's signoff reads the partitions' typical views for power, and the top
# itself has no typical corner in the flow.
HANDOFF_CORNERS = $(if $(filter hpf_top,$(LEVEL)),slow fast,slow fast typ)
HANDOFF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_HOME)/flow/$(LEVEL)/config.mk \
	WORK_HOME=$(HANDOFF_WORK) NUM_CORES=1 HPF_MODE=func
VIEW_SESSION = FLOW_HOME=$(FLOW_HOME) HPF_RESULTS=$(RESULTS) HPF_LEVEL=$(LEVEL) HPF_OUT=$(HANDOFF) \
	HPF_LANE_VIEWS=$(PROJECT_HOME)/build/flow/hpf_lane/$(RUN)/results/asap7/hpf_lane/base \
	HPF_FILTER_VIEWS=$(PROJECT_HOME)/build/flow/hpf_filter/$(RUN)/results/asap7/hpf_filter/base \
	openroad -no_init -no_splash -exit -threads 1 $(PROJECT_HOME)/scripts/handoff_views.tcl
.PHONY: handoff handoff-level handoff-database handoff-maps handoff-lef gds lef liberty netlist-final spef sdc pins
handoff-database:
	@for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do \
	  test -f $(RESULTS)/$$file || { echo "handoff: no $(RESULTS)/$$file, so $(LEVEL) has no routed database to hand off"; exit 1; }; \
	done
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)/results/asap7/$(LEVEL)/base
	ln -sf $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(RESULTS)/6_final.gds $(HANDOFF_WORK)/results/asap7/$(LEVEL)/base/
gds: handoff-database
	cp $(RESULTS)/6_final.gds $(HANDOFF)/$(LEVEL).gds
netlist-final: handoff-database
	cp $(RESULTS)/6_final.v $(HANDOFF)/$(LEVEL).v
# ASAP7 has one extraction rule set, so the routed level's SPEF is written
# under each corner's name.
spef: handoff-database
	for corner in $(HANDOFF_CORNERS); do cp $(RESULTS)/6_final.spef $(HANDOFF)/$(LEVEL)_$$corner.spef || exit 1; done
# one session a corner, each from an SDC without the clock ports' driving cell
liberty: lef
lef: handoff-database
	for corner in $(HANDOFF_CORNERS); do \
	  rm -f $(HANDOFF_WORK)/results/asap7/$(LEVEL)/base/$(LEVEL)_$$corner.lib; \
	  $(HANDOFF_ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_SOURCE=6_final CORNERS=$$corner HPF_SDC=$(PROJECT_HOME)/scripts/handoff_view.sdc \
	    > $(HANDOFF_WORK)/abstract_$$corner.out 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract_$$corner.out; exit 1; }; \
	  grep -q FLW-0932 $(HANDOFF_WORK)/logs/asap7/$(LEVEL)/base/abstract_$$corner.log || exit 1; \
	  cp $(HANDOFF_WORK)/results/asap7/$(LEVEL)/base/$(LEVEL)_$$corner.lib $(HANDOFF)/ || exit 1; \
	done
	cp $(HANDOFF_WORK)/results/asap7/$(LEVEL)/base/$(LEVEL).lef $(HANDOFF)/
# the SDC of each mode, and the pin places from the functional session
sdc: handoff-database
	for mode in $(HANDOFF_MODES); do \
	  rm -f $(HANDOFF)/$(LEVEL)_$$mode.sdc; \
	  HPF_MODE=$$mode $(VIEW_SESSION) > $(HANDOFF_WORK)/views_$$mode.log 2>&1; \
	  test -s $(HANDOFF)/$(LEVEL)_$$mode.sdc || { tail -20 $(HANDOFF_WORK)/views_$$mode.log; exit 1; }; \
	done
# the pin order and budget tables
pins: sdc
	python3 scripts/handoff_tables.py $(LEVEL) $(HANDOFF) doc/handoff
handoff-level: gds netlist-final spef lef liberty sdc pins
# the chain map of the final netlists and the BIST map against the RTL
handoff-maps:
	python3 scripts/chain_map.py netlist doc/handoff/chain_map.tsv \
	  $(foreach level,$(HANDOFF_LEVELS),build/flow/$(level)/$(RUN)/results/asap7/$(level)/base/6_final.v) \
	  --reports $(foreach level,$(HANDOFF_LEVELS),build/flow/$(level)/$(RUN)/reports/asap7/$(level)/base/scan_chains.rpt)
	python3 scripts/bist_map.py write
	python3 scripts/bist_map.py check
# The partitions' abstracts are held to the top's layout by the sign-off's
# macros check, which reads them from the hand-off work folders. The
# sign-off's lef check has no ASAP7 deck, so scripts/lef_abstract_check.py
# stands in for the top and holds its abstract to the routed database. Both
# run, and the target fails if either fails.
HANDOFF_LEF_OUT ?= build/so/handoff-lef
handoff-lef:
	macros=pass; top=pass; \
	signoff run signoff/hpf_top.toml --only macros --out $(HANDOFF_LEF_OUT) \
	  -D run=$(RUN) -D lane_run=../../handoff/work/hpf_lane -D filter_run=../../handoff/work/hpf_filter \
	  | tee build/handoff/lef_check.log; \
	tail -n 1 build/handoff/lef_check.log | grep -q "^SIGNOFF PARTIAL" || macros=FAIL; \
	python3 scripts/lef_abstract_check.py build/handoff/hpf_top/hpf_top.lef \
	  build/flow/hpf_top/$(RUN)/results/asap7/hpf_top/base/6_final.odb > build/handoff/lef_check_top.log 2>&1 || top=FAIL; \
	cat build/handoff/lef_check_top.log; \
	echo "handoff: partitions' abstracts $$macros, hpf_top.lef $$top"; \
	test $$macros$$top = passpass
handoff:
	for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory handoff-level LEVEL=$$level RUN=$(RUN) || exit 1; \
	done
	$(MAKE) --no-print-directory handoff-maps handoff-lef RUN=$(RUN)

# Every level from the sources to GDS, then the sign-off command at every
# level and the own checks. The partitions are built side by side.
SIGNOFF_CORES ?= 7
# Each partition has a rule of its own, since make searches no pattern rule
# for a phony target: with partition-% alone, make signoff found nothing to
# do for either partition and went on to the top. Each partition's flow runs
# serially (-j1), because the flow's makefile names some stage files only as
# side effects, and under the parallel make that builds the two partitions
# side by side it stopped at once ("No rule to make target
# 2_1_floorplan.sdc").
.PHONY: signoff partition-hpf_lane partition-hpf_filter
PARTITION = $(MAKE) -j1 --no-print-directory finish LEVEL=$(1) RUN=main NUM_CORES=$(SIGNOFF_CORES) && \
	$(MAKE) -j1 --no-print-directory abstract LEVEL=$(1) RUN=main NUM_CORES=$(SIGNOFF_CORES)
partition-hpf_lane:
	$(call PARTITION,hpf_lane)
partition-hpf_filter:
	$(call PARTITION,hpf_filter)
signoff:
	$(MAKE) --no-print-directory -j 2 partition-hpf_lane partition-hpf_filter
	$(MAKE) --no-print-directory finish LEVEL=hpf_top RUN=main NUM_CORES=$$(( 2 * $(SIGNOFF_CORES) ))
	scripts/signoff_all.sh

# The top's bump sources (signoff/hpf_top.bumps.toml, committed) from the
# M9 straps of a routed top; scripts/signoff_all.sh fails when the committed
# file is not the one that the signed-off database gives.
.PHONY: bumps
bumps:
	python3 scripts/bump_sources.py build/flow/hpf_top/$(RUN)/results/asap7/hpf_top/base/6_final.odb \
	  --out signoff/hpf_top.bumps.toml

# Scan shift and March C- on the routed netlists of the main runs, the top
# with its partitions inside. scan-sim ends with a broken chain that must be
# refused, and bist-sim runs a stuck bit that must fail its macro alone.
# bist-rtl runs the March C- bench on the RTL, then the wrong-length cases.
SIM_HOME = $(PROJECT_HOME)/build/sim
.PHONY: scan-sim bist-sim bist-rtl
scan-sim:
	SCAN_BUILD=$(SIM_HOME)/scan scripts/scan_shift.sh hpf_top
	SCAN_BUILD=$(SIM_HOME)/scan tests/cases/scan/run.sh hpf_top
bist-sim:
	BIST_BUILD=$(SIM_HOME)/bist scripts/bist_sim.sh netlist
bist-rtl:
	BIST_BUILD=$(SIM_HOME)/bist scripts/bist_sim.sh rtl
	BIST_BUILD=$(SIM_HOME)/bist_case tests/cases/bist/run.sh
