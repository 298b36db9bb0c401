# Release 1.3: clear on snapshot as a functional ECO on the routed top

.PHONY: eco1-source eco1-synth

ECO1 := $(BUILD)/ecr_top_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCH := eco/ecr_top_eco1.patch

# Apply the patch to a copy of the RTL and the bench, and write the copy's
# design description with its own file paths
$(ECO1_SRC)/design.json: $(RTL) $(wildcard tb/*) design.json $(ECO1_PATCH) scripts/eco_design.py
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	patch -s -p1 -d $(ECO1_SRC) < $(ECO1_PATCH)
	python3 scripts/eco_design.py --design design.json --source $(ECO1_SRC) --out $@

eco1-source: $(ECO1_SRC)/design.json

# Synthesize the patched copy with the frozen script and settings
$(ECO1)/synth/synth.inputs: $(RTL) $(ECO1_PATCH) tools/synth.tcl constraints/ecr_top.func.sdc $(TILE)/views/ecr_tile_SS.lib FORCE | $(ECO1_SRC)/design.json
	$(stamp)

$(ECO1)/synth/synth.v: RTL_DIR := $(ECO1_SRC)/rtl
$(ECO1)/synth/synth.v: $(ECO1)/synth/synth.inputs
	$(call synthesize,ecr_top,$(ECO1)/synth,$(TILE)/views/ecr_tile_SS.lib)

eco1-synth: $(ECO1)/synth/synth.v
