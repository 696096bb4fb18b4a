FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/lomami_rrp
NUM_CORES := 8
# The detailed router takes 14 threads and runs alone; the repair stage's window routes take 8.
ROUTE_CORES := 14
WINDOW_CORES := 8

BUILD_DIR := $(CURDIR)/$(BUILD)
RESULTS := $(BUILD_DIR)/results
KEYS := $(BUILD_DIR)/keys
SDC := flow/constraints/lomami_rrp.sdc
SOURCES := signoff/lomami_rrp.sources.toml
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ORFS
# The platform sets DONT_USE_CELLS itself, so the list is given on the command line. DFFHQx4 has no
# scan twin, so synthesis must map every flop to DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS_ARGS := DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(BUILD_DIR) RESULTS_DIR=$(RESULTS) LOG_DIR=$(BUILD_DIR)/logs \
	REPORTS_DIR=$(BUILD_DIR)/reports OBJECTS_DIR=$(BUILD_DIR)/objects \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	OPENROAD_EXE=$(shell command -v openroad) OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(shell command -v yosys) \
	$(if $(VERILOG_FILES),VERILOG_FILES='$(VERILOG_FILES)') \
	$(if $(FROZEN_CELL_AREA_UM2),FROZEN_CELL_AREA_UM2=$(FROZEN_CELL_AREA_UM2))
# The flow runs its steps one at a time; -j 1 keeps the jobs of make ci out of its goal list.
ORFS := $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_ARGS)

# STAGE KEYS
# Stages follow the content of their inputs, since a new checkout gives every source a new date.
# Each key also holds the command-line settings and the tool versions, but no path.
export STAGE_SETTINGS := $(DONT_USE) $(VERILOG_FILES) $(FROZEN_CELL_AREA_UM2) \
	$(shell openroad -version 2>/dev/null; yosys -V)
KEY = flow/scripts/stage_key.sh $@

$(KEYS)/yosys.key: FORCE
	@$(KEY) "DESIGN|LIBRARIES|SYNTHESIS" design.json $(or $(VERILOG_FILES),$(RTL)) flow/scripts/synth.tcl

$(KEYS)/constraints.key: FORCE
	@$(KEY) "DESIGN|LIBRARIES" $(SDC)

$(KEYS)/floorplan.key: FORCE
	@$(KEY) "DESIGN|LIBRARIES|FLOORPLAN" flow/constraints/lomami_rrp.pins flow/scripts/outline.tcl \
		flow/scripts/pin_order.tcl flow/scripts/pins.tcl flow/scripts/macros.tcl flow/scripts/tapcell.tcl \
		flow/scripts/pdn.tcl flow/scripts/check_supply.tcl \
		flow/scripts/channel_straps.tcl

$(KEYS)/place.key: FORCE
	@$(KEY) "DESIGN|LIBRARIES|PLACEMENT" flow/scripts/scan_chains.tcl

$(KEYS)/cts.key: FORCE
	@$(KEY) "DESIGN|LIBRARIES|CLOCK TREE" flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/clock_pins.tcl \
		flow/scripts/port_clock_balance.tcl \
		flow/scripts/scan_restitch.tcl $(SDC)

$(KEYS)/route.key: FORCE
	@$(KEY) "DESIGN|LIBRARIES|CLOCK TREE|ROUTING" flow/scripts/global_route.tcl \
		flow/scripts/global_route_report.tcl flow/scripts/stage_summary.tcl

$(KEYS)/detail_route.key: FORCE
	@STAGE_SETTINGS="$$STAGE_SETTINGS $(ROUTE_CORES)" $(KEY) "DESIGN|LIBRARIES|DETAILED ROUTING"

$(KEYS)/route_repair.key: FORCE
	@STAGE_SETTINGS="$$STAGE_SETTINGS $(ROUTE_WINDOW_MARGIN_UM)" $(KEY) "DESIGN|LIBRARIES|CLOCK TREE|ROUTING|REPAIR AFTER ROUTING" flow/scripts/route_repair.tcl \
		flow/scripts/port_clock_balance.tcl flow/scripts/stage_summary.tcl flow/scripts/routed_parasitics.tcl \
		flow/scripts/eco_reach.tcl

