# unit testbenches beside those of tb.mk, all of them at once, and the late-read faults

UNIT_BUILD := $(TB_BUILD)/unit
unit_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

# $(call unit_verilate,TOP,FOLDER,SOURCES,OPTIONS)
unit_verilate = mkdir -p $(2) && \
  $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module $(1) $(4) \
    -Mdir $(2) -o $(1) $(3) > $(2)/build.log 2>&1 || { grep -E '%Error' $(2)/build.log; exit 1; }

# $(call unit_judge,LOG,NAME,STATUS): a run passes on exit status 0 and a last line of BENCH PASS
unit_judge = if [ $(3) -eq 0 ] && [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1); then \
    passed=$$((passed + 1)); echo "PASS $(2)"; \
  else \
    failed=$$((failed + 1)); echo "FAIL $(2)  exit $(3)  $(1)"; \
  fi

.PHONY: sim-slice sim-slice-four-state sim-top-smoke sim-units check-late-reads

# slice unit testbench, every slice number at three seeds
SLICE_UNIT_BUILD := $(UNIT_BUILD)/erc_slice
SLICE_UNIT_MODELS := rtl/models/ICGx1_ASAP7_75t_L.sv rtl/models/fakeram_256x64.sv
SLICE_UNIT_RTL := $(call unit_files,designs/erc_slice.json)
SLICE_UNIT_SOURCES := $(SLICE_UNIT_MODELS) $(SLICE_UNIT_RTL) tb/unit/erc_slice_tb.sv
SLICE_UNIT_SEEDS := 1 2 3
SLICE_UNIT_SLICES := 0 1 2 3

$(SLICE_UNIT_BUILD)/erc_slice_tb: $(SLICE_UNIT_SOURCES)
	@$(call unit_verilate,erc_slice_tb,$(@D),$(SLICE_UNIT_SOURCES))

sim-slice: $(SLICE_UNIT_BUILD)/erc_slice_tb
	@passed=0; failed=0; \
	for seed in $(SLICE_UNIT_SEEDS); do \
	  for slice in $(SLICE_UNIT_SLICES); do \
	    log=$(SLICE_UNIT_BUILD)/seed$$seed-slice$$slice.log; \
	    $< +seed=$$seed +slice=$$slice > $$log 2>&1; \
	    status=$$?; \
	    $(call unit_judge,$$log,slice $$slice seed $$seed,$$status); \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the same runs in the simulator, four-state
$(SLICE_UNIT_BUILD)/simulator/sources.f: $(SLICE_UNIT_SOURCES)
	@mkdir -p $(@D)
	@printf '%s\n' $(SLICE_UNIT_SOURCES) > $@

sim-slice-four-state: $(SLICE_UNIT_BUILD)/simulator/sources.f
	@passed=0; failed=0; \
	for seed in $(SLICE_UNIT_SEEDS); do \
	  for slice in $(SLICE_UNIT_SLICES); do \
	    log=$(SLICE_UNIT_BUILD)/simulator/seed$$seed-slice$$slice.log; \
	    printf '%s\n' +seed=$$seed +slice=$$slice > $(SLICE_UNIT_BUILD)/simulator/run.f; \
	    $(call check_sim,erc_slice_tb,$(SLICE_UNIT_BUILD)/simulator/sources.f $(SLICE_UNIT_BUILD)/simulator/run.f,) > $$log 2>&1; \
	    status=$$?; \
	    $(call unit_judge,$$log,slice $$slice seed $$seed,$$status); \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# smoke testbench of the whole top
TOP_SMOKE_BUILD := $(UNIT_BUILD)/erc_top_smoke
TOP_SMOKE_SOURCES := $(TB_MODELS) $(TB_RTL) tb/unit/erc_top_smoke_tb.sv

$(TOP_SMOKE_BUILD)/erc_top_smoke_tb: $(TOP_SMOKE_SOURCES)
	@$(call unit_verilate,erc_top_smoke_tb,$(@D),$(TOP_SMOKE_SOURCES))

# the design's depth, and the next one, whose rates have their own margins
$(TOP_SMOKE_BUILD)/depth20/erc_top_smoke_tb: $(TOP_SMOKE_SOURCES)
	@$(call unit_verilate,erc_top_smoke_tb,$(@D),$(TOP_SMOKE_SOURCES),-GCACHE_DEPTH=20)

