TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)

# design
export DESIGN_NAME = erc_top
export DESIGN_NICKNAME = erc_top
export PLATFORM = asap7

# synthesis: the netlist comes from the project's own synthesis step
export TOP_SYNTH_NETLIST ?= $(TOP_ROOT)/build/top/synth.v
export TOP_SDC ?= $(TOP_ROOT)/constraints/erc_top_func.sdc
export SYNTH_NETLIST_FILES = $(TOP_SYNTH_NETLIST)
export TOP_FLOW_SDC = $(TOP_FLOW)/flow.sdc
export SDC_FILE = $(TOP_SDC)

# the slice, hardened once, as a macro with its abstract and timing views
export SLICE_VIEWS ?= $(TOP_ROOT)/build/slice/views
export SLICE_LEF ?= $(SLICE_VIEWS)/erc_slice.lef
export SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/erc_slice_slow.lib
export SLICE_LIB_FAST ?= $(SLICE_VIEWS)/erc_slice_fast.lib
export SLICE_LIB_TYPICAL ?= $(SLICE_VIEWS)/erc_slice_typical.lib
export SLICE_GDS ?= $(TOP_ROOT)/build/slice/final.gds

# libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
REGFILE_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGFILE_LIB) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGFILE_LIB) $(SLICE_LIB_FAST)
# typical, for the hand-off view alone
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(REGFILE_LIB) $(SLICE_LIB_TYPICAL)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(SLICE_LEF)
export ADDITIONAL_LIBS = $(REGFILE_LIB) $(SLICE_LIB_SLOW)

# The platform sets this list after the design's settings, so it is
# overridden. DFFHQx4 and DFFLQx4 have no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# floorplan: the outline follows the slice's abstract and the banks' area
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# routing layers: the top to M7, M8 and M9 for power
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M7

# placement
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/port_places.tcl
export POST_RESIZE_TCL = $(TOP_FLOW)/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
# The timing-driven placer buffers at its own overflow steps, where scan_en
# and every path are timed on wires of a half-spread placement. Kept, those
# buffers were 19,826 cells. The placer now only weights nets by slack, and
# design and setup repair start from the settled placement.
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree: the register files join it afterwards, and the constraints are
# read again once it is built
export PRE_CTS_TCL = $(TOP_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Global route's estimates flagged 13,955 slew violations that the routed
# wires did not have (one), and its design repair then added 33,510 buffers
# and overflowed. The repair at global route is left to the ECO round,
# which times the extracted wires.
export SKIP_INCREMENTAL_REPAIR = 1
# On the routed top, the flow's extraction read hold at most 2.6 ps above
# sign-off at every register end within 10 ps of failing, so repair keeps
# 5 ps.
export HOLD_SLACK_MARGIN = 5
# Routed wires came out slower than the estimates: the first route left four
# pins up to 0.39 ns against the 0.32 ns limit, so repair aims 25% below it.
export SLEW_MARGIN = 25
export CAP_MARGIN = 10
# The flow's extraction read the worst setup ends of the routed top up to
# 2.5 ps above sign-off, though 11 ps below it on most ends near failing.
export SETUP_SLACK_MARGIN = 3

# routing: new cells from repair join their fences before each legalization
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/regions.tcl
# nets that the router leaves in violation are routed again on their own
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_repair.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final.tcl

# ECO round on the routed layout, which reads the layout's own extraction.
# Its slew came within 2% of sign-off's at the pins over the limit, but a
# net that it left 5% below the limit read 1.4% over at sign-off, so design
# repair there aims 10% below the limit.
export ECO_SLEW_MARGIN = 10
export ECO_PORT_BUFFER = BUFx2_ASAP7_75t_L
# Setup repair in the round aims 20 ps above zero: with the register file
# gates of release 2.0, legalizing and routing the repaired nets took a
# port path from +7.5 ps to -11.1 ps.
export ECO_SETUP_MARGIN = 20
# An SLVT cell goes back to LVT only where the path through it keeps 40 ps
# of setup slack, enough for the LVT cell's extra delay on a path of several
# swapped cells and the extraction of the rerouted nets.
export ECO_VT_MARGIN = 40

# GDS: the slice's layout is merged in, the register files have none
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*
