export DESIGN_NAME = erc_slice
export PLATFORM = asap7

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