sim-top-smoke: $(TOP_SMOKE_BUILD)/erc_top_smoke_tb $(TOP_SMOKE_BUILD)/depth20/erc_top_smoke_tb
	@passed=0; failed=0; \
	log=$(TOP_SMOKE_BUILD)/run.log; \
	$< > $$log 2>&1; \
	status=$$?; \
	$(call unit_judge,$$log,top smoke,$$status); \
	log=$(TOP_SMOKE_BUILD)/depth20/run.log; \
	$(TOP_SMOKE_BUILD)/depth20/erc_top_smoke_tb > $$log 2>&1; \
	status=$$?; \
	$(call unit_judge,$$log,top smoke at depth 20,$$status); \
	[ $$failed -eq 0 ]

# every unit testbench; one that fails doesn't stop the others
UNIT_TARGETS := sim-bank sim-bank-four-state sim-txd-port sim-slice sim-slice-four-state sim-top-smoke

sim-units:
	@failed=""; \
	for target in $(UNIT_TARGETS); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "unit testbenches failed:$$failed"; \
	  exit 1; \
	fi; \
	echo "every unit testbench passed"

# Each patch makes one unit take a memory word a cycle late. The target
# builds the unit's testbench on a patched copy of rtl/ and fails unless an
# assertion of that unit stops the run, which the same run on the unchanged
# RTL must pass first.
LATE_READ_BUILD := $(UNIT_BUILD)/late_read
LATE_READ_FAULTS := head_lookup walker table_access copy_port rmw
LATE_READ_BANK_DEPTH := 16
LATE_READ_SEED := 1
late_read_unit = $(if $(filter rmw,$(1)),erc_bank_rmw,slice_$(1))
late_read_bench = $(if $(filter rmw,$(1)),erc_bank_tb,erc_slice_tb)
late_read_clean = $(if $(filter rmw,$(1)),$(TB_BUILD)/bank/depth$(LATE_READ_BANK_DEPTH)/erc_bank_tb,$(SLICE_UNIT_BUILD)/erc_slice_tb)
late_read_sources = $(if $(filter rmw,$(1)),\
  $(patsubst rtl/%,$(2)/rtl/%,$(filter-out tb/%,$(BANK_TB_SOURCES))) $(filter tb/%,$(BANK_TB_SOURCES)),\
  $(addprefix $(2)/,$(SLICE_UNIT_MODELS) $(SLICE_UNIT_RTL)) tb/unit/erc_slice_tb.sv)

check-late-reads:
	@fired=""; missed=""; \
	for fault in $(LATE_READ_FAULTS); do \
	  if $(MAKE) --no-print-directory late-read-$$fault; then \
	    fired="$$fired $$fault"; \
	  else \
	    missed="$$missed $$fault"; \
	  fi; \
	done; \
	echo "fired:$${fired:- none}"; \
	echo "missed:$${missed:- none}"; \
	[ -z "$$missed" ]

