# Release 1.3: functional patch of the routed top

.PHONY: eco1-patch eco1-prove-patch eco1-prove-placed

ECO1_PATCH_JSON := $(ECO1)/patch.json
ECO1_PATCHED := $(ECO1)/patched_start.v

# Compare the routed 1.2 top with the patched synthesis and write the patch
# with the patched copy of the routed netlist
$(ECO1)/patch.inputs: $(TOP)/final.v $(ECO1)/synth/synth.v $(TILE)/views/ecr_tile_SS.lib scripts/eco_patch.py FORCE
	$(stamp)

$(ECO1_PATCH_JSON) $(ECO1_PATCHED) &: $(ECO1)/patch.inputs
	python3 scripts/eco_patch.py --start $(TOP)/final.v --target $(ECO1)/synth/synth.v \
		--tile-lib $(TILE)/views/ecr_tile_SS.lib --out $(ECO1_PATCH_JSON) --netlist-out $(ECO1_PATCHED) \
		> $(ECO1)/patch.log 2>&1 || { tail -20 $(ECO1)/patch.log; exit 1; }
	grep -vE '^  (changed|new|only)' $(ECO1)/patch.log

eco1-patch: $(ECO1_PATCH_JSON)

# Prove the patched routed netlist equal to the patched RTL, with the
# patched synthesis' stages as hints. The RTL folder is private to the proof,
# so that no prerequisite is built from the patched copy.
$(ECO1)/prove_patch.pass: private RTL_DIR := $(ECO1_SRC)/rtl
$(ECO1)/prove_patch.pass: $(ECO1_PATCHED)
	rm -f $@
	$(call prove_equivalence_top,$(ECO1_PATCHED),$(ECO1)/prove_patch,,,$(ECO1)/synth/stages)
	touch $@

eco1-prove-patch: $(ECO1)/prove_patch.pass

# Prove the placed ECO, new scan flops and clocks included, before it is routed
$(ECO1)/prove_placed.pass: private RTL_DIR := $(ECO1_SRC)/rtl
$(ECO1)/prove_placed.pass: $(ECO1)/placed.v
	rm -f $@
	$(call prove_equivalence_top,$(ECO1)/placed.v,$(ECO1)/prove_placed,,,$(ECO1)/synth/stages)
	touch $@

eco1-prove-placed: $(ECO1)/prove_placed.pass
