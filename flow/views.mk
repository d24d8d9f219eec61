# hand-off views of both levels, written from their final databases

VIEWS := $(BUILD)/views
VIEW_WORK := $(VIEWS)/work
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEWS_CHECK := python3 scripts/check_views.py

.PHONY: views views-slice views-top views-pin-table views-selftest

views: views-slice views-top

# A level is laid out only where its final database is missing. Otherwise
# the views are those of the database at hand.
$(SLICE_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory slice

$(TOP_ECO_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory top

# One level's views: $(1) the level, $(2) its flow's make command, $(3) its
# results folder, $(4) the prefix of its view script's variables, $(5) its
# flow folder. Each corner and each mode gets a session of its own.
define level_views
rm -rf $(VIEWS)/$(1) $(VIEW_WORK)/$(1)
mkdir -p $(VIEWS)/$(1) $(VIEW_WORK)/$(1)
grep -v set_driving_cell constraints/$(1)_func.sdc > $(VIEW_WORK)/$(1)/timing_view.sdc
for corner in $(VIEW_CORNERS); do \
  $(4)_VIEWS=$(ROOT)/$(VIEWS)/$(1) $(4)_VIEW_SDC=$(ROOT)/$(VIEW_WORK)/$(1)/timing_view.sdc \
    $(2) run RUN_SCRIPT=$(ROOT)/flow/$(5)/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
    > $(VIEW_WORK)/$(1)/$$corner.log 2>&1 || { tail -n 20 $(VIEW_WORK)/$(1)/$$corner.log; exit 1; }; \
done
for mode in $(VIEW_MODES); do \
  VIEW_SPEF=$(ROOT)/$(VIEWS)/$(1)/$(1)_slow.spef VIEW_MODE_SDC=$(ROOT)/constraints/$(1)_$$mode.sdc \
  VIEW_SDC_OUT=$(ROOT)/$(VIEWS)/$(1)/$(1)_$$mode.sdc \
    $(2) run RUN_SCRIPT=$(ROOT)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_$$mode CORNERS=slow \
    > $(VIEW_WORK)/$(1)/$$mode.log 2>&1 || { tail -n 20 $(VIEW_WORK)/$(1)/$$mode.log; exit 1; }; \
done
for kind in odb def gds v; do cp $(3)/6_final.$$kind $(VIEWS)/$(1)/$(1).$$kind || exit 1; done
grep -h '^arrival' $(addprefix $(VIEW_WORK)/$(1)/,$(addsuffix .log,$(VIEW_CORNERS)))
$(VIEWS_CHECK) $(VIEWS)/$(1) $(1) > $(VIEW_WORK)/$(1)/check.log; status=$$?; cat $(VIEW_WORK)/$(1)/check.log; exit $$status
endef

views-slice: $(SLICE_RESULTS)/6_final.odb
	$(call level_views,erc_slice,$(SLICE_FLOW_MAKE),$(SLICE_RESULTS),SLICE,slice)

# the top's final database is the ECO round's
views-top: $(TOP_ECO_RESULTS)/6_final.odb
	$(call level_views,erc_top,$(TOP_FLOW_MAKE) FLOW_VARIANT=eco,$(TOP_ECO_RESULTS),TOP,top)

# pin positions of the integration notes, from the LEF views
views-pin-table:
	python3 scripts/pin_table.py erc_top=$(VIEWS)/erc_top/erc_top.lef erc_slice=$(VIEWS)/erc_slice/erc_slice.lef \
	  > doc/integration_pins.inc

# the views check on damaged copies of the slice's views
views-selftest:
	python3 scripts/check_views_selftest.py $(VIEWS)/erc_slice erc_slice
