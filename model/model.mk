# protocol models of the counter bank, run outside CI

MODEL_DIR := $(BUILD)/bank/model
MODEL_THREADS ?= 3
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off

.PHONY: model model-alternatives
model: $(MODEL_DIR)/update_protocol.pass $(MODEL_DIR)/bank_pipeline_depth3.pass $(MODEL_DIR)/bank_pipeline_depth5.pass

$(MODEL_DIR)/update_protocol.m: model/update_protocol.m
	@mkdir -p $(@D)
	cp $< $@

# the pipeline model runs at two depths: 3 is exactly the credits of both kinds, 5 leaves room for a group
$(MODEL_DIR)/bank_pipeline_depth%.m: model/bank_pipeline.m
	@mkdir -p $(@D)
	sed 's/^  DEPTH: 3; /  DEPTH: $*; /' $< > $@
	grep -q '^  DEPTH: $*; ' $@

# alternatives that must fail, each on its own invariant
ALTERNATIVES := no_outstanding return_at_skid no_increment_room no_forward no_issued_mask
no_outstanding_SWITCH := COUNT_OUTSTANDING
return_at_skid_SWITCH := COUNT_SKID
no_increment_room_SWITCH := INC_FIRST
no_forward_SWITCH := FORWARD
no_issued_mask_SWITCH := ISSUED_MASK

$(MODEL_DIR)/alternative_%.m: model/bank_pipeline.m
	@mkdir -p $(@D)
	sed 's/^  $($*_SWITCH): true; /  $($*_SWITCH): false;/' $< > $@
	grep -q '^  $($*_SWITCH): false;' $@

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
model-alternatives: $(foreach alternative,$(ALTERNATIVES),$(MODEL_DIR)/alternative_$(alternative).fail)

$(MODEL_DIR)/alternative_no_outstanding.fail: EXPECTED := commitments fit the cache
$(MODEL_DIR)/alternative_return_at_skid.fail: EXPECTED := commitments fit the cache
$(MODEL_DIR)/alternative_no_increment_room.fail: EXPECTED := commitments fit the cache
$(MODEL_DIR)/alternative_no_forward.fail: EXPECTED := one waiting entry per handle
$(MODEL_DIR)/alternative_no_issued_mask.fail: EXPECTED := each counter equals its sum

$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.verifier
	! $< > $(MODEL_DIR)/$*.log 2>&1
	grep -q 'invariant "$(EXPECTED)' $(MODEL_DIR)/$*.log || { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	echo "$$(grep -c '^Rule "clock"' $(MODEL_DIR)/$*.log) cycles to: $(EXPECTED)" | tee $@
