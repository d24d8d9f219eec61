TOP_BUILD := $(BUILD)/top
TOP_SYNTH_NETLIST ?= $(TOP_BUILD)/synth.v
TOP_SDC ?= constraints/erc_top_func.sdc
TOP_WORK := $(ROOT)/$(TOP_BUILD)/flow
TOP_RESULTS := $(TOP_WORK)/results/asap7/erc_top/base
TOP_REPORTS := $(TOP_BUILD)/reports

# The stock flow takes the netlist and constraints as if it had made them.
# Marking them old keeps it from making them again, and a new netlist
# removes the synthesized database, so every later stage runs again.
TOP_FLOW_MAKE = $(FLOW_MAKE) DESIGN_CONFIG=$(ROOT)/flow/top/config.mk WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(THREADS) TOP_SYNTH_NETLIST=$(abspath $(TOP_SYNTH_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# A stage's database, its DEF, timing and region figures, and pictures. The
# pictures run under the stock flow for its LEF list, which adds -no_splash.
# A fourth argument names another results folder.
define top_stage_views
cp $(or $(4),$(TOP_RESULTS))/$(1).odb $(TOP_BUILD)/$(2).odb
mkdir -p $(TOP_REPORTS)
STAGE_ODB=$(TOP_BUILD)/$(2).odb STAGE_DEF=$(TOP_BUILD)/$(2).def STAGE_REPORT=$(TOP_REPORTS)/$(2) STAGE_TREE=$(3) \
  $(TOP_FLOW_MAKE) run RUN_SCRIPT=$(ROOT)/flow/top/stage_report.tcl > $(TOP_REPORTS)/$(2).log 2>&1 \
  || { tail -n 20 $(TOP_REPORTS)/$(2).log; exit 1; }
grep -E '^(worst|tns|cells|region|failing|clock )' $(TOP_REPORTS)/$(2).log
PICTURE_DEF=$(TOP_BUILD)/$(2).def PICTURE_OUT=$(ROOT)/$(TOP_REPORTS)/$(2) \
  $(TOP_FLOW_MAKE) run RUN_SCRIPT=$(ROOT)/flow/top/picture.tcl OPENROAD_CMD='$(filter-out -no_splash,$(PICTURE))' \
  > $(TOP_REPORTS)/$(2)_picture.log 2>&1 \
  || { tail -n 20 $(TOP_REPORTS)/$(2)_picture.log; exit 1; }
endef

.PHONY: top-synth top-floorplan top-place top-cts top-route top-gds top-eco top

top-synth: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: tools/synth.tcl $(TOP_SDC) $(wildcard rtl/*/*.sv)
	@mkdir -p $(TOP_BUILD)/synth
	$(SYNTH) tools/synth.tcl erc_top $(TOP_BUILD)/synth $(THREADS) > $(TOP_BUILD)/synth/synth.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/synth/synth.log; exit 1; }
	cp $(TOP_BUILD)/synth/erc_top.v $@

# Copied whenever the content differs, so that naming another netlist on
# the command line also starts the layout again.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_SYNTH_NETLIST) top-always
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@ && rm -f $(TOP_RESULTS)/1_synth.odb; }

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC) flow/top/flow.sdc top-always
	@mkdir -p $(@D)
	@cat $(TOP_SDC) flow/top/flow.sdc | cmp -s - $@ || \
	  { cat $(TOP_SDC) flow/top/flow.sdc > $@ && rm -f $(TOP_RESULTS)/1_synth.odb; }

.PHONY: top-always
top-always:

# the flow's own dependencies leave out hooks, so a changed script or
# setting starts the layout again from the floorplan
$(TOP_RESULTS)/scripts.stamp: $(wildcard flow/top/*.tcl) flow/top/config.mk
	@mkdir -p $(@D)
	rm -f $(TOP_RESULTS)/2_1_floorplan.odb
	touch $@

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_RESULTS)/scripts.stamp
	$(TOP_FLOW_MAKE) floorplan
	$(call top_stage_views,2_floorplan,floorplan,0)

top-place: top-floorplan
	$(TOP_FLOW_MAKE) place
	$(call top_stage_views,3_place,placed,0)

top-cts: top-place
	$(TOP_FLOW_MAKE) cts
	$(call top_stage_views,4_cts,cts,1)

top-route: top-cts
	$(TOP_FLOW_MAKE) route
	$(call top_stage_views,5_route,routed,1)

top-gds: top-route
	$(TOP_FLOW_MAKE) finish
	$(call top_stage_views,6_final,finished,1)

# ECO round on the finished layout, as a variant of the stock flow whose
# fill stage is the repaired database. Its final report and GDS merge are
# the stock ones, and its database, DEF and GDS are what sign-off reads.
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/erc_top/eco

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef flow/top/eco.tcl flow/top/vt_recover.tcl flow/top/eco_hold.sdc \
    flow/top/config.mk $(TOP_SDC) flow/top/flow.sdc
	@mkdir -p $(@D) $(TOP_REPORTS)
	ECO_INPUT=$(TOP_RESULTS)/6_final.odb ECO_SPEF=$(TOP_RESULTS)/6_final.spef ECO_OUTPUT=$(@D)/eco.odb \
	  ECO_REPORT=$(ROOT)/$(TOP_REPORTS)/eco $(TOP_FLOW_MAKE) run RUN_SCRIPT=$(ROOT)/flow/top/eco.tcl \
	  > $(TOP_REPORTS)/eco.log 2>&1 || { tail -n 20 $(TOP_REPORTS)/eco.log; exit 1; }
	grep -E '^(eco|worst|tns)' $(TOP_REPORTS)/eco.log
	cp $(TOP_RESULTS)/6_final.sdc $(@D)/6_1_fill.sdc
	mv $(@D)/eco.odb $@

$(TOP_BUILD)/final.gds: $(TOP_ECO_RESULTS)/6_1_fill.odb flow/top/final.tcl
	rm -f $(TOP_ECO_RESULTS)/6_final.*
	$(TOP_FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds
	$(call top_stage_views,6_final,final,1,$(TOP_ECO_RESULTS))
	cp $(TOP_ECO_RESULTS)/6_final.gds $@

# a make of its own, which sees the finished layout that top-gds left; the
# sign-off's feed points follow the bump array over the final die
top-eco: top-gds
	$(MAKE) $(TOP_BUILD)/final.gds
	python3 scripts/bump_sources.py signoff/erc_top.toml --def $(TOP_BUILD)/final.def

top: top-eco

# failing paths of a stage's database, one line an endpoint (TOP_PATHS_STAGE=placed or cts; PATHS_SLACK
# in ps also lists endpoints below it that pass)
TOP_PATHS_STAGE ?= cts
PATHS_SLACK ?= 0
top-paths:
	mkdir -p $(TOP_BUILD)/paths
	PATHS_ODB=$(ROOT)/$(TOP_BUILD)/$(TOP_PATHS_STAGE).odb PATHS_TREE=$(if $(filter placed floorplan,$(TOP_PATHS_STAGE)),0,1) \
	  PATHS_OUT=$(ROOT)/$(TOP_BUILD)/paths/$(TOP_PATHS_STAGE).tsv PATHS_SLACK=$(PATHS_SLACK) \
	  $(TOP_FLOW_MAKE) run RUN_SCRIPT=$(ROOT)/scripts/path_classes.tcl RUN_LOG_NAME_STEM=paths_$(TOP_PATHS_STAGE)
