# release 1.4: patched copies of the RTL and the testbench

# The committed design JSONs name these copies, so they stay in build/ even
# where BUILD points elsewhere.
ECO := build/eco
ECO_RTL := $(ECO)/rtl
ECO_TB := $(ECO)/tb
ECO_RTL_SOURCES := $(shell find rtl -type f)
ECO_TB_SOURCES := $(shell find tb -type f)

# The ECO's design JSONs are committed, since its sign-off configurations
# name them, and are written again whenever the release's JSONs change.
ECO_TOP_DESIGN := designs/erc_top_eco.json
ECO_SLICE_DESIGN := designs/erc_slice_eco.json
ECO_RELEASED_DESIGN := $(ECO)/erc_top_released_rtl.json
ECO_DESIGN_JSON := python3 eco/design_json.py

.PHONY: eco-patch eco-sim eco-sim-released

# A failed hunk removes the copy, so a half-patched tree is never used.
$(ECO)/rtl.stamp: eco/rtl.patch $(ECO_RTL_SOURCES)
	@mkdir -p $(ECO)
	rm -rf $(ECO_RTL) $@
	cp -r rtl $(ECO_RTL)
	patch -p1 -N -s --no-backup-if-mismatch -r - -d $(ECO) < eco/rtl.patch || { rm -rf $(ECO_RTL); exit 1; }
	touch $@

$(ECO)/tb.stamp: eco/tb.patch $(ECO_TB_SOURCES)
	@mkdir -p $(ECO)
	rm -rf $(ECO_TB) $@
	cp -r tb $(ECO_TB)
	patch -p1 -N -s --no-backup-if-mismatch -r - -d $(ECO) < eco/tb.patch || { rm -rf $(ECO_TB); exit 1; }
	touch $@

$(ECO_TOP_DESIGN): design.json eco/design_json.py
	$(ECO_DESIGN_JSON) design.json --rtl $(ECO_RTL) --tb $(ECO_TB) > $@.new && mv $@.new $@

$(ECO_SLICE_DESIGN): designs/erc_slice.json eco/design_json.py
	$(ECO_DESIGN_JSON) designs/erc_slice.json --rtl $(ECO_RTL) --tb $(ECO_TB) > $@.new && mv $@.new $@

$(ECO_RELEASED_DESIGN): design.json eco/design_json.py
	@mkdir -p $(ECO)
	$(ECO_DESIGN_JSON) design.json --tb $(ECO_TB) > $@.new && mv $@.new $@

eco-patch: $(ECO)/rtl.stamp $(ECO)/tb.stamp $(ECO_TOP_DESIGN) $(ECO_SLICE_DESIGN)

# patched testbench on the patched RTL, every run
ECO_MODELS := ICGx1_ASAP7_75t_L.sv fakeram_256x64.sv fakeregfile_128x64.sv
ECO_SIM = $(MAKE) --no-print-directory sim TB_DESIGN=$(1) TB_BUILD=$(2) \
  TB_MODELS="$(addprefix $(3)/models/,$(ECO_MODELS))" TB_MONITORS=$(ECO_TB)/erc_bus_monitor.sv

eco-sim: eco-patch
	$(call ECO_SIM,$(ECO_TOP_DESIGN),$(ECO)/sim,$(ECO_RTL))

# The released RTL sends up to 16 copies ahead of their credits, so the
# patched testbench must fail it on the 13th. The failing checks are listed.
eco-sim-released: $(ECO)/tb.stamp $(ECO_RELEASED_DESIGN)
	@$(call ECO_SIM,$(ECO_RELEASED_DESIGN),$(ECO)/sim_released,rtl); \
	status=$$?; \
	grep -m 1 -H 'outstanding, beyond' $(ECO)/sim_released/logs/*.log | sed 's/^/  /'; \
	exit $$status
