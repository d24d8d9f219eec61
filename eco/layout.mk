# ECO of the routed slice and the top's merge of it. The release's
# databases stay as the frozen flow builds them, and every ECO result lies
# under build/eco.

# the patched RTL, which eco/patch.mk copies and patches
ECO_SLICE_RTL := build/eco/rtl
ECO_REGISTERS := u_copy_port.credits*
ECO_LIBERTY := $(sort $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  $(foreach vt,LVT SLVT,INVBUF_$(vt)_SS_*.lib* SIMPLE_$(vt)_SS_*.lib* AO_$(vt)_SS_*.lib* OA_$(vt)_SS_*.lib* SEQ_$(vt)_SS_*.lib))))

ECO_SLICE := $(BUILD)/eco/slice
ECO_SLICE_WORK := $(ROOT)/$(ECO_SLICE)/flow
ECO_SLICE_RESULTS := $(ECO_SLICE_WORK)/results/asap7/erc_slice/base
ECO_SLICE_MAKE = $(FLOW_MAKE) DESIGN_CONFIG=$(ROOT)/flow/slice/config.mk WORK_HOME=$(ECO_SLICE_WORK) NUM_CORES=$(THREADS)

.PHONY: eco-slice-synth eco-slice-round eco-slice-final eco-slice eco-slice-views eco-slice-timing

# synthesis of the patched RTL, with the release's settings
eco-slice-synth: $(ECO_SLICE)/synth/erc_slice.v

