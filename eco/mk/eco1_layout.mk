# Release 1.3 layout: the patch placed, repaired and routed on release 1.2's routed top

.PHONY: eco1-place eco1-route eco1-final eco1-layout

# Run an ECO stage with the layout tool, print its summary lines and write
# its wall time to STAGE.time: script, stage name
define eco1_stage
	@mkdir -p $(ECO1) && date +%s.%N > $(ECO1)/$(2).time
	$(call layout_stage,$(1),$(ECO1),$(2))
	grep -E '^eco1: ([0-9]|setup|patch)' $(ECO1)/$(2).log
	$(call eco1_time,$(2))
endef

# Replace the start time in STAGE.time with the stage name and its seconds
define eco1_time
	@awk -v end=$$(date +%s.%N) '{printf "$(1) %.1f s\n", end - $$1}' $(ECO1)/$(1).time > $(ECO1)/$(1).time.new
	@mv $(ECO1)/$(1).time.new $(ECO1)/$(1).time && cat $(ECO1)/$(1).time
endef

# Apply the patch to release 1.2's routed top, place the new cells between
# locked start cells and stitch the new registers into the chains
$(ECO1)/eco1_place.inputs: $(ECO1)/patch.json $(TOP)/final.odb $(TOP)/clock_scan_chains.txt $(TOP_STAGE) flow/ecr_top/eco1_place.tcl FORCE
	$(stamp)

$(ECO1)/eco1_place.odb $(ECO1)/eco1_place.def $(ECO1)/placed.v $(ECO1)/clock_scan_chains.txt &: $(ECO1)/eco1_place.inputs
	$(call eco1_stage,flow/ecr_top/eco1_place.tcl,eco1_place)

eco1-place: $(ECO1)/eco1_place.def

# Repair the new paths and route the nets that the patch and the repair
# touched, timed on the start's parasitics until they are routed
$(ECO1)/eco1_route.inputs: $(ECO1)/eco1_place.def $(ECO1)/prove_placed.pass $(TOP)/final.spef $(TOP_STAGE) flow/ecr_top/eco1_route.tcl FORCE
	$(stamp)

$(ECO1)/eco1_route.odb $(ECO1)/eco1_route.def $(ECO1)/eco1_route.spef &: $(ECO1)/eco1_route.inputs
	$(call eco1_stage,flow/ecr_top/eco1_route.tcl,eco1_route)

eco1-route: $(ECO1)/eco1_route.def

# Fill, final database, DEF, netlist and parasitics, and a DEF of the new
# cells alone for a picture
$(ECO1)/eco1_final.inputs: $(ECO1)/eco1_route.def $(TOP_STAGE) flow/ecr_top/eco1_final.tcl FORCE
	$(stamp)

$(ECO1)/final.odb $(ECO1)/final.def $(ECO1)/final.v $(ECO1)/final.spef $(ECO1)/final_patch.def &: $(ECO1)/eco1_final.inputs
	$(call eco1_stage,flow/ecr_top/eco1_final.tcl,eco1_final)

# Stream the top as release 1.2's, with the tiles' own layout merged and the
# SRAMs as black boxes
$(ECO1)/final.gds: $(ECO1)/final.def $(TILE)/final.gds flow/common/stream.py
	@date +%s.%N > $(ECO1)/final.gds.time
	klayout -zz -rd def_file=$< -rd top=ecr_top -rd gds_file=$@ -rd 'block_lefs=$(TOP_BLOCK_LEFS)' \
		-rd block_gds=$(TILE)/final.gds -rd 'black_boxes=fakeram_256x128 fakeregfile_128x64' \
		-r flow/common/stream.py > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep '^stream:' $@.log
	$(call eco1_time,final.gds)

$(ECO1)/final.png: $(ECO1)/final.def flow/common/picture.tcl
	$(call layout_picture,$<,$@,0.15,$(TILE)/views/ecr_tile.lef)

# Picture of the patch's and the repair's cells alone, among the tiles and SRAMs
$(ECO1)/final_patch.png: $(ECO1)/final_patch.def flow/common/picture.tcl
	$(call layout_picture,$<,$@,0.15,$(TILE)/views/ecr_tile.lef)

# Mark the patch's cells and wires on the whole layout: the patch's DEF and
# its frame without the patch, both drawn without macros, give the mask
$(ECO1)/final_frame.def: $(ECO1)/final_patch.def scripts/eco_picture.py
	python3 scripts/eco_picture.py frame --def $< --out $@

$(ECO1)/final_patch_cells.png: $(ECO1)/final_patch.def flow/common/picture.tcl
	PICTURE_NO_MACROS=1 $(call layout_picture,$<,$@,0.15,$(TILE)/views/ecr_tile.lef)

$(ECO1)/final_frame.png: $(ECO1)/final_frame.def flow/common/picture.tcl
	PICTURE_NO_MACROS=1 $(call layout_picture,$<,$@,0.15,$(TILE)/views/ecr_tile.lef)

$(ECO1)/final_marked.png: $(ECO1)/final.png $(ECO1)/final_patch_cells.png $(ECO1)/final_frame.png scripts/eco_picture.py
	python3 scripts/eco_picture.py mark --layout $(ECO1)/final.png --patch $(ECO1)/final_patch_cells.png \
		--frame $(ECO1)/final_frame.png --out $@

eco1-final: $(ECO1)/final.def $(ECO1)/final.gds $(ECO1)/final.png $(ECO1)/final_patch.png $(ECO1)/final_marked.png

# Shrink the marked picture for the README
doc/images/ecr_top_eco1.png: $(ECO1)/final_marked.png
	convert $< -resize 1400x $@

# Whole ECO layout, with the wall time of each step from the routed start
# to the final stream
ECO1_TIMES = $(foreach step,eco1_place eco1_route eco1_final final.gds,$(ECO1)/$(step).time)

eco1-layout: eco1-final
	@cat $(ECO1_TIMES)
	@awk '{total += $$2} END {printf "eco1: %.1f s from the routed start to the final stream\n", total}' $(ECO1_TIMES)
