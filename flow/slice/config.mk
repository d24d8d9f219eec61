SLICE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SLICE_ROOT := $(abspath $(SLICE_FLOW)/../..)

# design
export DESIGN_NAME = erc_slice
export DESIGN_NICKNAME = erc_slice
export PLATFORM = asap7

# synthesis: the netlist comes from the project's own synthesis step
export SYNTH_NETLIST_FILES = $(SLICE_ROOT)/build/slice/synth/erc_slice.v
export SDC_FILE = $(SLICE_ROOT)/constraints/erc_slice_func.sdc
export SLICE_SDC = $(SDC_FILE)
export SLICE_FLOW_SDC = $(SLICE_FLOW)/flow.sdc

# libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
# typical, for the hand-off view alone
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The platform sets this list after the design's settings, so it is
# overridden. DFFHQx4 and DFFLQx4 have no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# floorplan
export SLICE_UTILIZATION = 54
# placed cell area over the synthesized, as the first placed run measured it
export SLICE_CELL_GROWTH = 1.30
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = 1.5 1.5
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW)/pins.tcl

# routing layers, M1 to M5 for every partition
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW)/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/scan.tcl
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree: the constraints are sourced again once the tree is built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN = 14
export SETUP_SLACK_MARGIN = 0
