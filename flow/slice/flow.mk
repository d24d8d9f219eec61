SLICE_BUILD := $(ROOT)/build/slice
SLICE_SYNTH_NETLIST := $(SLICE_BUILD)/synth/erc_slice.v
SLICE_WORK := $(SLICE_BUILD)/flow
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/erc_slice/base
SLICE_SOURCES := $(wildcard rtl/lib/*.sv rtl/slice/*.sv)
SLICE_FLOW_INPUTS := $(SLICE_SYNTH_NETLIST) constraints/erc_slice_func.sdc flow/slice/flow.sdc flow/slice/config.mk \
  $(addprefix flow/slice/,floorplan.tcl pins.tcl pdn.tcl scan.tcl cts.tcl)

# The layout flow takes the netlist and constraints as its synthesis
# results (-o keeps it from remaking them), and starts again whenever one of
# its inputs changes.
SLICE_FLOW_MAKE = $(FLOW_MAKE) DESIGN_CONFIG=$(ROOT)/flow/slice/config.mk WORK_HOME=$(SLICE_WORK) \
  NUM_CORES=$(THREADS) -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

.PHONY: slice slice-synth slice-floorplan slice-place slice-cts slice-route slice-gds slice-views slice-ci slice-ci-equiv slice-pictures

slice-synth: $(SLICE_SYNTH_NETLIST)

$(SLICE_SYNTH_NETLIST): $(SLICE_SOURCES) tools/synth.tcl constraints/erc_slice_func.sdc
	mkdir -p $(SLICE_BUILD)/synth
	$(SYNTH) tools/synth.tcl erc_slice $(SLICE_BUILD)/synth $(THREADS) > $(SLICE_BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(SLICE_BUILD)/synth/synth.log; exit 1; }
	grep "^synthesis:" $(SLICE_BUILD)/synth/synth.log

$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_FLOW_INPUTS)
	rm -rf $(SLICE_WORK)
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_SYNTH_NETLIST) $@
	cat constraints/erc_slice_func.sdc flow/slice/flow.sdc > $(SLICE_RESULTS)/1_2_yosys.sdc

slice-floorplan: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW_MAKE) floorplan

slice-place: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW_MAKE) place
	$(SLICE_FLOW_MAKE) 3_place.odb.def
	cp $(SLICE_RESULTS)/3_place.odb.def $(SLICE_BUILD)/3_place.def

slice-cts: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW_MAKE) cts
	$(SLICE_FLOW_MAKE) 4_cts.odb.def
	cp $(SLICE_RESULTS)/4_cts.odb.def $(SLICE_BUILD)/4_cts.def

slice-route: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW_MAKE) route
	$(SLICE_FLOW_MAKE) 5_route.odb.def
	cp $(SLICE_RESULTS)/5_route.odb.def $(SLICE_BUILD)/5_route.def

slice-gds: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW_MAKE) finish
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_BUILD)/final.def
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_BUILD)/final.gds
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_BUILD)/final.v

# LEF and a timing view for each corner, for the top
# the slice to GDS with its views, which the top's layout reads
slice: slice-views

slice-views: slice-gds
	mkdir -p $(SLICE_BUILD)/views
	grep -v set_driving_cell constraints/erc_slice_func.sdc > $(SLICE_BUILD)/views/erc_slice.sdc
	for corner in slow fast typical; do \
	  SLICE_VIEWS=$(SLICE_BUILD)/views SLICE_VIEW_SDC=$(SLICE_BUILD)/views/erc_slice.sdc \
	    $(SLICE_FLOW_MAKE) run RUN_SCRIPT=$(ROOT)/flow/slice/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    || exit 1; \
	done

# continuous integration: a fresh run through global placement, then the
# placed design's checks
slice-ci: $(SLICE_SYNTH_NETLIST)
	rm -rf $(SLICE_WORK)
	$(MAKE) --no-print-directory $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW_MAKE) $(SLICE_RESULTS)/3_3_place_gp.odb
	STRICT_SCRIPT=$(ROOT)/flow/slice/check_placed.tcl SLICE_PLACED_DEF=$(SLICE_BUILD)/placed.def \
	  $(SLICE_FLOW_MAKE) $(PNR_STRICT_RUN) RUN_LOG_NAME_STEM=check_placed

# the placed netlist of that run against the RTL
slice-ci-equiv:
	$(EQUIV_RUN) erc_slice $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_BUILD)/synth $(SLICE_BUILD)/equiv

# pictures of the placed design: layout and estimated congestion
slice-pictures:
	PICTURE_DEF=$(SLICE_BUILD)/3_place.def PICTURE_OUT=$(SLICE_BUILD)/3_place $(PICTURE) flow/slice/picture.tcl

# failing paths of a stage's database, one line an endpoint (SLICE_PATHS_STAGE=3_place or 4_cts; PATHS_SLACK
# in ps also lists endpoints below it that pass)
SLICE_PATHS_STAGE ?= 4_cts
PATHS_SLACK ?= 0
slice-paths:
	mkdir -p $(SLICE_BUILD)/paths
	PATHS_ODB=$(SLICE_RESULTS)/$(SLICE_PATHS_STAGE).odb PATHS_TREE=$(if $(filter 3_%,$(SLICE_PATHS_STAGE)),0,1) \
	  PATHS_OUT=$(SLICE_BUILD)/paths/$(SLICE_PATHS_STAGE).tsv PATHS_SLACK=$(PATHS_SLACK) \
	  $(SLICE_FLOW_MAKE) run RUN_SCRIPT=$(ROOT)/scripts/path_classes.tcl RUN_LOG_NAME_STEM=paths_$(SLICE_PATHS_STAGE)
