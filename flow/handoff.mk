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
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)_$(mode).sdc)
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

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

# LAYOUT AND NETLIST
$(HANDOFF).odb $(HANDOFF).gds $(HANDOFF).v: $(HANDOFF).%: $(RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF).lef: $(RESULTS)/6_final.odb flow/scripts/handoff_abstract.tcl
	$(call handoff_run,handoff_lef,handoff_abstract.tcl,HANDOFF_LEF=$@)

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner gets the final report's extraction.
$(HANDOFF)_%.spef: $(RESULTS)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

# CONSTRAINTS BY MODE
$(HANDOFF)_%.sdc: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(SDC) flow/scripts/handoff_sdc.tcl
	$(call handoff_run,handoff_sdc_$*,handoff_sdc.tcl,SIGNOFF_MODE=$* HANDOFF_SPEF=$(RESULTS)/6_final.spef HANDOFF_SDC=$@)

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

# The model gives the supply ports as plain inputs, which the top would take for unconnected
# signals, so they become pg_pins.
$(HANDOFF)_%.lib: $(HANDOFF_MODELS)/model_%.lib flow/scripts/liberty_supplies.py
	python3 flow/scripts/liberty_supplies.py --power VDD --ground VSS $< $@
