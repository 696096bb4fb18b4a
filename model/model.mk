# MURPHI MODELS

MODEL_DIR := build/model
MODELS := rrp_messages rrp_pipeline
MODEL_FAULTS := rrp_messages_fault1 $(foreach n,1 2 3 4 5 6 7,rrp_pipeline_fault$(n))

MODEL_RUNS := $(MODELS:%=$(MODEL_DIR)/%.run)
MODEL_FAULT_RUNS := $(MODEL_FAULTS:%=$(MODEL_DIR)/%.run)

.PHONY: model model-faults $(MODEL_RUNS) $(MODEL_FAULT_RUNS)
.SECONDARY: $(MODELS:%=$(MODEL_DIR)/%) $(MODELS:%=$(MODEL_DIR)/%.c) \
            $(MODEL_FAULTS:%=$(MODEL_DIR)/%) $(MODEL_FAULTS:%=$(MODEL_DIR)/%.c) \
            $(MODEL_FAULTS:%=$(MODEL_DIR)/%.m)

model: $(MODEL_RUNS)

model-faults: $(MODEL_FAULT_RUNS)

# VERIFIERS

RUMUR_FLAGS := --threads 2 --deadlock-detection off
MODEL_CFLAGS := -O2 -mcx16

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: model/%.m | $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# FAULT VARIANTS

$(MODEL_DIR)/rrp_messages_fault%.m: model/rrp_messages.m | $(MODEL_DIR)
	sed 's/^  FAULT : 0;/  FAULT : $*;/' $< > $@
	grep -q '^  FAULT : $*;' $@

$(MODEL_DIR)/rrp_pipeline_fault%.m: model/rrp_pipeline.m | $(MODEL_DIR)
	sed 's/^  FAULT : 0;/  FAULT : $*;/' $< > $@
	grep -q '^  FAULT : $*;' $@

# RUNS

# A run past 300 s counts as a failure, both for the models and for the
# fault variants.
$(MODEL_RUNS): $(MODEL_DIR)/%.run: $(MODEL_DIR)/%
	timeout 300 $< > $(MODEL_DIR)/$*.log 2>&1 || { tail -n 60 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep -h 'states,' $(MODEL_DIR)/$*.log

expect_rrp_messages_fault1 := a folded or replaced ACK was sent
expect_rrp_pipeline_fault1 := liveness property
expect_rrp_pipeline_fault2 := stage 5 has no word|missed an earlier update
expect_rrp_pipeline_fault3 := bank read and written in one cycle
expect_rrp_pipeline_fault4 := memory and queue hold the newest word
expect_rrp_pipeline_fault5 := ACK left with the header of an older generation
expect_rrp_pipeline_fault6 := ACK left with the header of an older generation
expect_rrp_pipeline_fault7 := ACK left with the header of an older generation

$(MODEL_FAULT_RUNS): $(MODEL_DIR)/%.run: $(MODEL_DIR)/%
	timeout 300 $< > $(MODEL_DIR)/$*.log 2>&1; test $$? -eq 1
	grep -h -m 1 -E '$(expect_$*)' $(MODEL_DIR)/$*.log
