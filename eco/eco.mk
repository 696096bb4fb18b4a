# ECO REVISION
# The ECO revision is the frozen RTL with eco/rtl.patch and the bench with eco/tb.patch, in a copy
# under build/eco/src that has its own design.json. Hunks must apply exactly, so patch runs without
# fuzz and never offers to reverse a patch.
ECO_COPY_DIR := build/eco
ECO_SRC := $(ECO_COPY_DIR)/src
ECO_INPUTS := design.json eco/copy_design.py $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*.mk tb/models/*.sv)
ECO_BUILD_JOBS ?= 3

# $(1) tree, $(2) patches in the order they apply
define eco_tree
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb $(1)/
	set -e; for patch_file in $(2); do \
		patch -p1 --fuzz=0 --forward --no-backup-if-mismatch --quiet -d $(1) -i $(CURDIR)/$$patch_file; done
	python3 eco/copy_design.py $(CURDIR) $(1)
endef

.PHONY: eco-src eco-bench eco-bench-test

eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_INPUTS) eco/rtl.patch eco/tb.patch
	$(call eco_tree,$(ECO_SRC),eco/rtl.patch eco/tb.patch)

eco-bench: $(ECO_SRC)/design.json
	$(MAKE) -C $(ECO_SRC) -f tb/bench.mk bench BENCH_DIR=$(CURDIR)/$(ECO_COPY_DIR)/bench BUILD_JOBS=$(ECO_BUILD_JOBS)

# EXPECTED FAILURES
# Each bench's buffer run must fail on the other revision's RTL, and the ECO run must also fail on
# an arbiter whose headers go first after 7 cycles. The workload run must fail on a read sequencer
# that leaves one idle cycle after every packet. These builds only have to fail, so they are
# compiled without optimization, which takes minutes where the bench's own build takes a quarter
# of an hour.
ECO_CROSS := $(ECO_COPY_DIR)/cross
ECO_FAST_VERILATOR := verilator -MAKEFLAGS OPT_FAST=-O0

# $(1) tree, $(2) run, $(3) message the run must print
define eco_expect_fail
	$(MAKE) -C $(1) -f tb/bench.mk bench-build BENCH_DIR=$(CURDIR)/$(1)/bench \
		BUILD_JOBS=$(ECO_BUILD_JOBS) VERILATOR="$(ECO_FAST_VERILATOR)"
	$(1)/bench/obj_dir/lomami_rrp_tb $(2) +period_ns=1.0 > $(1)/bench/run.log 2>&1 || true
	grep -v '^- ' $(1)/bench/run.log | tail -1 | grep -q '^BENCH FAIL' || \
		{ tail -5 $(1)/bench/run.log; echo "$(1): $(2) did not fail"; exit 1; }
	grep '$(3)' $(1)/bench/run.log
endef

eco-bench-test: $(ECO_INPUTS) eco/rtl.patch eco/tb.patch tests/cases/eco_age7.patch tests/cases/packet_bubble.patch
	$(call eco_tree,$(ECO_CROSS)/base_rtl,eco/tb.patch)
	$(call eco_expect_fail,$(ECO_CROSS)/base_rtl,+test=buffer,took a write slot after waiting [0-9]* cycles under payload)
	$(call eco_tree,$(ECO_CROSS)/base_bench,eco/rtl.patch)
	$(call eco_expect_fail,$(ECO_CROSS)/base_bench,+test=buffer,payload lost 1 write slots while offered in every cycle)
	$(call eco_tree,$(ECO_CROSS)/age7,eco/rtl.patch tests/cases/eco_age7.patch eco/tb.patch)
	$(call eco_expect_fail,$(ECO_CROSS)/age7,+test=buffer,took a write slot after waiting 7 cycles under payload)
	$(call eco_tree,$(ECO_CROSS)/bubble,tests/cases/packet_bubble.patch)
	$(call eco_expect_fail,$(ECO_CROSS)/bubble,+test=workload,Gb/s in the window)
