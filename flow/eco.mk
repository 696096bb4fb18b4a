# ECO
# The ECO starts from a routed base, which it only reads, and writes its database and chain file
# into a build folder of its own. ECO_BASE may name another run's results folder.
ECO_BUILD ?= build/lomami_rrp_eco
ECO_BASE ?= $(RESULTS)
ECO_PATCH ?= eco/rtl.patch
ECO_DIR := $(CURDIR)/$(ECO_BUILD)
ECO_RESULTS := $(ECO_DIR)/results
ECO_BASE_ODB := $(ECO_BASE)/6_final.odb
ECO_ODB ?= $(ECO_RESULTS)/6_final.odb
ECO_ORFS := $(ORFS) WORK_HOME=$(ECO_DIR) RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_DIR)/logs \
	REPORTS_DIR=$(ECO_DIR)/reports OBJECTS_DIR=$(ECO_DIR)/objects
ECO_CHECK := $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts

# The window that the touched nets are routed in reaches this far beyond them (um). Held nets that
# the router runs into are released in the window for up to ECO_ROUTE_ROUNDS rounds, and those that
# do not lie whole in it are ripped up in the next of up to ECO_PASSES passes.
ECO_WINDOW_MARGIN_UM ?= 5
ECO_ROUTE_ROUNDS ?= 3
ECO_PASSES ?= 3
# Each round of the window's router stops after this many iterations, the count that eco-t19 ran with.
ECO_ROUTE_ITERATIONS ?= 20

.PHONY: eco eco-synth eco-compare test-eco-compare eco-scan-shift
eco: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds

# The base is copied in, so that the comparison and sign-off's frozen check read the very database
# that the ECO started from.
$(ECO_RESULTS)/base.odb: $(ECO_BASE_ODB)
	mkdir -p $(ECO_RESULTS)
	cp $< $@

$(ECO_RESULTS)/base_scan_chains.txt: $(ECO_BASE)/scan_chains_cts.txt
	mkdir -p $(ECO_RESULTS)
	cp $< $@

$(ECO_RESULTS)/5_route.sdc: $(ECO_BASE)/6_final.sdc
	mkdir -p $(ECO_RESULTS)
	cp $< $@

# The stage writes 6_1_fill.odb, so that the flow's final report and GDS steps take it from there.
# eco.tcl edits, places and routes globally, and cuts the window. eco_route.tcl routes it, a session
# a round, and copies the wires back once no violation is left.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/base.odb $(ECO_RESULTS)/base_scan_chains.txt $(ECO_RESULTS)/5_route.sdc \
		flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/eco_reach.tcl
	rm -f $@ $(ECO_RESULTS)/eco_release.txt
	for pass in $$(seq $(ECO_PASSES)); do \
		rm -f $(ECO_RESULTS)/eco_pass; \
		ECO_BASE_ODB=$(ECO_RESULTS)/base.odb ECO_BASE_CHAINS=$(ECO_RESULTS)/base_scan_chains.txt \
			ECO_WINDOW_MARGIN_UM=$(ECO_WINDOW_MARGIN_UM) $(ECO_CHECK)/eco.tcl RUN_LOG_NAME_STEM=eco_$$pass || exit 1; \
		for round in $$(seq $(ECO_ROUTE_ROUNDS)); do \
			WINDOW_STEM=eco WINDOW_BASE_ODB=$(ECO_RESULTS)/5_1_grt.odb WINDOW_OUTPUT_ODB=$@ \
				WINDOW_MARGIN_UM=$(ECO_WINDOW_MARGIN_UM) WINDOW_ROUNDS=$(ECO_ROUTE_ROUNDS) WINDOW_PASSES=$(ECO_PASSES) \
				WINDOW_PASS=$$pass WINDOW_ROUND=$$round WINDOW_END_ITERATION=$(ECO_ROUTE_ITERATIONS) $(ECO_CHECK)/eco_route.tcl RUN_LOG_NAME_STEM=eco_route_$${pass}_$$round \
				|| exit 1; \
			if [ -f $@ ] || [ -f $(ECO_RESULTS)/eco_pass ]; then break; fi; \
		done; \
		if [ -f $@ ]; then break; fi; \
	done; \
	test -f $@
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/scan_chains_cts.txt: $(ECO_RESULTS)/6_1_fill.odb ;

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

# The RTL with the patch applied, synthesized by the flow's own script in the ECO's folder.
eco-synth: $(ECO_RESULTS)/1_2_yosys.v

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_PATCH) $(RTL) design.json flow/scripts/synth.tcl
	rm -rf $(ECO_DIR)/source
	mkdir -p $(ECO_DIR)/source
	cp --parents $(RTL) $(ECO_DIR)/source
	patch -d $(ECO_DIR)/source -p1 --forward < $(ECO_PATCH)
	$(ECO_ORFS) VERILOG_FILES='$(addprefix $(ECO_DIR)/source/,$(RTL))' do-yosys-canonicalize do-yosys

# COMPARISON
eco-compare: $(ECO_RESULTS)/base.odb $(ECO_ODB)
	ECO_BASE_ODB=$(ECO_RESULTS)/base.odb ECO_ODB=$(ECO_ODB) ECO_COMPARE_REPORT=$(ECO_DIR)/reports/compare_eco.rpt \
		$(ECO_CHECK)/compare_eco.tcl RUN_LOG_NAME_STEM=compare_eco

