# FOUR-STATE SIMULATION
# Icarus runs the synthesized netlist with cell models written from the kit's Liberty at build time.
IVERILOG ?= iverilog
VVP ?= vvp
FOUR_STATE_DIR = $(BUILD_DIR)/four_state
FOUR_STATE_NETLIST ?= $(RESULTS)/1_2_yosys.v
FOUR_STATE_LIBERTY = $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
FOUR_STATE_BENCH = tb/four_state/four_state_tb.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
FOUR_STATE_SECONDS = 900

# Arguments: the netlist and the run's folder. The run's verdict is left to the caller.
define four_state_gate
	mkdir -p $(2)
	python3 tb/four_state/cell_models.py --netlist $(1) --output $(2)/cells.v $(FOUR_STATE_LIBERTY)
	$(IVERILOG) -g2012 -s four_state_tb -o $(2)/sim.vvp $(FOUR_STATE_BENCH) $(2)/cells.v $(1) \
		> $(2)/build.log 2>&1 || (tail -20 $(2)/build.log; exit 1)
	timeout $(FOUR_STATE_SECONDS) $(VVP) -n $(2)/sim.vvp > $(2)/sim.log 2>&1; \
		echo "exit $$?" >> $(2)/sim.log; grep -v '^ok ' $(2)/sim.log | tail -20
endef

.PHONY: four-state four-state-rtl test-four-state
four-state: $(FOUR_STATE_NETLIST)
	$(call four_state_gate,$<,$(FOUR_STATE_DIR)/gate)
	grep -q '^exit 0$$' $(FOUR_STATE_DIR)/gate/sim.log
	grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/gate/sim.log

# The same bench on the RTL. Icarus drops the concurrent assertions here, and a failed immediate
# assertion counts as a failure.
four-state-rtl:
	mkdir -p $(FOUR_STATE_DIR)/rtl
	$(IVERILOG) -g2012 -gsupported-assertions -s four_state_tb -o $(FOUR_STATE_DIR)/rtl/sim.vvp \
		$(FOUR_STATE_BENCH) $(RTL) > $(FOUR_STATE_DIR)/rtl/build.log 2>&1 \
		|| (tail -20 $(FOUR_STATE_DIR)/rtl/build.log; exit 1)
	timeout $(FOUR_STATE_SECONDS) $(VVP) -n $(FOUR_STATE_DIR)/rtl/sim.vvp > $(FOUR_STATE_DIR)/rtl/sim.log 2>&1; \
		echo "exit $$?" >> $(FOUR_STATE_DIR)/rtl/sim.log
	@grep '^ERROR' $(FOUR_STATE_DIR)/rtl/sim.log | sort | uniq -c
	@grep -v '^ok \|^ERROR\|^ *Time:' $(FOUR_STATE_DIR)/rtl/sim.log | tail -20
	! grep -q '^ERROR' $(FOUR_STATE_DIR)/rtl/sim.log
	grep -q '^exit 0$$' $(FOUR_STATE_DIR)/rtl/sim.log
	grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/rtl/sim.log

# The check must report irq as unknown in a netlist whose irq register keeps its power-up value.
test-four-state: $(FOUR_STATE_NETLIST)
	mkdir -p $(FOUR_STATE_DIR)/irq_without_reset
	python3 tests/cases/irq_without_reset.py $< $(FOUR_STATE_DIR)/irq_without_reset/netlist.v
	$(call four_state_gate,$(FOUR_STATE_DIR)/irq_without_reset/netlist.v,$(FOUR_STATE_DIR)/irq_without_reset)
	! grep -q '^exit 0$$' $(FOUR_STATE_DIR)/irq_without_reset/sim.log
	grep -q '^FAIL irq unknown' $(FOUR_STATE_DIR)/irq_without_reset/sim.log
	grep -q '^FOUR-STATE FAIL' $(FOUR_STATE_DIR)/irq_without_reset/sim.log

# FINAL DATABASE
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_SYNTH_ODB ?= $(RESULTS)/1_synth.odb

.PHONY: check-final test-check-final
check-final: $(FINAL_ODB) $(FINAL_SYNTH_ODB)
	CHECK_ODB=$(FINAL_ODB) SYNTH_ODB=$(FINAL_SYNTH_ODB) $(CHECK)/check_final.tcl RUN_LOG_NAME_STEM=check_final

# The check must reject a database in which 40% of the standard cells have become SLVT.
test-check-final: $(FINAL_ODB) $(FINAL_SYNTH_ODB)
	mkdir -p $(BUILD_DIR)/tests
	CHECK_ODB=$(FINAL_ODB) BAD_ODB=$(BUILD_DIR)/tests/slvt_swap.odb SLVT_PCT=40 \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/slvt_swap.tcl RUN_LOG_NAME_STEM=slvt_swap
	cp $(basename $(FINAL_ODB)).sdc $(BUILD_DIR)/tests/slvt_swap.sdc
	if [ -f $(basename $(FINAL_ODB)).spef ]; then cp $(basename $(FINAL_ODB)).spef $(BUILD_DIR)/tests/slvt_swap.spef; fi
	! CHECK_ODB=$(BUILD_DIR)/tests/slvt_swap.odb SYNTH_ODB=$(FINAL_SYNTH_ODB) \
		$(CHECK)/check_final.tcl RUN_LOG_NAME_STEM=check_final_slvt_swap
	grep -q "^FAIL .* SLVT, more than 35%" $(BUILD_DIR)/logs/check_final_slvt_swap.log
	grep -q "^FINAL FAIL" $(BUILD_DIR)/logs/check_final_slvt_swap.log
