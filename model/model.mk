# protocol models of the counter bank, run outside CI

MODEL_DIR := $(BUILD)/bank/model
MODEL_THREADS ?= 4
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off

.PHONY: model model-alternatives
model: $(MODEL_DIR)/update_protocol.pass $(MODEL_DIR)/bank_pipeline_depth6.pass $(MODEL_DIR)/bank_pipeline_depth5.pass

$(MODEL_DIR)/update_protocol.m: model/update_protocol.m
	@mkdir -p $(@D)
	cp $< $@

# the pipeline model runs at its floor, the decrement credits, the counted
# increment credit and one entry for each input of the match register, and
# one below it
$(MODEL_DIR)/bank_pipeline_depth%.m: model/bank_pipeline.m
	@mkdir -p $(@D)
	sed 's/^  DEPTH: 6; /  DEPTH: $*; /' $< > $@
	grep -q '^  DEPTH: $*; ' $@

# alternatives that must fail, each on its own invariant
ALTERNATIVES := no_place_kept below_floor below_floor_entries no_outstanding no_forward no_issued_mask return_per_lane

# four handles, two to a file, so that four last decrements can free in two cycles
FOUR_HANDLES := -e 's/^  HANDLES: 3;/  HANDLES: 4;/'
BELOW_FLOOR := -e 's/^  DEPTH: 6; /  DEPTH: 3; /'

no_place_kept_EDIT := -e 's/^  KEEP_PLACE: true; /  KEEP_PLACE: false;/' $(FOUR_HANDLES)
below_floor_EDIT := $(BELOW_FLOOR)
# the count check stops the run before the cache overflows, so it is left out here
below_floor_entries_EDIT := $(BELOW_FLOOR) $(FOUR_HANDLES) -e '/^invariant "the count exceeds/,+1d'
no_outstanding_EDIT := -e 's/^  COUNT_OUTSTANDING: true; /  COUNT_OUTSTANDING: false;/' -e 's/^  DEPTH: 6; /  DEPTH: 5; /'
no_forward_EDIT := -e 's/^  FORWARD: true; /  FORWARD: false;/'
no_issued_mask_EDIT := -e 's/^  ISSUED_MASK: true; /  ISSUED_MASK: false;/'
return_per_lane_EDIT := -e 's/^  GROUP_RETURN: true; /  GROUP_RETURN: false;/'

$(MODEL_DIR)/alternative_%.m: model/bank_pipeline.m
	@mkdir -p $(@D)
	sed $($*_EDIT) $< > $@
	! cmp -s $< $@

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

$(MODEL_DIR)/alternative_no_place_kept.fail: EXPECTED := the free queue leaves a place in every cycle
$(MODEL_DIR)/alternative_no_outstanding.fail: EXPECTED := the count exceeds the depth by one at most
$(MODEL_DIR)/alternative_below_floor.fail: EXPECTED := the count exceeds the depth by one at most
$(MODEL_DIR)/alternative_below_floor_entries.fail: EXPECTED := every group finds a free entry
$(MODEL_DIR)/alternative_no_forward.fail: EXPECTED := one waiting entry per handle
$(MODEL_DIR)/alternative_no_issued_mask.fail: EXPECTED := each counter equals its sum
$(MODEL_DIR)/alternative_return_per_lane.fail: EXPECTED := decrement credits add up

$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.verifier
	! $< > $(MODEL_DIR)/$*.log 2>&1
	grep -q 'invariant "$(EXPECTED)' $(MODEL_DIR)/$*.log || { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	echo "$$(grep -c '^Rule "clock"' $(MODEL_DIR)/$*.log) cycles to: $(EXPECTED)" | tee $@