# The comparison must reject an ECO that moves a buffer SRAM and a clock leaf buffer and adds 151 cells.
test-eco-compare: $(ECO_BASE_ODB)
	mkdir -p $(ECO_DIR)/tests
	CHECK_ODB=$(ECO_BASE_ODB) BAD_ODB=$(ECO_DIR)/tests/eco_breach.odb \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/eco_breach.tcl RUN_LOG_NAME_STEM=eco_breach
	! ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_ODB=$(ECO_DIR)/tests/eco_breach.odb \
		$(ECO_CHECK)/compare_eco.tcl RUN_LOG_NAME_STEM=compare_eco_breach
	grep -q "^FAIL macro u_buffer.bank_g.*lane_g.*moved" $(ECO_DIR)/logs/compare_eco_breach.log
	grep -q "^FAIL clock tree cell clkbuf_leaf_.* moved" $(ECO_DIR)/logs/compare_eco_breach.log
	grep -q "^FAIL 151 cells added, over the limit of 150" $(ECO_DIR)/logs/compare_eco_breach.log
	grep -q "^ECO COMPARE FAIL" $(ECO_DIR)/logs/compare_eco_breach.log

# NETLIST EDIT ALONE
# The ECO's netlist edit, with its placement and chain splice but no routing, on a base that is
# not routed yet (by default the tree stage's database), compared with that base and proved by
# sign-off's equiv check against the patched synthesis. test-eco-forms does the same on a copy of
# that base in which tests/cases/eco_forms.tcl has rebuilt the gates at the ECO's points in other
# forms, with a twin of the payload request and the offer's other term in a gate of its own.
ECO_NETLIST_BASE ?= $(RESULTS)/4_cts.odb
ECO_NETLIST_DIR := $(CURDIR)/build/lomami_rrp_eco_netlist
ECO_FORMS_DIR := $(CURDIR)/build/lomami_rrp_eco_forms

# $(call eco_netlist,folder,base database)
define eco_netlist
	mkdir -p $(1)/results
	cp $(ECO_RESULTS)/1_2_yosys.v $(1)/results/
	cp $(basename $(ECO_NETLIST_BASE)).sdc $(1)/results/5_route.sdc
	ECO_BASE_ODB=$(2) ECO_BASE_CHAINS=$(RESULTS)/scan_chains_cts.txt ECO_NETLIST_ODB=$(1)/results/6_final.odb \
		$(ORFS) WORK_HOME=$(1) RESULTS_DIR=$(1)/results LOG_DIR=$(1)/logs REPORTS_DIR=$(1)/reports \
		OBJECTS_DIR=$(1)/objects run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco_netlist
	ECO_BASE_ODB=$(2) ECO_ODB=$(1)/results/6_final.odb ECO_COMPARE_REPORT=$(1)/reports/compare_eco.rpt \
		$(ORFS) WORK_HOME=$(1) RESULTS_DIR=$(1)/results LOG_DIR=$(1)/logs REPORTS_DIR=$(1)/reports \
		OBJECTS_DIR=$(1)/objects run RUN_SCRIPT=$(CURDIR)/flow/scripts/compare_eco.tcl RUN_LOG_NAME_STEM=compare_eco
	signoff run signoff/lomami_rrp_eco.toml --only equiv -D results=$(1)/results -j $(NUM_CORES) \
		--out $(1)/signoff | tee $(1)/logs/signoff.log
	grep -q "^SIGNOFF PARTIAL" $(1)/logs/signoff.log
endef

.PHONY: eco-netlist test-eco-forms
eco-netlist: $(ECO_RESULTS)/1_2_yosys.v eco-src
	rm -rf $(ECO_NETLIST_DIR)
	$(call eco_netlist,$(ECO_NETLIST_DIR),$(ECO_NETLIST_BASE))

test-eco-forms: $(ECO_RESULTS)/1_2_yosys.v eco-src
	rm -rf $(ECO_FORMS_DIR)
	mkdir -p $(ECO_FORMS_DIR)
	FORMS_BASE_ODB=$(ECO_NETLIST_BASE) FORMS_ODB=$(ECO_FORMS_DIR)/forms.odb \
		$(ORFS) WORK_HOME=$(ECO_FORMS_DIR) RESULTS_DIR=$(ECO_FORMS_DIR) LOG_DIR=$(ECO_FORMS_DIR)/logs \
		REPORTS_DIR=$(ECO_FORMS_DIR)/reports OBJECTS_DIR=$(ECO_FORMS_DIR)/objects \
		run RUN_SCRIPT=$(CURDIR)/tests/cases/eco_forms.tcl RUN_LOG_NAME_STEM=eco_forms
	$(call eco_netlist,$(ECO_FORMS_DIR),$(ECO_FORMS_DIR)/forms.odb)

# SCAN SHIFT
eco-scan-shift: $(ECO_ODB) $(ECO_RESULTS)/scan_chains_cts.txt
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(ECO_ODB) SCAN_CHAINS=$(ECO_RESULTS)/scan_chains_cts.txt SCAN_RUN=eco
