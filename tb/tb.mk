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
TB_SOURCES := $(TB_MODELS) $(TB_RTL) $(TB_BENCH)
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