late-read-%: $(SLICE_UNIT_BUILD)/erc_slice_tb $(TB_BUILD)/bank/depth$(LATE_READ_BANK_DEPTH)/erc_bank_tb
	@copy=$(LATE_READ_BUILD)/$*; \
	clean_log=$$copy/clean.log; \
	log=$$copy/run.log; \
	rm -rf $$copy; \
	mkdir -p $$copy; \
	cp -r rtl $$copy/rtl; \
	if ! patch -s -p1 -d $$copy < tests/cases/late_read_$*.patch; then \
	  echo "MISSED $*: tests/cases/late_read_$*.patch does not apply"; \
	  exit 1; \
	fi; \
	$(call late_read_clean,$*) +seed=$(LATE_READ_SEED) > $$clean_log 2>&1; \
	if [ $$? -ne 0 ] || [ "$$(grep -v '^- ' $$clean_log | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "MISSED $*: the unchanged RTL fails the same run, $$clean_log"; \
	  exit 1; \
	fi; \
	$(call unit_verilate,$(call late_read_bench,$*),$$copy/bench,$(call late_read_sources,$*,$(LATE_READ_BUILD)/$*),$(if $(filter rmw,$*),-GCACHE_DEPTH=$(LATE_READ_BANK_DEPTH))); \
	$$copy/bench/$(call late_read_bench,$*) +seed=$(LATE_READ_SEED) > $$log 2>&1; \
	line=$$(grep -m 1 -E '$(call late_read_unit,$*)\.sv:[0-9]+: Assertion failed' $$log); \
	if [ -n "$$line" ]; then \
	  echo "FIRED $*: $${line#*Assertion failed in }"; \
	else \
	  echo "MISSED $*: no assertion of $(call late_read_unit,$*) failed, $$log"; \
	  exit 1; \
	fi

# Each patch breaks one invariant of the design. The target builds a
# testbench on a patched copy of rtl/ and fails unless the assertion of that
# name stops the run; the same testbench on the unchanged RTL must pass first.
INVARIANT_BUILD := $(UNIT_BUILD)/invariant
INVARIANT_FAULTS := report_near report_far walk_credit_kept bank_credit_kept slot_alone skid_room
invariant_bench = $(if $(filter skid_room,$(1)),erc_txd_port_tb,$(if $(filter bank_credit_kept,$(1)),erc_tb,erc_top_smoke_tb))
invariant_clean = $(if $(filter skid_room,$(1)),$(TXD_UNIT_BUILD)/erc_txd_port_tb,$(if $(filter bank_credit_kept,$(1)),$(TB_BUILD)/verilator/erc_tb,$(TOP_SMOKE_BUILD)/erc_top_smoke_tb))
invariant_arguments = $(if $(filter skid_room,$(1)),+test=withheld +dec_credits=4,$(if $(filter bank_credit_kept,$(1)),+test=free_burst +seed=6 +period_ns=$(TB_PERIOD_NS),))
invariant_sources = $(if $(filter skid_room,$(1)),$(2)/rtl/top/erc_txd_port.sv tb/unit/erc_txd_port_tb.sv,\
  $(addprefix $(2)/,$(TB_MODELS) $(TB_RTL)) $(if $(filter bank_credit_kept,$(1)),$(TB_BENCH) $(TB_MONITORS),tb/unit/erc_top_smoke_tb.sv))

.PHONY: check-invariants

check-invariants:
	@fired=""; missed=""; \
	for fault in $(INVARIANT_FAULTS); do \
	  if $(MAKE) --no-print-directory invariant-$$fault; then \
	    fired="$$fired $$fault"; \
	  else \
	    missed="$$missed $$fault"; \
	  fi; \
	done; \
	echo "fired:$${fired:- none}"; \
	echo "missed:$${missed:- none}"; \
	[ -z "$$missed" ]

invariant-%: $(TOP_SMOKE_BUILD)/erc_top_smoke_tb $(TXD_UNIT_BUILD)/erc_txd_port_tb $(TB_BUILD)/verilator/erc_tb
	@copy=$(INVARIANT_BUILD)/$*; \
	clean_log=$$copy/clean.log; \
	log=$$copy/run.log; \
	rm -rf $$copy; \
	mkdir -p $$copy; \
	cp -r rtl $$copy/rtl; \
	if ! patch -s -p1 -d $$copy < tests/cases/invariant_$*.patch; then \
	  echo "MISSED $*: tests/cases/invariant_$*.patch does not apply"; \
	  exit 1; \
	fi; \
	$(call invariant_clean,$*) $(call invariant_arguments,$*) > $$clean_log 2>&1; \
	if [ $$? -ne 0 ] || [ "$$(grep -v '^- ' $$clean_log | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "MISSED $*: the unchanged RTL fails the same run, $$clean_log"; \
	  exit 1; \
	fi; \
	$(call unit_verilate,$(call invariant_bench,$*),$$copy/bench,$(call invariant_sources,$*,$$copy)); \
	$$copy/bench/$(call invariant_bench,$*) $(call invariant_arguments,$*) > $$log 2>&1; \
	line=$$(grep -m 1 -E 'Assertion failed in [^ ]*\.$*:' $$log); \
	if [ -n "$$line" ]; then \
	  echo "FIRED $*: $${line#*Assertion failed in }"; \
	else \
	  echo "MISSED $*: assertion $* did not fail, $$log"; \
	  exit 1; \
	fi
