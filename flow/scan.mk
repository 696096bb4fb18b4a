# SCAN SHIFT
# The shift simulation runs on a netlist written from a placed or routed database and checks it
# against the chain file that the stitch wrote into the same run.
SCAN_ODB ?= $(RESULTS)/6_final.odb
SCAN_CHAINS ?= $(RESULTS)/scan_chains_cts.txt
SCAN_DIR := $(BUILD_DIR)/scan
SCAN_RUN ?= final
SCAN_MACROS := fakeram_256x128 fakeram_256x64
SCAN_MACRO_MODELS := $(foreach macro,$(SCAN_MACROS),tb/models/$(macro).sv)
SCAN_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MULTIDRIVEN --top-module scan_shift_tb -j $(NUM_CORES)

$(SCAN_DIR)/cells.v: tb/scan/cell_models.tcl
	mkdir -p $(SCAN_DIR)
	SCAN_MODELS=$@ SCAN_MACROS='$(SCAN_MACROS)' \
		$(ORFS) run-yosys RUN_YOSYS_ARGS='-q -l $(SCAN_DIR)/cells.log -c $(CURDIR)/tb/scan/cell_models.tcl'

# $(call scan_shift_build,database,folder) writes the netlist and builds the simulation.
define scan_shift_build
	mkdir -p $(2)
	CHECK_ODB=$(1) SCAN_NETLIST=$(2)/netlist.v \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/tb/scan/write_netlist.tcl RUN_LOG_NAME_STEM=scan_netlist_$(notdir $(2))
	$(SCAN_VERILATOR) --Mdir $(2)/obj -o scan_shift $(SCAN_DIR)/cells.v $(SCAN_MACRO_MODELS) \
		$(2)/netlist.v tb/scan/scan_shift_tb.sv > $(2)/build.log 2>&1 || (tail -30 $(2)/build.log; exit 1)
endef

.PHONY: scan-shift test-scan-shift
scan-shift: $(SCAN_ODB) $(SCAN_CHAINS) $(SCAN_DIR)/cells.v
	$(call scan_shift_build,$(SCAN_ODB),$(SCAN_DIR)/$(SCAN_RUN))
	$(SCAN_DIR)/$(SCAN_RUN)/obj/scan_shift +chains=$(SCAN_CHAINS) > $(SCAN_DIR)/$(SCAN_RUN)/shift.log 2>&1 \
		|| (cat $(SCAN_DIR)/$(SCAN_RUN)/shift.log; exit 1)
	cat $(SCAN_DIR)/$(SCAN_RUN)/shift.log
	grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/$(SCAN_RUN)/shift.log

# The simulation must reject a netlist in which the middle flop of chain 3 is bypassed.
test-scan-shift: $(SCAN_ODB) $(SCAN_CHAINS) $(SCAN_DIR)/cells.v
	mkdir -p $(BUILD_DIR)/tests
	CHECK_ODB=$(SCAN_ODB) CHAIN_FILE=$(SCAN_CHAINS) BAD_ODB=$(BUILD_DIR)/tests/scan_broken_link.odb \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/scan_broken_link.tcl RUN_LOG_NAME_STEM=scan_broken_link
	$(call scan_shift_build,$(BUILD_DIR)/tests/scan_broken_link.odb,$(SCAN_DIR)/broken_link)
	! $(SCAN_DIR)/broken_link/obj/scan_shift +chains=$(SCAN_CHAINS) > $(SCAN_DIR)/broken_link/shift.log 2>&1
	cat $(SCAN_DIR)/broken_link/shift.log
	grep -q "^chain  3: .* [1-9][0-9]* mismatches" $(SCAN_DIR)/broken_link/shift.log
	grep -q "^SCAN SHIFT FAIL: 1 of 16 chains mismatch" $(SCAN_DIR)/broken_link/shift.log
