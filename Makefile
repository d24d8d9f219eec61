# Alpena-ERC build. Every result is rebuilt from committed files into build/.

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build

include tools/tools.mk
-include tb/tb.mk
-include tb/unit/unit.mk
-include model/model.mk
-include flow/slice/flow.mk
-include flow/top/flow.mk
-include flow/views.mk
-include scripts/checks.mk

.PHONY: all help
all: signoff

help:
	@echo "make sim         run the testbench"
	@echo "make sim-txd-port  run the transmit-done port's unit testbench"
	@echo "make sim-bank    run the counter bank's unit testbench at every cache depth"
	@echo "make sim-bank-four-state  the same in the four-state simulator"
	@echo "make sim-slice   run the slice's unit testbench"
	@echo "make sim-slice-four-state  the same in the four-state simulator"
	@echo "make sim-top-smoke  run the top's smoke testbench"
	@echo "make sim-units   run every unit testbench"
	@echo "make check-late-reads  check that each unit's read timing assertions catch a late read"
	@echo "make model       run the protocol models (outside CI)"
	@echo "make model-alternatives  check that the rejected pipeline variants fail"
	@echo "make slice       lay out erc_slice to GDS"
	@echo "make top         lay out erc_top to GDS"
	@echo "make views       hand-off views of both levels"
	@echo "make signoff     rebuild every level and sign it off"