$(KEYS)/reroute.key: FORCE
	@STAGE_SETTINGS="$$STAGE_SETTINGS $(WINDOW_CORES) $(ROUTE_WINDOW_MARGIN_UM) $(ROUTE_WINDOW_ROUNDS) $(ROUTE_WINDOW_PASSES) \
		$(ROUTE_WINDOW_ITERATIONS) $(ROUTE_WINDOW_KEEP_VIOLATIONS)" \
		$(KEY) "DESIGN|LIBRARIES|ROUTING|REPAIR AFTER ROUTING" \
		flow/scripts/route_window.tcl flow/scripts/eco_route.tcl flow/scripts/eco_reach.tcl

$(KEYS)/fixes.key: FORCE
	@STAGE_SETTINGS="$$STAGE_SETTINGS $(ROUTE_WINDOW_MARGIN_UM)" $(KEY) "DESIGN|LIBRARIES|ROUTING|REPAIR AFTER ROUTING" \
		flow/scripts/route_fixes.tcl flow/scripts/clock_pins.tcl flow/scripts/eco_reach.tcl

$(KEYS)/route_fill.key: FORCE
	@$(KEY) "DESIGN|LIBRARIES" flow/scripts/route_fill.tcl flow/scripts/routed_parasitics.tcl \
		flow/scripts/stage_summary.tcl

$(KEYS)/final.key: FORCE
	@$(KEY) "DESIGN|LIBRARIES|FINISHING" flow/scripts/upper_layer_rc.tcl

.PHONY: FORCE
FORCE:

# STAGES
.PHONY: synth floorplan global-place place cts global-route route final power-sources
GLOBAL_PLACED := $(RESULTS)/3_3_place_gp.odb
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
global-place: $(GLOBAL_PLACED)
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
global-route: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
power-sources: $(SOURCES)

$(RESULTS)/1_2_yosys.v: $(KEYS)/yosys.key
	$(ORFS) do-yosys-canonicalize do-yosys

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(KEYS)/constraints.key
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(KEYS)/floorplan.key
	$(ORFS) do-floorplan

$(GLOBAL_PLACED): $(RESULTS)/2_floorplan.odb $(KEYS)/place.key
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# The flow's own repair step after detailed placement, with ideal clocks, is part of the stage. On
# trial 8 it took the worst slack from -118.95 ps to -3.31 ps by resizing 103 cells: the misses were
# weak buffers on long nets to the SRAM pins, which repair_design had sized for slew alone. Timing
# repair on the global placement instead, ahead of legalization, came to -87.58 ps, because
# legalization then moved the repaired cells.
$(RESULTS)/3_place.odb: $(GLOBAL_PLACED)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $@

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(KEYS)/cts.key
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(KEYS)/route.key
	$(ORFS) do-5_1_grt

# The router runs on ROUTE_CORES threads, pinned because its result depends on the count. With
# glibc's allocator trial 8 grew to 47.8 GB on 14 threads, and with its arenas capped at two the
# threads queued on the allocator: trial 18's pin access had used 130 minutes of CPU time for half
# its rows after 27 minutes. With jemalloc it took 5:55 and 46 minutes of CPU time (runs/trial-18.rst).
# Its memory follows its batches of work rather than its threads. On this machine trial 25's route
# on 8 threads took 1:11:31 for its first round and would have taken about 9 hours, beyond a
# session; on 14 threads pin access took 5:02 in place of 11:55 and the first round 43:13, at the
# same peak of about 48 GB (runs/trial-25.rst).
JEMALLOC := /lib/x86_64-linux-gnu/libjemalloc.so.2
$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb $(KEYS)/detail_route.key
	test -e $(JEMALLOC) || { echo "$(JEMALLOC) is missing (Debian package libjemalloc2)" >&2; exit 1; }
	LD_PRELOAD=$(JEMALLOC) $(ORFS) do-5_2_route NUM_CORES=$(ROUTE_CORES)

