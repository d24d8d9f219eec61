# project checks beside sign-off, and the CI target

CHECKS := $(BUILD)/checks
OPENROAD_PYTHON := openroad -python -no_splash -exit

SLICE_CONFIG ?= flow/slice/config.mk
TOP_CONFIG ?= flow/top/config.mk
SLICE_PLACED_DEF ?= $(BUILD)/slice/placed.def
TOP_PLACED_DEF ?= $(BUILD)/top/placed.def

.PHONY: check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-selftest

# floorplan and scan targets of the placed layouts
FLOORPLAN := $(OPENROAD_PYTHON) scripts/check_floorplan.py

check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice:
	@mkdir -p $(CHECKS)/floorplan
	$(FLOORPLAN) --level erc_slice --def $(SLICE_PLACED_DEF) --config $(SLICE_CONFIG) \
	  --chains-out $(CHECKS)/floorplan/erc_slice_chains.json

check-floorplan-top:
	@mkdir -p $(CHECKS)/floorplan
	$(FLOORPLAN) --level erc_top --def $(TOP_PLACED_DEF) --config $(TOP_CONFIG) \
	  --slice-chains $(CHECKS)/floorplan/erc_slice_chains.json --chains-out $(CHECKS)/floorplan/erc_top_chains.json

# Each case must fail on exactly the items that its expect file names, and on
# no other, so a case also shows the check passing what the case left intact.
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*)

check-floorplan-selftest:
	@mkdir -p $(CHECKS)/selftest
	@failed=0; \
	for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case); \
	  log=$(CHECKS)/selftest/$$name.log; \
	  level=$$(head -1 $$case/expect | cut -d. -f2); \
	  if $(FLOORPLAN) --level $$level --def $$case/design.def --config $$case/config.mk --pending /dev/null > $$log 2>&1; then \
	    echo "FAIL $$name: the check passed a bad input"; failed=$$((failed + 1)); continue; \
	  fi; \
	  found=$$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' $$log | sort | tr '\n' ' '); \
	  wanted=$$(sort $$case/expect | tr '\n' ' '); \
	  if [ "$$found" = "$$wanted" ]; then \
	    echo "PASS $$name: fails as expected on $$wanted"; \
	  else \
	    echo "FAIL $$name: expected failures $$wanted, found $${found:-none} (see $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
