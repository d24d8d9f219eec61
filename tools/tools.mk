# tool commands, included by the Makefile

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# the layout flow runs the router's binary under the stock flow's makefile
FLOW_MAKE := $(MAKE) -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(shell command -v $(PNR))

THREADS := 4

# the stock flow's make arguments that run the layout script STRICT_SCRIPT
# strictly: see strict_run.tcl
PNR_STRICT_RUN = run RUN_SCRIPT=$(CURDIR)/tools/strict_run.tcl OR_ARGS=--no-guess

# equivalence of a placed database with the RTL, in functional mode
EQUIV_RUN := tclsh tools/equiv.tcl

# pictures of layouts, which the router's binary doesn't draw
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
