export DESIGN_NAME = erc_top
export PLATFORM = asap7

export ADDITIONAL_LEFS = $(dir $(DESIGN_CONFIG))erc_slice.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
