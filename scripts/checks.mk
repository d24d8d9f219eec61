# project checks beside sign-off, the CI target and make signoff

include tools/checks.mk

CHECKS := $(BUILD)/checks
CHECK_CORES ?= 2
CI_STEP_TIMEOUT ?= 3600
SIGNOFF_STEP_TIMEOUT ?= 14400
OPENROAD_PYTHON := openroad -python -no_splash -exit
SETTINGS := python3 scripts/signoff_settings.py
RELEASE_SLICE_CONFIG := signoff/erc_slice.toml
RELEASE_TOP_CONFIG := signoff/erc_top.toml

SLICE_SIGNOFF_CONFIG := $(RELEASE_SLICE_CONFIG)
TOP_SIGNOFF_CONFIG := $(RELEASE_TOP_CONFIG)
SLICE_FINAL_DEF ?= $(BUILD)/slice/final.def
TOP_FINAL_DEF ?= $(BUILD)/top/final.def

# layouts, as the flows leave them
SLICE_CONFIG ?= flow/slice/config.mk
TOP_CONFIG ?= flow/top/config.mk
SLICE_PLACED_DEF ?= $(BUILD)/slice/placed.def
TOP_PLACED_DEF ?= $(BUILD)/top/placed.def
TOP_SYNTH_NETLIST ?= $(BUILD)/top/synth.v
SLICE_CI_TARGET ?= slice-ci
SLICE_EQUIV_TARGET ?= slice-ci-equiv
TOP_SYNTH_TARGET ?= top-synth

# what sign-off writes for each level
SLICE_SIGNOFF := $(BUILD)/signoff/erc_slice
TOP_SIGNOFF := $(BUILD)/signoff/erc_top
SLICE_NETLIST := $(SLICE_SIGNOFF)/layout/final.v
TOP_NETLIST := $(TOP_SIGNOFF)/layout/final.v

.PHONY: check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-selftest check-targets \
  bus-routes flat-timing flat-timing-1ghz slice-budgets bus-plan scan-chains scan-sim-run checks-selftest scan-sim xprop-sim xprop-sim-rtl xprop-sim-netlist ci ci-lane signoff \
  ci-signoff-slice ci-signoff-top ci-slice-flow ci-slice-equiv ci-early-slice ci-early-top \
  signoff-slice signoff-top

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

# targets that sign-off doesn't measure, on the final layouts
check-targets:
	$(OPENROAD_PYTHON) scripts/check_targets.py --slice-def $(SLICE_FINAL_DEF) --top-def $(TOP_FINAL_DEF) \
	  --slice-config $(SLICE_CONFIG) --top-config $(TOP_CONFIG) \
	  --bench-log '$(TOP_SIGNOFF)/bench/run.*.log' \
	  --slice-report $(SLICE_SIGNOFF)/report.json --top-report $(TOP_SIGNOFF)/report.json

# top-level buses on the routed top: wire by layer, stations, placement and a picture
BUS_PLAN := $(BUILD)/bus_plan
BUS_NETS := $(BUS_PLAN)/bus_nets.tsv
BUS_DEF ?= $(TOP_FINAL_DEF)

$(BUS_PLAN)/bus_routes.tsv: $(BUS_DEF) scripts/bus_routes.tcl
	@mkdir -p $(BUS_PLAN)
	BUS_DEF=$(BUS_DEF) BUS_OUT=$(BUS_PLAN) \
	  openroad -no_splash -threads $(CHECK_CORES) -exit scripts/bus_routes.tcl > $(BUS_PLAN)/bus_routes.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(BUS_PLAN)/bus_routes.log; exit 1; }
	grep -E '^(PASS|FAIL) ' $(BUS_PLAN)/bus_routes.log

bus-routes: $(BUS_PLAN)/bus_routes.tsv
	python3 scripts/bus_picture.py --segments $(BUS_PLAN)/bus_segments.tsv --outlines $(BUS_PLAN)/outlines.tsv \
	  --out runs/erc_top_buses.png

