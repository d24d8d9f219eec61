# tool commands, included by the Makefile

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# the layout flow runs the router's binary under the stock flow's makefile
FLOW_MAKE := $(MAKE) -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(shell command -v $(PNR))

THREADS ?= 4
