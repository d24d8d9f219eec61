# hand-off views of both levels: GDS, LEF, Liberty at each corner, netlist,
# parasitics and constraints

VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast

.PHONY: views views-slice views-top

views: views-slice views-top

views-slice: slice-views
	mkdir -p $(VIEWS)/erc_slice
	cp $(SLICE_RESULTS)/6_final.gds $(VIEWS)/erc_slice/erc_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(VIEWS)/erc_slice/erc_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(VIEWS)/erc_slice/erc_slice.spef
	cp $(SLICE_BUILD)/views/erc_slice.lef $(SLICE_BUILD)/views/erc_slice.sdc $(VIEWS)/erc_slice/
	for corner in $(VIEW_CORNERS); do cp $(SLICE_BUILD)/views/erc_slice_$$corner.lib $(VIEWS)/erc_slice/ || exit 1; done

views-top: top-gds
	mkdir -p $(VIEWS)/erc_top
	grep -v set_driving_cell constraints/erc_top_func.sdc > $(VIEWS)/erc_top/erc_top.sdc
	for corner in $(VIEW_CORNERS); do \
	  TOP_VIEWS=$(ROOT)/$(VIEWS)/erc_top TOP_VIEW_SDC=$(ROOT)/$(VIEWS)/erc_top/erc_top.sdc \
	    $(TOP_FLOW_MAKE) run RUN_SCRIPT=$(ROOT)/flow/top/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    || exit 1; \
	done
	cp $(TOP_RESULTS)/6_final.gds $(VIEWS)/erc_top/erc_top.gds
	cp $(TOP_RESULTS)/6_final.v $(VIEWS)/erc_top/erc_top.v
	cp $(TOP_RESULTS)/6_final.spef $(VIEWS)/erc_top/erc_top.spef
