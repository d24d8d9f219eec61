# hand-off views of the ECO revision, made as the release's are, from the
# ECO's final databases, under build/eco/views

ECO_VIEWS := $(BUILD)/eco/views

.PHONY: eco-views eco-views-slice eco-views-top

eco-views: eco-views-slice eco-views-top

eco-views-slice eco-views-top: VIEWS := $(ECO_VIEWS)
eco-views-slice eco-views-top: VIEW_WORK := $(ECO_VIEWS)/work

eco-views-slice: $(ECO_SLICE)/final.gds
	$(call level_views,erc_slice,$(ECO_SLICE_MAKE),$(ECO_SLICE_RESULTS),SLICE,slice)

eco-views-top: $(ECO_TOP)/final.gds
	$(call level_views,erc_top,$(ECO_TOP_MAKE),$(ECO_TOP_RESULTS),TOP,top)
