BENCH_DIR ?= build/bench
BENCH_BIN := $(BENCH_DIR)/obj_dir/lomami_rrp_tb
PERIOD_NS ?= 1.0
VERILATOR ?= verilator
BUILD_JOBS ?= 4

# RTL FILES AND RUNS
# design.json names them when it exists, and the lists below stand in until then.
JSON_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
JSON_RUNS := $(shell python3 -c "import json; print(' '.join('\"%s\"' % r for r in json.load(open('design.json'))['bench']['plusargs']))" 2>/dev/null)

RTL_FILES := $(if $(JSON_FILES),$(JSON_FILES),rtl/lomami_pkg.sv $(filter-out rtl/lomami_pkg.sv,$(sort $(wildcard rtl/*.sv))))
MODEL_FILES := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
BENCH_FILES := tb/rrp_ref_model.sv tb/rrp_bench_pkg.sv tb/lomami_rrp_tb.sv

BENCH_RUNS := $(if $(JSON_RUNS),$(JSON_RUNS), \
  "+test=latency" \
  "+test=workload" \
  "+test=ordering" \
  "+test=sequence,padding" \
  "+test=atomics" \
  "+test=checkbits" \
  "+test=backpressure +seed=3" \
  "+test=config" \
  "+test=resets,fabric_reset +seed=5" \
  "+test=banks" \
  "+test=buffer" \
  "+test=random +seed=1")

.PHONY: bench bench-build

# BUILD
bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module lomami_rrp_tb \
	  --Mdir $(BENCH_DIR)/obj_dir -o lomami_rrp_tb -j $(BUILD_JOBS) \
	  $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# RUNS
# Each run's log is kept, and a run passes when its last line is BENCH PASS with no BENCH FAIL before it.
bench: $(BENCH_BIN)
	@passed=0; failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | sed 's/+//g; s/ /,/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$run +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1); \
	  figures=$$(grep '^FIGURE' $(BENCH_DIR)/$$name.log | tr '\n' ' '); \
	  printf '%-26s %6.2f s  %s  %s\n' "$$name" $$(echo "$$end - $$start" | bc) "$$last" "$$figures"; \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
