# top-level testbench, built and run in Verilator and in the simulator

VERILATOR ?= verilator
TB_BUILD := $(BUILD)/tb
TB_DESIGN := design.json
TB_MODELS := rtl/models/ICGx1_ASAP7_75t_L.sv rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv
TB_PERIOD_NS := 1.0

# sources and runs as sign-off takes them from the design's JSON
tb_json = python3 -c 'import json, sys; d = json.load(open("$(TB_DESIGN)")); $(1)'
TB_RTL := $(shell $(call tb_json,print(" ".join(d["files"]))))
TB_BENCH := $(shell $(call tb_json,print(" ".join(d["bench"]["files"]))))
# read-only monitors of the buses and caches, which sign-off's bench may not contain
TB_MONITORS := tb/erc_bus_monitor.sv
TB_SOURCES := $(TB_MODELS) $(TB_RTL) $(TB_BENCH) $(TB_MONITORS)
TB_RUN_COUNT := $(shell $(call tb_json,print(len(d["bench"]["plusargs"]))))
TB_RUNS := $(shell seq 0 $$(($(TB_RUN_COUNT) - 1)))

# one run: RUN=index into the JSON's plusargs, or PLUSARGS="+test=... +seed=..."
TB_PLUSARGS_OF := $(call tb_json,print(d["bench"]["plusargs"][int(sys.argv[1])]))
RUN ?= 0
PLUSARGS ?= $(shell $(TB_PLUSARGS_OF) $(RUN))

.PHONY: sim sim-build sim-run sim-four-state sim-four-state-run

# Verilator, as sign-off builds it
$(TB_BUILD)/verilator/erc_tb: $(TB_SOURCES) $(TB_DESIGN)
	@mkdir -p $(TB_BUILD)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module erc_tb \
	  -Mdir $(TB_BUILD)/verilator -o erc_tb $(TB_SOURCES) > $(TB_BUILD)/verilator/build.log 2>&1 || \
	  { grep -E '%Error' $(TB_BUILD)/verilator/build.log; exit 1; }

sim-build: $(TB_BUILD)/verilator/erc_tb

sim-run: $(TB_BUILD)/verilator/erc_tb
	$(TB_BUILD)/verilator/erc_tb $(PLUSARGS) +period_ns=$(TB_PERIOD_NS)

# every run, each judged by its last line
sim: $(TB_BUILD)/verilator/erc_tb
	@mkdir -p $(TB_BUILD)/logs
	@passed=0; failed=0; \
	for index in $(TB_RUNS); do \
	  args=$$($(TB_PLUSARGS_OF) $$index); \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  log=$(TB_BUILD)/logs/$$name.log; \
	  start=$$(date +%s%N); \
	  $(TB_BUILD)/verilator/erc_tb $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); printf 'PASS %-70s %6d ms\n' "$$name" "$$milliseconds"; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL %-70s %6d ms  %s\n' "$$name" "$$milliseconds" "$$log"; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/     /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the simulator, from an argument file of sources and plusargs; a run passes on exit status 0
# and BENCH PASS, as a failed assertion of the design shows only in the status
$(TB_BUILD)/simulator/sources.f: $(TB_SOURCES) $(TB_DESIGN)
	@mkdir -p $(TB_BUILD)/simulator
	@printf '%s\n' $(TB_SOURCES) > $@

sim-four-state-run: $(TB_BUILD)/simulator/sources.f
	@printf '%s\n' $(PLUSARGS) +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/simulator/run.f
	$(call check_sim,erc_tb,$(TB_BUILD)/simulator/sources.f $(TB_BUILD)/simulator/run.f,)

sim-four-state: $(TB_BUILD)/simulator/sources.f
	@mkdir -p $(TB_BUILD)/logs
	@passed=0; failed=0; \
	for index in $(TB_RUNS); do \
	  args=$$($(TB_PLUSARGS_OF) $$index); \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  log=$(TB_BUILD)/logs/simulator-$$name.log; \
	  printf '%s\n' $$args +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/simulator/run$$index.f; \
	  $(call check_sim,erc_tb,$(TB_BUILD)/simulator/sources.f $(TB_BUILD)/simulator/run$$index.f,) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name  exit $$status  $$log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# unit testbench of the counter bank, one build per cache depth
BANK_TB_DEPTHS := 8 13 16 19 20 27 32
BANK_TB_RTL := rtl/lib/erc_clock_gate.sv rtl/lib/erc_rf_128x64.sv rtl/top/erc_bank.sv rtl/top/erc_bank_cache.sv \
  rtl/top/erc_bank_flow.sv rtl/top/erc_bank_free_queue.sv rtl/top/erc_bank_rmw.sv