$(ECO_SLICE)/synth/erc_slice.v: build/eco/rtl.stamp tools/synth.tcl constraints/erc_slice_func.sdc
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl erc_slice $(@D) $(THREADS) $(ECO_SLICE_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep "^synthesis:" $(@D)/synth.log

# the changed registers' cones, against the routed netlist
$(ECO_SLICE)/patch.tcl: $(ECO_SLICE)/synth/erc_slice.v $(SLICE_RESULTS)/6_final.odb eco/cones.py
	python3 eco/cones.py --routed $(SLICE_RESULTS)/6_final.v --synthesized $< --liberty $(ECO_LIBERTY) \
	  --registers '$(ECO_REGISTERS)' --out $@ > $(ECO_SLICE)/cones.log || { cat $(ECO_SLICE)/cones.log; exit 1; }
	cat $(ECO_SLICE)/cones.log

# the ECO round on the routed slice: cones in, dead gates out, the new
# cells placed and their nets routed
eco-slice-round: $(ECO_SLICE_RESULTS)/6_1_fill.odb

$(ECO_SLICE_RESULTS)/6_1_fill.odb: $(ECO_SLICE)/patch.tcl eco/slice_eco.tcl $(SLICE_RESULTS)/6_final.odb
	rm -rf $(ECO_SLICE_WORK)
	mkdir -p $(@D)
	ECO_INPUT=$(SLICE_RESULTS)/6_final.odb ECO_SPEF=$(SLICE_RESULTS)/6_final.spef ECO_PLAN=$(ROOT)/$< \
	  ECO_RESULTS=$(@D) ECO_OUTPUT=$(@D)/eco.odb ECO_REPORT=$(ROOT)/$(ECO_SLICE)/eco \
	  $(ECO_SLICE_MAKE) run RUN_SCRIPT=$(ROOT)/eco/slice_eco.tcl RUN_LOG_NAME_STEM=eco > $(ECO_SLICE)/eco.log 2>&1 \
	  || { tail -n 30 $(ECO_SLICE)/eco.log; exit 1; }
	grep '^eco' $(ECO_SLICE)/eco.log
	cp $(SLICE_RESULTS)/6_final.sdc $(@D)/6_1_fill.sdc
	mv $(@D)/eco.odb $@

# extraction, DEF, netlist and GDS by the flow's own final steps
eco-slice-final: $(ECO_SLICE)/final.gds

$(ECO_SLICE)/final.gds: $(ECO_SLICE_RESULTS)/6_1_fill.odb
	rm -f $(ECO_SLICE_RESULTS)/6_final.*
	$(ECO_SLICE_MAKE) do-6_report do-gds > $(ECO_SLICE)/final.log 2>&1 || { tail -n 30 $(ECO_SLICE)/final.log; exit 1; }
	for kind in def v spef; do cp $(ECO_SLICE_RESULTS)/6_final.$$kind $(ECO_SLICE)/final.$$kind || exit 1; done
	cp $(ECO_SLICE_RESULTS)/6_final.gds $@

# LEF and a timing view for each corner, a session each, as the release's
eco-slice-views: $(ECO_SLICE)/final.gds
	mkdir -p $(ECO_SLICE)/views
	grep -v set_driving_cell constraints/erc_slice_func.sdc > $(ECO_SLICE)/views/erc_slice.sdc
	for corner in slow fast typical; do \
	  SLICE_VIEWS=$(ROOT)/$(ECO_SLICE)/views SLICE_VIEW_SDC=$(ROOT)/$(ECO_SLICE)/views/erc_slice.sdc \
	    $(ECO_SLICE_MAKE) run RUN_SCRIPT=$(ROOT)/flow/slice/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    > $(ECO_SLICE)/views/$$corner.log 2>&1 || { tail -n 20 $(ECO_SLICE)/views/$$corner.log; exit 1; }; \
	done
	grep -h '^arrival' $(ECO_SLICE)/views/*.log

eco-slice: eco-slice-views

# setup and hold of the release and of the ECO, each on its own extraction
eco-slice-timing: $(ECO_SLICE)/final.gds
	for stage in release eco; do \
	  if [ $$stage = release ]; then results=$(SLICE_RESULTS); else results=$(ECO_SLICE_RESULTS); fi; \
	  TIMING_DB=$$results/6_final.odb TIMING_SPEF=$$results/6_final.spef TIMING_LABEL=$$stage \
	    $(ECO_SLICE_MAKE) run RUN_SCRIPT=$(ROOT)/eco/timing.tcl RUN_LOG_NAME_STEM=timing_$$stage \
	    > $(ECO_SLICE)/timing_$$stage.log 2>&1 || { tail -n 20 $(ECO_SLICE)/timing_$$stage.log; exit 1; }; \
	done
	grep -h '^timing' $(ECO_SLICE)/timing_*.log

# The top's layout stays as the release's. Its final steps run again on the
# release's filled database, with the ECO'd slice's views and GDS: a new
# extraction and timing against the new slice views, and a new merge.
ECO_TOP := $(BUILD)/eco/top
ECO_TOP_WORK := $(ROOT)/$(ECO_TOP)/flow
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/asap7/erc_top/base
ECO_TOP_MAKE = $(FLOW_MAKE) DESIGN_CONFIG=$(ROOT)/flow/top/config.mk WORK_HOME=$(ECO_TOP_WORK) NUM_CORES=$(THREADS) \
  SLICE_VIEWS=$(ROOT)/$(ECO_SLICE)/views SLICE_GDS=$(ROOT)/$(ECO_SLICE)/final.gds

.PHONY: eco-top eco-top-timing eco

# the feed points follow the bump array over the final die, as the release's
eco-top: $(ECO_TOP)/final.gds
	python3 scripts/bump_sources.py signoff/erc_top_eco.toml --def $(ECO_TOP)/final.def

$(ECO_TOP)/final.gds: $(TOP_ECO_RESULTS)/6_final.odb $(ECO_SLICE)/final.gds $(ECO_SLICE)/views/erc_slice_slow.lib
	rm -rf $(ECO_TOP_WORK)
	mkdir -p $(ECO_TOP_RESULTS)
	cp $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_1_fill.sdc $(ECO_TOP_RESULTS)/
	$(ECO_TOP_MAKE) do-6_report do-gds > $(ECO_TOP)/final.log 2>&1 || { tail -n 30 $(ECO_TOP)/final.log; exit 1; }
	for kind in def v spef; do cp $(ECO_TOP_RESULTS)/6_final.$$kind $(ECO_TOP)/final.$$kind || exit 1; done
	cp $(ECO_TOP_RESULTS)/6_final.gds $@

$(ECO_SLICE)/views/erc_slice_slow.lib: $(ECO_SLICE)/final.gds
	$(MAKE) --no-print-directory eco-slice-views

# the top's timing on the ECO'd slice's views, as the release's stage report reads it
eco-top-timing: $(ECO_TOP)/final.gds
	mkdir -p $(ECO_TOP)/reports
	STAGE_ODB=$(ECO_TOP_RESULTS)/6_final.odb STAGE_DEF=$(ROOT)/$(ECO_TOP)/reports/final.def \
	  STAGE_REPORT=$(ROOT)/$(ECO_TOP)/reports/final STAGE_TREE=1 \
	  $(ECO_TOP_MAKE) run RUN_SCRIPT=$(ROOT)/flow/top/stage_report.tcl RUN_LOG_NAME_STEM=timing \
	  > $(ECO_TOP)/reports/final.log 2>&1 || { tail -n 20 $(ECO_TOP)/reports/final.log; exit 1; }
	grep -E '^(worst|tns|cells|failing)' $(ECO_TOP)/reports/final.log

eco: eco-slice eco-top