# Flat timing of both levels in every mode, setup at the slow corner and
# hold at the fast one: the whole design, each bus of the bus plan and each
# slice port against its budget.
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_libs = $(foreach vt,L R SL,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)VT_$(1)_nldm_220123.lib SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz))
FLAT_TIMING_RUN ?= sta -no_splash -threads $(CHECK_CORES) -exit
FLAT_TIMING := $(CHECKS)/flat_timing
FLAT_MODES := func shift

flat-timing:
	@mkdir -p $(FLAT_TIMING)
	@rm -f $(FLAT_TIMING)/*.txt $(FLAT_TIMING)/*.tsv
	@modes="$$($(SETTINGS) $(TOP_SIGNOFF_CONFIG) modes)"; \
	failed=0; \
	for wanted in $(FLAT_MODES); do \
	  echo " $$modes " | grep -q " $$wanted " || { echo "FAIL flat_timing.$$wanted: no such mode in $(TOP_SIGNOFF_CONFIG)"; failed=1; }; \
	done; \
	for mode in $$modes; do \
	  for role in slow fast; do \
	    corner=$$($(SETTINGS) $(TOP_SIGNOFF_CONFIG) corner $$role); \
	    log=$(FLAT_TIMING)/$$mode.$$corner.log; \
	    FLAT_MODE=$$mode FLAT_ROLE=$$role FLAT_CORNER=$$corner \
	    FLAT_SDC=$(TOP_SIGNOFF)/timing/$$mode/$$corner/effective.sdc \
	    FLAT_SLICE_SDC="$$($(SETTINGS) $(SLICE_SIGNOFF_CONFIG) sdc $$mode)" \
	    FLAT_VARS="$$($(SETTINGS) $(TOP_SIGNOFF_CONFIG) vars $$mode)" \
	    FLAT_LIBS="$(call kit_libs,$${corner}) $$($(SETTINGS) $(TOP_SIGNOFF_CONFIG) macro_libs $$role erc_slice)" \
	    FLAT_SLICE_NETLIST=$(SLICE_NETLIST) FLAT_TOP_NETLIST=$(TOP_NETLIST) \
	    FLAT_SLICE_SPEF=$(SLICE_SIGNOFF)/parasitics/$$corner.spef FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef \
	    FLAT_BUS_NETS=$(BUS_NETS) FLAT_REPORT=$(FLAT_TIMING)/$$mode.$$corner.txt \
	    $(FLAT_TIMING_RUN) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(PASS|FAIL) ' $$log | grep -v '\.budget\.' || { echo "FAIL flat_timing.$$mode.$$corner: no result (see $$log)"; failed=1; }; \
	    grep -c '^FAIL .*\.budget\.' $$log | sed "s/^/budget misses in $$mode at $$corner: /"; \
	  done; \
	done; \
	test $$failed -eq 0

# Flat timing of the functional mode at the specification's own clock of
# 1.0 GHz, with its absolute port delays and the slice budgets at the same
# shares of the cycle, on the layouts closed at the speed grade's 0.909 ns.
FLAT_TIMING_SPEC := $(CHECKS)/flat_timing_1ghz

flat-timing-1ghz:
	@mkdir -p $(FLAT_TIMING_SPEC)
	@rm -f $(FLAT_TIMING_SPEC)/*.txt $(FLAT_TIMING_SPEC)/*.tsv $(FLAT_TIMING_SPEC)/*.sdc
	@python3 scripts/spec_clock_sdc.py --unit ps "$$($(SETTINGS) $(SLICE_SIGNOFF_CONFIG) sdc func)" $(FLAT_TIMING_SPEC)/erc_slice_func.sdc
	@failed=0; \
	for role in slow fast; do \
	  corner=$$($(SETTINGS) $(TOP_SIGNOFF_CONFIG) corner $$role); \
	  log=$(FLAT_TIMING_SPEC)/func.$$corner.log; \
	  python3 scripts/spec_clock_sdc.py --unit ns $(TOP_SIGNOFF)/timing/func/$$corner/effective.sdc \
	    $(FLAT_TIMING_SPEC)/erc_top_func.$$corner.sdc || { failed=1; continue; }; \
	  FLAT_MODE=func FLAT_ROLE=$$role FLAT_CORNER=$$corner \
	  FLAT_SDC=$(FLAT_TIMING_SPEC)/erc_top_func.$$corner.sdc FLAT_SLICE_SDC=$(FLAT_TIMING_SPEC)/erc_slice_func.sdc \
	  FLAT_VARS="$$($(SETTINGS) $(TOP_SIGNOFF_CONFIG) vars func)" \
	  FLAT_LIBS="$(call kit_libs,$${corner}) $$($(SETTINGS) $(TOP_SIGNOFF_CONFIG) macro_libs $$role erc_slice)" \
	  FLAT_SLICE_NETLIST=$(SLICE_NETLIST) FLAT_TOP_NETLIST=$(TOP_NETLIST) \
	  FLAT_SLICE_SPEF=$(SLICE_SIGNOFF)/parasitics/$$corner.spef FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef \
	  FLAT_BUS_NETS=$(BUS_NETS) FLAT_REPORT=$(FLAT_TIMING_SPEC)/func.$$corner.txt \
	  $(FLAT_TIMING_RUN) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	  grep -qE '^(PASS|FAIL) flat_timing\.' $$log || { echo "FAIL flat_timing_1ghz.func.$$corner: no result (see $$log)"; failed=1; }; \
	  grep -E '^(PASS|FAIL) ' $$log | grep -v '\.budget\.' | sed 's/ flat_timing\./ flat_timing_1ghz./'; \
	  grep -c '^FAIL .*\.budget\.' $$log | sed "s/^/budget misses at 1.0 GHz at $$corner: /"; \
	done; \
	test $$failed -eq 0

# slice budgets against flat timing, and the bus plan's table, as committed
# documents; each fails on a missing or failed input
slice-budgets:
	python3 scripts/slice_budgets.py --flat $(FLAT_TIMING) --out doc/slice_budgets.inc

# The floorplan table names the commit that built the routed top. A clean
# build runs at HEAD, which is the default; make signoff reads it before
# sign-off renews runs/signoff.csv. Set BUS_COMMIT where the top came from
# an earlier checkout.
BUS_COMMIT ?= $(shell git describe --always --dirty --abbrev=7)

bus-plan: $(BUS_PLAN)/bus_routes.tsv
	python3 scripts/bus_table.py --routes $(BUS_PLAN)/bus_routes.tsv --flat $(FLAT_TIMING) --out doc/bus_table.inc \
	  --placement $(BUS_PLAN)/placement.tsv --report $(TOP_SIGNOFF)/report.json --commit $(BUS_COMMIT) \
	  --floorplan-out doc/bus_floorplan.inc

# the kit's cell models in every flavour, as run-time copies
KIT_CELL_MODELS := $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_*.v empty.v))
CELL_MODELS := $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_R.v $(CHECKS)/cells/asap7_SL.v

$(CHECKS)/cells/asap7_%.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# netlists of both levels, with the macros' models
$(CHECKS)/netlist.f: $(CELL_MODELS) $(SLICE_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(@D)
	printf '%s\n' $(TOP_NETLIST) $(SLICE_NETLIST) $(CELL_MODELS) \
	  $$($(SETTINGS) $(TOP_SIGNOFF_CONFIG) macro_models erc_slice) > $@

# scan chains of the final layouts, shifted through the netlists
scan-chains:
	@mkdir -p $(CHECKS)/scan
	-$(FLOORPLAN) --level erc_slice --def $(SLICE_FINAL_DEF) --config $(SLICE_CONFIG) \
	  --chains-out $(CHECKS)/scan/erc_slice_chains.json > $(CHECKS)/scan/erc_slice_chains.log 2>&1
	-$(FLOORPLAN) --level erc_top --def $(TOP_FINAL_DEF) --config $(TOP_CONFIG) \
	  --slice-chains $(CHECKS)/scan/erc_slice_chains.json --chains-out $(CHECKS)/scan/erc_top_chains.json \
	  --plusargs-out $(CHECKS)/scan/chains.plusargs > $(CHECKS)/scan/erc_top_chains.log 2>&1
	grep scan_chains $(CHECKS)/scan/erc_slice_chains.log $(CHECKS)/scan/erc_top_chains.log

scan-sim: scan-chains
	$(MAKE) --no-print-directory scan-sim-run

scan-sim-run: $(CHECKS)/netlist.f
	printf '%s\n' tb/scan_shift_tb.sv > $(CHECKS)/scan/bench.f
	$(call check_sim,scan_shift_tb,$(CHECKS)/scan/bench.f $(CHECKS)/netlist.f $(CHECKS)/scan/chains.plusargs,$(CHECK_SIM_ZERO_DELAY)) \
	  > $(CHECKS)/scan/sim.log 2>&1 || { tail -n 30 $(CHECKS)/scan/sim.log; exit 1; }
	grep -E '^chain|SCAN' $(CHECKS)/scan/sim.log
	grep -q '^SCAN PASS' $(CHECKS)/scan/sim.log

# four-state run from reset, on the RTL and on the netlists
xprop-sim: xprop-sim-rtl xprop-sim-netlist

xprop-sim-rtl: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/xprop
	printf '%s\n' tb/xprop_tb.sv $$($(SETTINGS) $(TOP_SIGNOFF_CONFIG) rtl_files) $(CELL_MODELS) \
	  $$($(SETTINGS) $(TOP_SIGNOFF_CONFIG) macro_models erc_slice) > $(CHECKS)/xprop/rtl.f
	$(call check_sim,xprop_tb,$(CHECKS)/xprop/rtl.f,$(CHECK_SIM_ZERO_DELAY) $(CHECK_SIM_NO_ASSERT)) \
	  > $(CHECKS)/xprop/rtl.log 2>&1 || { tail -n 30 $(CHECKS)/xprop/rtl.log; exit 1; }
	grep -q '^XPROP PASS' $(CHECKS)/xprop/rtl.log
	grep '^XPROP' $(CHECKS)/xprop/rtl.log

xprop-sim-netlist: $(CHECKS)/netlist.f
	@mkdir -p $(CHECKS)/xprop
	printf '%s\n' tb/xprop_tb.sv > $(CHECKS)/xprop/bench.f
	$(call check_sim,xprop_tb,$(CHECKS)/xprop/bench.f $(CHECKS)/netlist.f,$(CHECK_SIM_ZERO_DELAY)) \
	  > $(CHECKS)/xprop/netlist.log 2>&1 || { tail -n 30 $(CHECKS)/xprop/netlist.log; exit 1; }
	grep -q '^XPROP PASS' $(CHECKS)/xprop/netlist.log
	grep '^XPROP' $(CHECKS)/xprop/netlist.log

# Bad inputs for the checks beside sign-off: each case's run.sh must fail
# and print every line of its expect file.
CHECK_CASES := $(wildcard tests/cases/checks_*)

checks-selftest:
	@mkdir -p $(CHECKS)/selftest
	@failed=0; \
	for case in $(CHECK_CASES); do \
	  name=$$(basename $$case); \
	  out=$(abspath $(CHECKS))/selftest/$$name; \
	  rm -rf $$out; mkdir -p $$out; \
	  if OUT=$$out CASE=$$case bash $$case/run.sh > $$out.log 2>&1; then \
	    echo "FAIL $$name: the check passed a bad input (see $$out.log)"; failed=$$((failed + 1)); continue; \
	  fi; \
	  lost=$$(while read -r line; do grep -qF -- "$$line" $$out.log || echo "$$line"; done < $$case/expect); \
	  if [ -z "$$lost" ]; then \
	    echo "PASS $$name: fails as expected"; \
	  else \
	    echo "FAIL $$name: no '$$lost' in $$out.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# a lane of steps, run in order: see run_steps.sh
run_steps = @scripts/run_steps.sh $(2) $(3) $(1)

# continuous integration
# Three lanes run side by side, each at a pinned core count: the top's bench
# and mutants, the slice's bench and mutants, and the two layout flows with
# their checks. The lanes share no files, and each keeps its steps in order.
CI_TOP_CORES ?= 9
CI_SLICE_CORES ?= 5
CI_LANE_TOP := ci-signoff-top
CI_LANE_SLICE := ci-signoff-slice
CI_LANE_FLOW := sim-txd-port ci-slice-flow ci-slice-equiv ci-early-slice check-floorplan-slice ci-early-top

ci:
	@mkdir -p $(BUILD)/ci/lanes
	@$(MAKE) --no-print-directory ci-lane LANE_STEPS="$(CI_LANE_TOP)" > $(BUILD)/ci/lanes/top.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory ci-lane LANE_STEPS="$(CI_LANE_SLICE)" > $(BUILD)/ci/lanes/slice.log 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory ci-lane LANE_STEPS="$(CI_LANE_FLOW)" > $(BUILD)/ci/lanes/flow.log 2>&1 & flow=$$!; \
	failed=0; \
	wait $$top || failed=1; wait $$slice || failed=1; wait $$flow || failed=1; \
	cat $(BUILD)/ci/lanes/top.log $(BUILD)/ci/lanes/slice.log $(BUILD)/ci/lanes/flow.log \
	  | grep -v '^make\[[0-9]*\]: \*\*\*'; \
	passed=$$(cat $(BUILD)/ci/lanes/*.log | grep -c '^PASS ci\|^PASS check'); \
	failures=$$(cat $(BUILD)/ci/lanes/*.log | grep -c '^FAIL ci\|^FAIL check'); \
	echo "$$passed passed, $$failures failed"; \
	test $$failed -eq 0 -a $$failures -eq 0

ci-lane:
	$(call run_steps,$(LANE_STEPS),$(BUILD)/ci/logs,$(CI_STEP_TIMEOUT))

ci-signoff-slice:
	signoff run $(RELEASE_SLICE_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/slice -j $(CI_SLICE_CORES)

ci-signoff-top:
	signoff run $(RELEASE_TOP_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/top -j $(CI_TOP_CORES)

ci-slice-flow:
	$(MAKE) --no-print-directory $(SLICE_CI_TARGET)

ci-slice-equiv:
	$(MAKE) --no-print-directory $(SLICE_EQUIV_TARGET)

ci-early-slice:
	signoff run $(RELEASE_SLICE_CONFIG) --early $(SLICE_PLACED_DEF) --out $(BUILD)/ci/early_slice -j $(CHECK_CORES)

ci-early-top:
	$(MAKE) --no-print-directory $(TOP_SYNTH_TARGET)
	signoff run $(RELEASE_TOP_CONFIG) --early $(TOP_SYNTH_NETLIST) --out $(BUILD)/ci/early_top -j $(CHECK_CORES)

# Every level from its sources to GDS, signed off, then the project's own
# checks: the phases and their lanes are in signoff_run.sh. Each sign-off
# records its figures in runs/signoff.csv, which is committed with the run's
# results.
SIGNOFF_RECORD ?= --record
SIGNOFF_SLICE_CORES ?= 4
SIGNOFF_TOP_CORES ?= 12

signoff:
	@CHECKS=$(CHECKS) SIGNOFF_STEP_TIMEOUT=$(SIGNOFF_STEP_TIMEOUT) scripts/signoff_run.sh

signoff-slice:
	signoff run $(SLICE_SIGNOFF_CONFIG) --out $(SLICE_SIGNOFF) -j $(SIGNOFF_SLICE_CORES) $(SIGNOFF_RECORD)

signoff-top:
	signoff run $(TOP_SIGNOFF_CONFIG) --out $(TOP_SIGNOFF) -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_RECORD)