BANK_TB_SOURCES := rtl/models/ICGx1_ASAP7_75t_L.sv rtl/models/fakeregfile_128x64.sv $(BANK_TB_RTL) tb/unit/erc_bank_tb.sv
BANK_TB_SEED ?= 1

.PHONY: sim-bank lint-bank

$(TB_BUILD)/bank/depth%/erc_bank_tb: $(BANK_TB_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module erc_bank_tb \
	  -GCACHE_DEPTH=$* -Mdir $(@D) -o erc_bank_tb $(BANK_TB_SOURCES) > $(@D)/build.log 2>&1 || \
	  { grep -E '%Error' $(@D)/build.log; exit 1; }

# every depth, each judged by its last line
sim-bank: $(foreach depth,$(BANK_TB_DEPTHS),$(TB_BUILD)/bank/depth$(depth)/erc_bank_tb)
	@passed=0; failed=0; \
	for depth in $(BANK_TB_DEPTHS); do \
	  log=$(TB_BUILD)/bank/depth$$depth/run.log; \
	  $(TB_BUILD)/bank/depth$$depth/erc_bank_tb +seed=$(BANK_TB_SEED) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "PASS bank depth $$depth"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL bank depth $$depth  $$log"; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/     /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the bank's RTL with every warning, at each depth
lint-bank:
	@for depth in $(BANK_TB_DEPTHS); do \
	  $(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME --top-module erc_bank -GCACHE_DEPTH=$$depth \
	    rtl/models/ICGx1_ASAP7_75t_L.sv rtl/models/fakeregfile_128x64.sv $(BANK_TB_RTL) || exit 1; \
	  echo "lint clean at depth $$depth"; \
	done

# the bank's unit testbench in the simulator, four-state, at every depth
$(TB_BUILD)/bank/simulator/sources.f: $(BANK_TB_SOURCES)
	@mkdir -p $(@D)
	@printf '%s\n' $(BANK_TB_SOURCES) > $@

.PHONY: sim-bank-four-state

sim-bank-four-state: $(TB_BUILD)/bank/simulator/sources.f
	@passed=0; failed=0; \
	printf '%s\n' +seed=$(BANK_TB_SEED) > $(TB_BUILD)/bank/simulator/run.f; \
	for depth in $(BANK_TB_DEPTHS); do \
	  log=$(TB_BUILD)/bank/simulator/depth$$depth.log; \
	  $(call check_sim,erc_bank_tb,$(TB_BUILD)/bank/simulator/sources.f $(TB_BUILD)/bank/simulator/run.f,$(call check_sim_parameter,CACHE_DEPTH,$$depth)) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "PASS bank depth $$depth"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL bank depth $$depth  exit $$status  $$log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# unit testbench of the transmit-done port, every case at the smallest and largest decrement credits
TXD_UNIT_BUILD := $(TB_BUILD)/unit/erc_txd_port
TXD_UNIT_SOURCES := rtl/top/erc_txd_port.sv tb/unit/erc_txd_port_tb.sv
TXD_UNIT_CASES := withheld in_turn merge bound fair random reset
TXD_UNIT_CREDITS := 4 12

.PHONY: sim-txd-port

$(TXD_UNIT_BUILD)/erc_txd_port_tb: $(TXD_UNIT_SOURCES)
	@mkdir -p $(TXD_UNIT_BUILD)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module erc_txd_port_tb \
	  -Mdir $(TXD_UNIT_BUILD) -o erc_txd_port_tb $(TXD_UNIT_SOURCES) > $(TXD_UNIT_BUILD)/build.log 2>&1 || \
	  { grep -E '%Error' $(TXD_UNIT_BUILD)/build.log; exit 1; }

sim-txd-port: $(TXD_UNIT_BUILD)/erc_txd_port_tb
	@passed=0; failed=0; \
	for credits in $(TXD_UNIT_CREDITS); do \
	  for name in $(TXD_UNIT_CASES); do \
	    log=$(TXD_UNIT_BUILD)/$$name-$$credits.log; \
	    $(TXD_UNIT_BUILD)/erc_txd_port_tb +test=$$name +dec_credits=$$credits > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	      passed=$$((passed + 1)); printf 'PASS %-12s dec_credits %-3s\n' "$$name" "$$credits"; \
	    else \
	      failed=$$((failed + 1)); printf 'FAIL %-12s dec_credits %-3s %s\n' "$$name" "$$credits" "$$log"; \
	    fi; \
	    grep '^FIGURE' $$log | sed 's/^/     /'; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
