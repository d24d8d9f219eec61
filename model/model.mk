# protocol models of the counter bank, run outside CI

MODEL_DIR := $(BUILD)/bank/model
MODEL_THREADS ?= 3
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off

.PHONY: model
model: $(MODEL_DIR)/update_protocol.pass $(MODEL_DIR)/bank_pipeline_depth5.pass $(MODEL_DIR)/bank_pipeline_depth7.pass

$(MODEL_DIR)/update_protocol.m: model/update_protocol.m
	@mkdir -p $(@D)
	cp $< $@

# the pipeline model runs at two depths: 5 fills the cache, 7 leaves hold low
$(MODEL_DIR)/bank_pipeline_depth%.m: model/bank_pipeline.m
	@mkdir -p $(@D)
	sed 's/^  DEPTH: 5;/  DEPTH: $*;/' $< > $@
	grep -q '^  DEPTH: $*;' $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# the verifier's exit code alone is not trusted: its summary must say so
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	$< > $(MODEL_DIR)/$*.log 2>&1 || { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log || { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	grep -A2 'State Space Explored' $(MODEL_DIR)/$*.log | tail -1 | tee $@
