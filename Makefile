# Coverage recorder build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
RTL_DIR ?= rtl
TILE := $(BUILD)/ecr_tile
TOP := $(BUILD)/ecr_top

include tools/tools.mk

RTL := $(wildcard $(RTL_DIR)/*.sv)
COMMON := $(filter-out flow/common/picture.tcl,$(wildcard flow/common/*.tcl)) /opt/signoff/sdc.tcl

# Write a stage's input record, by content, and touch it only when it changes
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: all tile tile-place tile-clock tile-grt tile-route tile-final tile-views scan-check-tile scan-check-top gated-flops threshold-share flat-timing power-ratio ir-summed top-place top-clock top-grt top-route top-eco top-final top ci-flow floorplan-check floorplan-check-top test model early ci FORCE

all: tile-place

# Tile
$(TILE)/synth.inputs: $(RTL) tools/synth.tcl constraints/ecr_tile.func.sdc FORCE
	$(stamp)

$(TILE)/synth.v: $(TILE)/synth.inputs
	$(call synthesize,ecr_tile,$(TILE))

$(TILE)/floorplan.inputs: $(TILE)/synth.v $(COMMON) flow/ecr_tile/setup.tcl flow/ecr_tile/floorplan.tcl flow/ecr_tile/power.tcl constraints/ecr_tile.func.sdc FORCE
	$(stamp)

$(TILE)/floorplan.odb $(TILE)/floorplan.def &: $(TILE)/floorplan.inputs
	$(call layout_stage,flow/ecr_tile/floorplan.tcl,$(TILE),floorplan)

$(TILE)/placed.inputs: $(TILE)/floorplan.def $(COMMON) flow/ecr_tile/place.tcl constraints/ecr_tile.func.sdc FORCE
	$(stamp)

$(TILE)/placed.odb $(TILE)/placed.def $(TILE)/placed.v $(TILE)/scan_chains.txt &: $(TILE)/placed.inputs
	$(call layout_stage,flow/ecr_tile/place.tcl,$(TILE),place)

$(TILE)/placed.png: $(TILE)/placed.def flow/common/picture.tcl
	$(call layout_picture,$<,$@,0.05)

tile-place: $(TILE)/placed.def $(TILE)/placed.png

$(TILE)/clock.inputs: $(TILE)/placed.def $(COMMON) flow/ecr_tile/clock.tcl constraints/ecr_tile.func.sdc FORCE
	$(stamp)

$(TILE)/clock.odb $(TILE)/clock.def &: $(TILE)/clock.inputs
	$(call layout_stage,flow/ecr_tile/clock.tcl,$(TILE),clock)

tile-clock: $(TILE)/clock.def

$(TILE)/grt.inputs: $(TILE)/clock.def $(COMMON) flow/ecr_tile/grt.tcl constraints/ecr_tile.func.sdc FORCE
	$(stamp)

$(TILE)/grt.odb $(TILE)/grt.def &: $(TILE)/grt.inputs
	$(call layout_stage,flow/ecr_tile/grt.tcl,$(TILE),grt)

tile-grt: $(TILE)/grt.def

$(TILE)/route.inputs: $(TILE)/grt.def $(COMMON) flow/ecr_tile/route.tcl constraints/ecr_tile.func.sdc FORCE
	$(stamp)

$(TILE)/route.odb $(TILE)/route.def &: $(TILE)/route.inputs
	$(call layout_stage,flow/ecr_tile/route.tcl,$(TILE),route)

tile-route: $(TILE)/route.def

# Fill, final database, DEF, netlist and parasitics of the routed tile
$(TILE)/final.inputs: $(TILE)/route.def $(COMMON) flow/ecr_tile/final.tcl constraints/ecr_tile.func.sdc FORCE
	$(stamp)

$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef &: $(TILE)/final.inputs
	$(call layout_stage,flow/ecr_tile/final.tcl,$(TILE),final)

$(TILE)/final.gds: $(TILE)/final.def flow/common/stream.py
	klayout -zz -rd def_file=$< -rd top=ecr_tile -rd gds_file=$@ -r flow/common/stream.py > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep '^stream:' $@.log

$(TILE)/final.png: $(TILE)/final.def flow/common/picture.tcl
	$(call layout_picture,$<,$@,0.05)

tile-final: $(TILE)/final.def $(TILE)/final.gds $(TILE)/final.png

# Abstract and timing views of the routed tile for the top, one session a corner
$(TILE)/views.inputs: $(TILE)/final.def $(TILE)/final.spef $(COMMON) flow/ecr_tile/views.tcl constraints/ecr_tile.func.sdc FORCE
	$(stamp)

$(TILE)/views/ecr_tile.lef $(TILE)/views/ecr_tile_SS.lib $(TILE)/views/ecr_tile_TT.lib $(TILE)/views/ecr_tile_FF.lib &: $(TILE)/views.inputs
	$(call layout_stage,flow/ecr_tile/views.tcl,$(TILE),views,FLOW_CORNER=SS)
	$(call layout_stage,flow/ecr_tile/views.tcl,$(TILE),views_TT,FLOW_CORNER=TT)
	$(call layout_stage,flow/ecr_tile/views.tcl,$(TILE),views_FF,FLOW_CORNER=FF)

tile-views: $(TILE)/views/ecr_tile.lef $(TILE)/views/ecr_tile_SS.lib $(TILE)/views/ecr_tile_TT.lib $(TILE)/views/ecr_tile_FF.lib

# Tile through GDS and views
tile: tile-final tile-views

# Shift a pattern through every chain of the placed tile
scan-check-tile: $(TILE)/placed.v $(TILE)/scan_chains.txt
	python3 scripts/scan_shift.py --netlist $(TILE)/placed.v --top ecr_tile --chains $(TILE)/scan_chains.txt --work $(BUILD)/dft/tile

# Top

$(TOP)/synth.inputs: $(RTL) tools/synth.tcl constraints/ecr_top.func.sdc $(TILE)/views/ecr_tile_SS.lib FORCE
	$(stamp)

$(TOP)/synth.v: $(TOP)/synth.inputs
	$(call synthesize,ecr_top,$(TOP),$(TILE)/views/ecr_tile_SS.lib)

$(TOP)/floorplan.inputs: $(TOP)/synth.v $(COMMON) flow/ecr_top/setup.tcl tools/layout_hooks.tcl flow/ecr_top/floorplan.tcl flow/ecr_top/pins.txt flow/ecr_top/power.tcl constraints/ecr_top.func.sdc $(TILE)/views/ecr_tile.lef FORCE
	$(stamp)

$(TOP)/floorplan.odb $(TOP)/floorplan.def &: $(TOP)/floorplan.inputs
	$(call layout_stage,flow/ecr_top/floorplan.tcl,$(TOP),floorplan)

$(TOP)/placed.inputs: $(TOP)/floorplan.def $(COMMON) flow/ecr_top/place.tcl flow/ecr_top/record_bus.tcl constraints/ecr_top.func.sdc FORCE
	$(stamp)

$(TOP)/placed.odb $(TOP)/placed.def $(TOP)/placed.v $(TOP)/scan_chains.txt &: $(TOP)/placed.inputs
	$(call layout_stage,flow/ecr_top/place.tcl,$(TOP),place)

$(TOP)/placed.png: $(TOP)/placed.def flow/common/picture.tcl
	$(call layout_picture,$<,$@,0.15,$(TILE)/views/ecr_tile.lef)

top-place: $(TOP)/placed.def $(TOP)/placed.png

# Top clock tree, with the SRAM clock pins moved onto the register tree and
# the scan chains stitched again in clock order
TOP_STAGE := $(COMMON) tools/layout_hooks.tcl flow/ecr_top/libraries.tcl constraints/ecr_top.func.sdc $(TILE)/views/ecr_tile_SS.lib $(TILE)/views/ecr_tile_FF.lib

$(TOP)/clock.inputs: $(TOP)/placed.def $(TOP_STAGE) flow/ecr_top/clock.tcl flow/ecr_top/macro_clocks.tcl flow/ecr_top/record_bus.tcl FORCE
	$(stamp)

$(TOP)/clock.odb $(TOP)/clock.def $(TOP)/clock_scan_chains.txt &: $(TOP)/clock.inputs
	$(call layout_stage,flow/ecr_top/clock.tcl,$(TOP),clock)

top-clock: $(TOP)/clock.def

$(TOP)/grt.inputs: $(TOP)/clock.def $(TOP_STAGE) flow/ecr_top/grt.tcl flow/ecr_top/macro_clocks.tcl FORCE
	$(stamp)

$(TOP)/grt.odb $(TOP)/grt.def &: $(TOP)/grt.inputs
	$(call layout_stage,flow/ecr_top/grt.tcl,$(TOP),grt)

top-grt: $(TOP)/grt.def

$(TOP)/route.inputs: $(TOP)/grt.def $(TOP_STAGE) flow/ecr_top/route.tcl FORCE
	$(stamp)

$(TOP)/route.odb $(TOP)/route.def &: $(TOP)/route.inputs
	$(call layout_stage,flow/ecr_top/route.tcl,$(TOP),route)

top-route: $(TOP)/route.def

# Repair the last misses on the routed top's extracted wires, and reroute
# only the nets that the repair touched
$(TOP)/eco.inputs: $(TOP)/route.def $(TOP_STAGE) flow/ecr_top/eco.tcl FORCE
	$(stamp)

$(TOP)/eco.odb $(TOP)/eco.def &: $(TOP)/eco.inputs
	$(call layout_stage,flow/ecr_top/eco.tcl,$(TOP),eco)

top-eco: $(TOP)/eco.def

# Fill, final database, DEF, netlist and parasitics of the routed top
$(TOP)/final.inputs: $(TOP)/eco.def $(TOP_STAGE) flow/ecr_top/final.tcl FORCE
	$(stamp)

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/final.inputs
	$(call layout_stage,flow/ecr_top/final.tcl,$(TOP),final)

# Stream the top with the tiles' own layout merged and the SRAMs as black boxes
TOP_BLOCK_LEFS = $(TILE)/views/ecr_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

$(TOP)/final.gds: $(TOP)/final.def $(TILE)/final.gds flow/common/stream.py
	klayout -zz -rd def_file=$< -rd top=ecr_top -rd gds_file=$@ -rd 'block_lefs=$(TOP_BLOCK_LEFS)' \
		-rd block_gds=$(TILE)/final.gds -rd 'black_boxes=fakeram_256x128 fakeregfile_128x64' \
		-r flow/common/stream.py > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep '^stream:' $@.log

$(TOP)/final.png: $(TOP)/final.def flow/common/picture.tcl
	$(call layout_picture,$<,$@,0.15,$(TILE)/views/ecr_tile.lef)

top-final: $(TOP)/final.def $(TOP)/final.gds $(TOP)/final.png

# Top through GDS
top: top-final

# Write the bump feed points of the top grid for sign-off
signoff/ecr_top.bumps.toml: $(TOP)/floorplan.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $< --out $@

# Share of flops behind clock gates, and of SLVT cells, over both levels:
# build folder of the top
count_gated_flops = python3 scripts/gated_flops.py --top ecr_top $(1)/final.v $(TILE)/final.v
count_threshold_share = python3 scripts/threshold_share.py --top ecr_top $(1)/final.v $(TILE)/final.v

gated-flops: $(TOP)/final.v $(TILE)/final.v
	$(call count_gated_flops,$(TOP))

threshold-share: $(TOP)/final.v $(TILE)/final.v
	$(call count_threshold_share,$(TOP))

# Shift a pattern through every chain of the routed top, the tiles' included:
# build folder of the top, work folder
define shift_top_chains
	python3 scripts/scan_shift.py --netlist $(1)/final.v --top ecr_top --chains $(1)/clock_scan_chains.txt \
		--block ecr_tile=$(TILE)/final.v:$(TILE)/scan_chains.txt \
		--extra sim/fakeram_256x128.sv --extra sim/fakeregfile_128x64.sv --work $(2)
endef

scan-check-top: $(TOP)/final.v $(TOP)/clock_scan_chains.txt $(TILE)/final.v $(TILE)/scan_chains.txt
	$(call shift_top_chains,$(TOP),$(BUILD)/dft/top)

# Time both levels flat from the sign-off runs' netlists and parasitics, each
# mode at the slow and fast corners: output folder, optional options that
# name other sign-off runs
time_flat = python3 scripts/flat_timing.py --out $(1)$(if $(2), $(2))

flat-timing:
	$(call time_flat,$(BUILD)/flat_timing)

# Power of the three runs, and the summed drop of tile and top at 1.25 times
# full load, on the routed netlists (rules in mk/power.mk and mk/ir.mk)
power-ratio: power-table

ir-summed: $(BUILD)/power_table/power_ratio.top.json
	python3 scripts/ir_summed.py $(IR_ARGS) --work $(BUILD)/ir

# Hold the placed levels to the floorplan and scan targets
floorplan-check: $(TILE)/placed.def
	python3 scripts/check_floorplan.py --level ecr_tile --def $(TILE)/placed.def

floorplan-check-top: $(TOP)/placed.def
	python3 scripts/check_floorplan.py --level ecr_top --def $(TOP)/placed.def --lef $(TILE)/views/ecr_tile.lef

# Tile through placement, then its placed netlist against the RTL
ci-flow: $(TILE)/placed.v floorplan-check
	$(call prove_equivalence,$(TILE)/placed.v,$(TILE)/equivalence)

test:
	python3 -m pytest -q tests

# Run the protocol models, outside CI
model:
	bash model/murphi/run_models.sh

# Hold each level's constraints and taps to the limits before routing
early: $(TILE)/placed.def $(TOP)/synth.v
	signoff run signoff/ecr_tile.toml --early $(TILE)/placed.def --out $(BUILD)/ci/ecr_tile.early
	signoff run signoff/ecr_top.toml --early $(TOP)/synth.v --out $(BUILD)/ci/ecr_top.early

# Everything CI runs on a landing
ci:
	python3 -m pytest -q tests
	signoff run signoff/ecr_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/ecr_top.function
	signoff run signoff/ecr_tile.toml --only lock,design,bench --out $(BUILD)/ci/ecr_tile.function
	$(MAKE) ci-flow
	$(MAKE) early
	python3 scripts/bench_runs.py --work $(BUILD)/ci/snapshot_bench
	$(MAKE) register-bench rate-bench

# Shrink the routed top's picture for the README
doc/images/ecr_top_final.png: $(TOP)/final.png
	convert $< -resize 1400x $@

# Hand-off, report and bench targets, one file a topic
include $(sort $(wildcard mk/*.mk))