# REPAIR AFTER ROUTING
# The repair runs in a session of its own on extracted parasitics. It writes the repaired database,
# in which the changed nets are routed only globally, and lists those nets by window. A window
# reaches ROUTE_WINDOW_MARGIN_UM beyond its nets' guides and pins, as the ECO's windows do
# (flow/eco.mk). Each window gets one round, where the ECO takes up to three passes of three: a
# later round routes its released nets globally again and starts the router afresh. On trial 19,
# with the untouched nets' wires in place, the first window's second round went from 23 markers to
# 410 and was still at 64 after its 8 iterations. The markers that a window keeps are routed again
# in the stage's last windows (route_fixes.tcl).
ROUTE_WINDOW_MARGIN_UM ?= 5
ROUTE_WINDOW_ROUNDS ?= 1
ROUTE_WINDOW_PASSES ?= 1
# A round stops after ROUTE_WINDOW_ITERATIONS router iterations, since the violations against held
# wiring that end a round are not cleared by more iterations. On trial 18's repaired database the
# first window's route reached 12 violations at its 8th iteration and kept them, at 2 to 4 minutes
# for every second iteration.
ROUTE_WINDOW_ITERATIONS ?= 8
# A window's last round keeps its markers for sign-off to judge, as the detailed route of the whole
# block does, where the ECO stops on them.
ROUTE_WINDOW_KEEP_VIOLATIONS ?= 1
$(RESULTS)/5_2_repair.odb: $(RESULTS)/5_2_route.odb $(KEYS)/route_repair.key
	ROUTE_WINDOW_MARGIN_UM=$(ROUTE_WINDOW_MARGIN_UM) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_repair.tcl \
		RUN_LOG_NAME_STEM=5_2_repair

$(RESULTS)/5_2_repair_nets.txt: $(RESULTS)/5_2_repair.odb ;

