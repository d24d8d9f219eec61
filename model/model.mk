# protocol models of the counter bank, run outside CI

MODEL_DIR := $(BUILD)/bank/model
MODEL_THREADS ?= 3
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off

.PHONY: model model-alternatives
model: $(MODEL_DIR)/update_protocol.pass $(MODEL_DIR)/bank_pipeline_depth9.pass $(MODEL_DIR)/bank_pipeline_depth10.pass

$(MODEL_DIR)/update_protocol.m: model/update_protocol.m
	@mkdir -p $(@D)
	cp $< $@

# the pipeline model runs at two depths: 9 holds at rest with its credit out, 10 leaves hold low
$(MODEL_DIR)/bank_pipeline_depth%.m: model/bank_pipeline.m
	@mkdir -p $(@D)
	sed 's/^  DEPTH: 9;/  DEPTH: $*;/' $< > $@
	grep -q '^  DEPTH: $*;' $@

# alternatives that must fail, each on its own invariant
$(MODEL_DIR)/alternative_r_small.m: model/bank_pipeline.m
	@mkdir -p $(@D)
	sed -e 's/^  R_OPEN: 8; /  R_OPEN: 6; /' -e 's/^  R_HELD: 6; /  R_HELD: 4; /' $< > $@
	grep -q '^  R_OPEN: 6;' $@
	grep -q '^  R_HELD: 4;' $@

$(MODEL_DIR)/alternative_no_forward.m: model/bank_pipeline.m
	@mkdir -p $(@D)
	sed 's/^  FORWARD: true; /  FORWARD: false;/' $< > $@
	grep -q '^  FORWARD: false;' $@

$(MODEL_DIR)/alternative_no_issued_mask.m: model/bank_pipeline.m
	@mkdir -p $(@D)
	sed 's/^  ISSUED_MASK: true; /  ISSUED_MASK: false;/' $< > $@
	grep -q '^  ISSUED_MASK: false;' $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# the verifier's exit code alone is not trusted: its summary must say so
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	$< > $(MODEL_DIR)/$*.log 2>&1 || { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log || { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	grep -A2 'State Space Explored' $(MODEL_DIR)/$*.log | tail -1 | tee $@

# an alternative passes only when its verifier stops on the expected invariant
model-alternatives: $(MODEL_DIR)/alternative_r_small.fail $(MODEL_DIR)/alternative_no_forward.fail $(MODEL_DIR)/alternative_no_issued_mask.fail

$(MODEL_DIR)/alternative_r_small.fail: EXPECTED := commitments fit the cache
$(MODEL_DIR)/alternative_no_forward.fail: EXPECTED := one waiting entry per handle
$(MODEL_DIR)/alternative_no_issued_mask.fail: EXPECTED := each counter equals its sum

$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.verifier
	! $< > $(MODEL_DIR)/$*.log 2>&1
	grep -q 'invariant "$(EXPECTED)' $(MODEL_DIR)/$*.log || { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	echo "$$(grep -c '^Rule "clock"' $(MODEL_DIR)/$*.log) cycles to: $(EXPECTED)" | tee $@
