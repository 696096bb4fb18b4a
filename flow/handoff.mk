# HAND-OFF VIEWS
# The views of one revision come from its final database and are named after its build folder, so
# the ECO revision takes BUILD=build/lomami_rrp_eco.
HANDOFF_NAME ?= $(notdir $(BUILD))
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF := $(HANDOFF_DIR)/$(HANDOFF_NAME)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)_$(corner).lib)
HANDOFF_VIEWS := $(addprefix $(HANDOFF),.odb .gds .v .lef) $(HANDOFF_LIBERTY) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)_$(mode).sdc) $(HANDOFF)_scan_chains.txt
HANDOFF_MODELS := $(BUILD_DIR)/objects/handoff
HANDOFF_MODEL_SDC := $(HANDOFF_MODELS)/model.sdc
HANDOFF_PINS := flow/constraints/lomami_rrp.pins

# $(call handoff_run,log stem,script,settings) runs one session under GNU time, which writes the
# session's time and peak memory beside its log. Each session gains little from more threads.
HANDOFF_CORES ?= 2
define handoff_run
	mkdir -p $(@D) $(BUILD_DIR)/logs
	$(3) HANDOFF_ODB=$(RESULTS)/6_final.odb /usr/bin/time -f '%e s, peak %M KB' \
		-o $(BUILD_DIR)/logs/$(1).time $(CHECK)/$(2) RUN_LOG_NAME_STEM=$(1) NUM_CORES=$(HANDOFF_CORES)
	cat $(BUILD_DIR)/logs/$(1).time
endef

.PHONY: handoff handoff-check test-handoff-check
handoff: $(HANDOFF_VIEWS)

# LAYOUT AND NETLIST
$(HANDOFF).odb $(HANDOFF).gds $(HANDOFF).v: $(HANDOFF).%: $(RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF).lef: $(RESULTS)/6_final.odb flow/scripts/handoff_abstract.tcl
	$(call handoff_run,handoff_lef,handoff_abstract.tcl,HANDOFF_LEF=$@)

# SCAN CHAINS
# The clock tree stage stitches the chains again leaf by leaf, and the ECO splices its flops in, so
# the tester gets the last chain file of the revision and not the placement's.
$(HANDOFF)_scan_chains.txt: $(RESULTS)/scan_chains_cts.txt
	mkdir -p $(@D)
	cp $< $@

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner gets the final report's extraction.
$(HANDOFF)_%.spef: $(RESULTS)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

# CONSTRAINTS BY MODE
$(HANDOFF)_%.sdc: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(SDC) flow/scripts/handoff_sdc.tcl
	$(call handoff_run,handoff_sdc_$*,handoff_sdc.tcl,SIGNOFF_MODE=$* HANDOFF_SPEF=$(RESULTS)/6_final.spef \
		HANDOFF_SDC=$@)

# TIMING MODELS
# The models are of the functional mode. write_timing_model counts a port's driving cell into every
# arc, the clock port's too, so the model is written from a copy without set_driving_cell.
$(HANDOFF_MODEL_SDC): $(HANDOFF)_func.sdc
	mkdir -p $(@D)
	awk '/^set_driving_cell/ { skip = 1 } !skip { print } !/\\$$/ { skip = 0 }' $< > $@
	! grep -q set_driving_cell $@
	grep -q '^create_clock' $@

$(HANDOFF_MODELS)/model_%.lib: $(RESULTS)/6_final.odb $(HANDOFF_MODEL_SDC) $(HANDOFF)_%.spef \
		flow/scripts/handoff_model.tcl
	$(call handoff_run,handoff_lib_$*,handoff_model.tcl,HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_MODEL_SDC) \
		HANDOFF_SPEF=$(HANDOFF)_$*.spef HANDOFF_LIBRARY=$(HANDOFF_NAME)_$* HANDOFF_LIB=$@)

.PRECIOUS: $(HANDOFF_MODELS)/model_%.lib

# The model gives the supply ports as plain inputs, which the top would take for unconnected
# signals, so they become pg_pins.
$(HANDOFF)_%.lib: $(HANDOFF_MODELS)/model_%.lib flow/scripts/liberty_supplies.py
	python3 flow/scripts/liberty_supplies.py --power VDD --ground VSS $< $@

# PORT AGREEMENT
HANDOFF_CHECK = python3 flow/scripts/check_handoff.py --pins $(HANDOFF_PINS)
HANDOFF_TESTS := $(BUILD_DIR)/tests/handoff

handoff-check: $(HANDOFF).lef $(HANDOFF).v $(HANDOFF_LIBERTY)
	mkdir -p $(BUILD_DIR)/logs
	$(HANDOFF_CHECK) --lef $(HANDOFF).lef --netlist $(HANDOFF).v $(HANDOFF_LIBERTY) \
		> $(BUILD_DIR)/logs/handoff_check.log || (cat $(BUILD_DIR)/logs/handoff_check.log; exit 1)
	cat $(BUILD_DIR)/logs/handoff_check.log

# The check must reject a LEF with one north pin moved to the west edge, and a Liberty view that
# has lost one port.
test-handoff-check: $(HANDOFF).lef $(HANDOFF).v $(HANDOFF_LIBERTY)
	mkdir -p $(HANDOFF_TESTS)
	python3 tests/cases/handoff_bad_views.py --lef $(HANDOFF).lef --liberty $(HANDOFF)_SS.lib \
		--move-pin irq --edge west --drop-port tx_tready --output $(HANDOFF_TESTS)
	! $(HANDOFF_CHECK) --lef $(HANDOFF_TESTS)/moved_pin.lef --netlist $(HANDOFF).v $(HANDOFF_LIBERTY) \
		> $(HANDOFF_TESTS)/moved_pin.log
	cat $(HANDOFF_TESTS)/moved_pin.log
	grep -q '^FAIL pin irq is on the west edge, not north' $(HANDOFF_TESTS)/moved_pin.log
	grep -q '^HANDOFF FAIL' $(HANDOFF_TESTS)/moved_pin.log
	! $(HANDOFF_CHECK) --lef $(HANDOFF).lef --netlist $(HANDOFF).v $(HANDOFF_TESTS)/missing_port.lib \
		$(HANDOFF)_TT.lib $(HANDOFF)_FF.lib > $(HANDOFF_TESTS)/missing_port.log
	cat $(HANDOFF_TESTS)/missing_port.log
	grep -q '^FAIL port tx_tready is missing from .*missing_port.lib' $(HANDOFF_TESTS)/missing_port.log
	grep -q '^HANDOFF FAIL' $(HANDOFF_TESTS)/missing_port.log