# A detailed route of the whole block after the repair reroutes every net: on trial 18 its first
# round grew from 8 to 20.7 GB in two minutes and was stopped. The changed nets are routed instead
# in windows, one after another, each cut from the database that the last one wrote. Every window
# takes up to ROUTE_WINDOW_PASSES passes of up to ROUTE_WINDOW_ROUNDS rounds, as in the ECO stage
# (flow/eco.mk), with a session for each cut and for each round.
# $(call reroute_windows,input database,net list,stem[,settings of eco_route.tcl]) routes the windows
# of the list into $@.
REROUTE_RUN := LD_PRELOAD=$(JEMALLOC) $(ORFS) NUM_CORES=$(WINDOW_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts
define reroute_windows
	test -e $(JEMALLOC) || { echo "$(JEMALLOC) is missing (Debian package libjemalloc2)" >&2; exit 1; }
	rm -f $@ $(RESULTS)/$(3)_* $(BUILD_DIR)/reports/$(3)_*
	input=$(1); \
	for window in $$(cut -d' ' -f1 $(2) | sort -nu); do \
		stem=$(3)_$$window; \
		output=$(RESULTS)/$${stem}.odb; \
		for pass in $$(seq $(ROUTE_WINDOW_PASSES)); do \
			rm -f $(RESULTS)/$${stem}_pass; \
			ROUTE_WINDOW=$$window ROUTE_WINDOW_INPUT=$$input WINDOW_NETS=$(2) WINDOW_STEM=$$stem WINDOW_PASS=$$pass \
				WINDOW_MARGIN_UM=$(ROUTE_WINDOW_MARGIN_UM) $(REROUTE_RUN)/route_window.tcl \
				RUN_LOG_NAME_STEM=$${stem}_cut_$$pass || exit 1; \
			for round in $$(seq $(ROUTE_WINDOW_ROUNDS)); do \
				WINDOW_STEM=$$stem WINDOW_BASE_ODB=$(RESULTS)/$${stem}_base.odb WINDOW_OUTPUT_ODB=$$output \
					WINDOW_MARGIN_UM=$(ROUTE_WINDOW_MARGIN_UM) WINDOW_ROUNDS=$(ROUTE_WINDOW_ROUNDS) \
					WINDOW_PASSES=$(ROUTE_WINDOW_PASSES) WINDOW_PASS=$$pass WINDOW_ROUND=$$round \
					WINDOW_END_ITERATION=$(ROUTE_WINDOW_ITERATIONS) WINDOW_KEEP_VIOLATIONS=$(ROUTE_WINDOW_KEEP_VIOLATIONS) \
					$(4) $(REROUTE_RUN)/eco_route.tcl RUN_LOG_NAME_STEM=$${stem}_route_$${pass}_$$round || exit 1; \
				if [ -f $$output ] || [ -f $(RESULTS)/$${stem}_pass ]; then break; fi; \
			done; \
			if [ -f $$output ]; then break; fi; \
		done; \
		test -f $$output || exit 1; \
		input=$$output; \
	done; \
	cp $$input $@
endef

$(RESULTS)/5_2_reroute.odb: $(RESULTS)/5_2_repair.odb $(RESULTS)/5_2_repair_nets.txt $(KEYS)/reroute.key
	$(call reroute_windows,$(RESULTS)/5_2_repair.odb,$(RESULTS)/5_2_repair_nets.txt,reroute)

# The nets that the last markers of the detailed route and of the repair's windows name, and the
# leaf nets that take a clock pin left open by the tree, are then routed again in one more window
# (route_fixes.tcl). With nothing to fix the list is empty, and the database is copied as it is.
$(RESULTS)/5_2_fixes.odb: $(RESULTS)/5_2_reroute.odb $(KEYS)/fixes.key
	ROUTE_WINDOW_MARGIN_UM=$(ROUTE_WINDOW_MARGIN_UM) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_fixes.tcl \
		RUN_LOG_NAME_STEM=5_2_fixes

$(RESULTS)/5_2_fix_nets.txt $(RESULTS)/5_2_fix_markers.txt: $(RESULTS)/5_2_fixes.odb ;

# A window of these that ends with more markers than its nets had before keeps their old wires,
# from the database ahead of route_fixes.tcl.
$(RESULTS)/5_2_fixes_routed.odb: $(RESULTS)/5_2_fixes.odb $(RESULTS)/5_2_fix_nets.txt $(RESULTS)/5_2_fix_markers.txt \
		$(KEYS)/reroute.key
	$(call reroute_windows,$(RESULTS)/5_2_fixes.odb,$(RESULTS)/5_2_fix_nets.txt,fixes,\
		WINDOW_FALLBACK_ODB=$(RESULTS)/5_2_reroute.odb WINDOW_MARKERS=$(RESULTS)/5_2_fix_markers.txt)

# Fill goes in once every window is routed, in a session that also reports the timing on the
# parasitics of the new wires. The flow's copy steps then give 5_route.odb and 5_route.sdc.
$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_2_fixes_routed.odb $(KEYS)/route_fill.key
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_fill.tcl RUN_LOG_NAME_STEM=5_3_fillcell

$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb
	$(ORFS) do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(KEYS)/final.key
	$(ORFS) do-finish

# The GDS is streamed from the DEF that the final step wrote, in its own folder, because the
# technology file finds the LEFs relative to it.
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# Sign-off's IR check is fed at the bumps, which follow the outline of the final database.
$(SOURCES): $(RESULTS)/6_final.odb flow/scripts/power_sources.tcl
	SOURCES_ODB=$< SOURCES_TOML=$@ $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/power_sources.tcl \
		RUN_LOG_NAME_STEM=power_sources

# CHECKS
# Each check runs in the flow's own environment, which gives it the libraries and the settings.
CHECK := $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts
PLACED := $(RESULTS)/3_place.odb
CHECK_LEGALITY := 1

.PHONY: check-constraints check-floorplan test-check-floorplan test-check-chains place-checks
check-constraints: $(PLACED)
	CHECK_ODB=$(PLACED) $(CHECK)/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints_flow
	CHECK_ODB=$(PLACED) SIGNOFF_MODE=func $(CHECK)/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints_func
	CHECK_ODB=$(PLACED) SIGNOFF_MODE=shift $(CHECK)/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints_shift

check-floorplan: $(PLACED)
	CHECK_ODB=$(PLACED) SYNTH_ODB=$(RESULTS)/1_synth.odb CHECK_LEGALITY=$(CHECK_LEGALITY) \
		$(CHECK)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# The check must reject a placement with one context bank moved off the north row.
test-check-floorplan: $(PLACED)
	mkdir -p $(BUILD_DIR)/tests
	CHECK_ODB=$(PLACED) BAD_ODB=$(BUILD_DIR)/tests/moved_macro.odb \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/moved_macro.tcl RUN_LOG_NAME_STEM=moved_macro
	! CHECK_ODB=$(BUILD_DIR)/tests/moved_macro.odb SYNTH_ODB=$(RESULTS)/1_synth.odb \
		$(CHECK)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_moved_macro
	grep -q "^FAIL macro u_ctx_pipe" $(BUILD_DIR)/logs/check_floorplan_moved_macro.log
	grep -q "^FLOORPLAN FAIL" $(BUILD_DIR)/logs/check_floorplan_moved_macro.log

# It must also reject a placement in which one flop of chain 3 is bypassed.
test-check-chains: $(PLACED)
	mkdir -p $(BUILD_DIR)/tests
	CHECK_ODB=$(PLACED) CHAIN_FILE=$(RESULTS)/scan_chains.txt BAD_ODB=$(BUILD_DIR)/tests/broken_chain.odb \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/scan_broken_link.tcl RUN_LOG_NAME_STEM=broken_chain
	! CHECK_ODB=$(BUILD_DIR)/tests/broken_chain.odb SYNTH_ODB=$(RESULTS)/1_synth.odb \
		$(CHECK)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_broken_chain
	grep -q "^FAIL scan flop .* is on no chain" $(BUILD_DIR)/logs/check_floorplan_broken_chain.log
	grep -q "^FLOORPLAN FAIL" $(BUILD_DIR)/logs/check_floorplan_broken_chain.log

place-checks: check-constraints check-floorplan

# SIGN-OFF
# In CI the source checks run beside the flow, so they take 4 of the 15 cores.
SOURCE_JOBS ?= $(NUM_CORES)

.PHONY: signoff-source signoff-early ci ci-steps
signoff-source:
	signoff run signoff/lomami_rrp.toml --only lock,design,bench,coverage,mutants -j $(SOURCE_JOBS) --out build/signoff/lomami_rrp.source

signoff-early: $(PLACED)
	signoff run signoff/lomami_rrp.toml --early $(PLACED) -j $(NUM_CORES) --out build/signoff/lomami_rrp.early

# CI stops at global placement, and its checks leave the legality of that placement to make signoff.
ci:
	$(MAKE) -j 3 SOURCE_JOBS=4 PLACED=$(GLOBAL_PLACED) CHECK_LEGALITY=0 ci-steps

# The whole sign-off run, the project's own checks and the hand-off views all run, and the target
# fails if any of them failed.
.PHONY: signoff own-checks
signoff: final $(SOURCES)
	status=0; \
	signoff run signoff/lomami_rrp.toml -j $(NUM_CORES) --out build/signoff/lomami_rrp || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory -k handoff handoff-check test-handoff-check || status=1; \
	$(MAKE) --no-print-directory -k signoff-eco || status=1; \
	exit $$status

# The ECO revision starts from the base's final database. Its hand-off views come from the database
# that make eco wrote, which the base's rules for the final step must not remake.
.PHONY: signoff-eco
signoff-eco: eco eco-src eco-synth
	status=0; \
	signoff run signoff/lomami_rrp_eco.toml -j $(NUM_CORES) --out build/signoff/lomami_rrp_eco || status=1; \
	$(MAKE) --no-print-directory -k eco-compare test-eco-compare eco-scan-shift || status=1; \
	$(MAKE) --no-print-directory -k handoff handoff-check BUILD=$(ECO_BUILD) \
		-o $(ECO_RESULTS)/6_final.odb -o $(ECO_RESULTS)/6_final.gds || status=1; \
	exit $$status

own-checks: scan-shift test-scan-shift four-state test-four-state check-final test-check-final

ci-steps: signoff-source $(PLACED) place-checks signoff-early test-check-floorplan test-check-chains four-state\
	test-four-state

# LAYOUT PICTURE
# Outlines of cells, macros and blockages from any database, drawn by KLayout.
PICTURE_ODB ?= $(PLACED)
PICTURE ?= $(BUILD_DIR)/layout.png
PICTURE_WIDTH ?= 1200

.PHONY: picture
picture:
	mkdir -p $(BUILD_DIR)
	CHECK_ODB=$(PICTURE_ODB) BOXES_FILE=$(BUILD_DIR)/picture.boxes openroad -no_init -exit flow/scripts/picture_boxes.tcl
	klayout -zz -r flow/scripts/picture.py -rd boxes=$(BUILD_DIR)/picture.boxes -rd png=$(PICTURE) -rd width=$(PICTURE_WIDTH)

# OWN CHECKS
include flow/final_checks.mk
include flow/scan.mk
include flow/handoff.mk
include eco/eco.mk
include flow/eco.mk
