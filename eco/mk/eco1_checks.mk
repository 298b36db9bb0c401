# Project checks of the release 1.3 top

.PHONY: eco1-checks eco1-scan-check eco1-four-state eco1-power-table eco1-gated-flops eco1-threshold-share \
	eco1-equivalence-top eco1-equivalence-tile eco1-views eco1-views-check eco1-repair-buffers \
	eco1-hold-on-setup eco1-flat-timing eco1-ir-summed eco1-record-bus eco1-tile-budgets

# Each check reads the ECO's layout in ECO1 and its sign-off run in
# ECO1_SIGNOFF as they stand, with the unchanged tile's, and writes only
# under ECO1_CHECKS or HANDOFF_ECO1. No rule names a layout file as a
# prerequisite, so none starts a layout stage, and each refuses a missing
# input. To try a check on another layout, set ECO1 and ECO1_SIGNOFF on the
# command line, and ECO1_SRC with ECO1 for the checks that read the patched
# RTL. The ECO's layout rules follow ECO1 too, so run nothing but these
# checks with ECO1 moved.
ECO1_CHECKS := $(BUILD)/eco1_checks
ECO1_SIGNOFF ?= $(BUILD)/signoff/ecr_top_eco1
TILE_SIGNOFF ?= $(BUILD)/signoff/ecr_tile
ECO1_SYNTH_STAGES ?= $(ECO1)/synth/stages
HANDOFF_ECO1 := $(BUILD)/handoff_eco1

# Stages of the ECO's layout after the release top's final database, and the
# name prefix of the patch's own cells
ECO1_LAYOUT_STAGES ?= eco1_place eco1_route
ECO1_CELL_PREFIX := eco1_

# Refuse to start on a missing input: files
define require_inputs
	@for input in $(1); do test -e $$input || { echo "$@: missing input $$input, which this target never builds"; exit 1; }; done
endef

# Scan shift through every chain of the routed top and the tiles
eco1-scan-check:
	$(call require_inputs,$(ECO1)/final.v $(ECO1)/clock_scan_chains.txt $(TILE)/final.v $(TILE)/scan_chains.txt)
	$(call shift_top_chains,$(ECO1),$(ECO1_CHECKS)/dft/top)

# Four-state reset of the patched RTL. The patched copy is built from the
# checkout's RTL and patch, and never from a layout.
eco1-four-state: private RTL_DIR := $(ECO1_SRC)/rtl
eco1-four-state: $(ECO1_SRC)/design.json
	$(call simulate_four_states,$(ECO1_CHECKS)/four_state)

# Power of the three runs on the ECO's netlist, with the patched design's
# file list
eco1-power-table: $(ECO1_SRC)/design.json
	$(call require_inputs,$(ECO1)/final.v $(ECO1)/final.def $(ECO1)/final.spef $(TILE)/final.v $(TILE)/final.spef \
		$(TILE)/views/ecr_tile.lef $(TILE)/views/ecr_tile_TT.lib)
	$(call price_power,$(ECO1_CHECKS)/power_table,$(ECO1),--design $(ECO1_SRC)/design.json)

# Gated flops and SLVT share over both levels
eco1-gated-flops:
	$(call require_inputs,$(ECO1)/final.v $(TILE)/final.v)
	$(call count_gated_flops,$(ECO1))

eco1-threshold-share:
	$(call require_inputs,$(ECO1)/final.v $(TILE)/final.v)
	$(call count_threshold_share,$(ECO1))

# Prove the routed ECO against the patched RTL, with the patched synthesis'
# stages as hints, and the unchanged tile against its RTL in the patched copy
eco1-equivalence-top: private RTL_DIR := $(ECO1_SRC)/rtl
eco1-equivalence-top: $(ECO1_SRC)/design.json
	$(call require_inputs,$(ECO1)/final.v $(ECO1_SYNTH_STAGES))
	$(call prove_equivalence_top,$(ECO1)/final.v,$(ECO1_CHECKS)/equivalence/top,,,$(ECO1_SYNTH_STAGES))

eco1-equivalence-tile: private RTL_DIR := $(ECO1_SRC)/rtl
eco1-equivalence-tile: $(ECO1_SRC)/design.json
	$(call require_inputs,$(TILE)/final.v $(TILE)/stages)
	$(call prove_equivalence,$(TILE)/final.v,$(ECO1_CHECKS)/equivalence/tile)

# Class the buffers and inverters of every stage from the release top's
# placement through the ECO's final database. The patch's own cells count as
# their own cause, and the ECO's repair cells by their names, as the release
# stages' do.
comma := ,
space := $() $()
ECO1_REPAIR_STAGES = $(subst $(space),$(comma),$(strip placed clock grt route eco final \
	$(foreach stage,$(ECO1_LAYOUT_STAGES),$(stage)=$(ECO1)/$(stage).def) eco1_final=$(ECO1)/final.def))

eco1-repair-buffers:
	$(call require_inputs,$(TOP)/synth.v $(foreach stage,placed clock grt route eco final,$(TOP)/$(stage).def) \
		$(foreach stage,$(ECO1_LAYOUT_STAGES) final,$(ECO1)/$(stage).def) $(TILE)/views/ecr_tile.lef)
	$(call count_repair_buffers,$(TOP),$(ECO1_CHECKS)/repair_buffers.csv,--stages $(ECO1_REPAIR_STAGES) --patch-prefix $(ECO1_CELL_PREFIX))

# Hold buffers on paths near their setup limit
eco1-hold-on-setup:
	$(call require_inputs,$(ECO1)/final.v $(ECO1)/final.spef $(TILE)/views/ecr_tile_SS.lib)
	$(call find_hold_on_setup,$(ECO1),$(ECO1_CHECKS)/hold_on_setup)

# Flat timing from the sign-off runs of the ECO and the tile
ECO1_FLAT_OPTIONS = --top-netlist $(ECO1_SIGNOFF)/layout/final.v --top-spef '$(ECO1_SIGNOFF)/parasitics/{corner}.spef' \
	--block ecr_tile $(TILE_SIGNOFF)/layout/final.v '$(TILE_SIGNOFF)/parasitics/{corner}.spef'

eco1-flat-timing:
	$(call require_inputs,$(foreach run,$(ECO1_SIGNOFF) $(TILE_SIGNOFF),$(run)/layout/final.v $(run)/parasitics/SS.spef $(run)/parasitics/FF.spef))
	$(call time_flat,$(ECO1_CHECKS)/flat_timing,$(ECO1_FLAT_OPTIONS))

# Summed drop from the ECO's power table and both sign-off runs. The power
# table is never started from here.
$(ECO1_CHECKS)/power_table/power_ratio.top.json:
	@echo "ir: no full-load power run in $(@D), so run make eco1-power-table first"; exit 1

eco1-ir-summed: $(ECO1_CHECKS)/power_table/power_ratio.top.json
	$(call require_inputs,$(ECO1)/final.def $(TILE)/final.def $(TILE)/views/ecr_tile.lef \
		$(ECO1_SIGNOFF)/report.json $(TILE_SIGNOFF)/report.json)
	python3 scripts/ir_summed.py $(call ir_arguments,$(ECO1_CHECKS)/power_table,$(ECO1),$(ECO1_SIGNOFF),$(TILE_SIGNOFF)) \
		--config signoff/ecr_top_eco1.toml --work $(ECO1_CHECKS)/ir

# Record bus and tile budgets, on the sign-off run's netlist and parasitics
# where they exist, else on the layout's own
ECO1_SIGNED_NETLIST = $(firstword $(wildcard $(ECO1_SIGNOFF)/layout/final.v) $(ECO1)/final.v)
eco1_signed_spef = $(firstword $(wildcard $(ECO1_SIGNOFF)/parasitics/$(1).spef) $(ECO1)/final.spef)

eco1-record-bus:
	$(call require_inputs,$(ECO1)/final.def $(ECO1_SIGNED_NETLIST) $(call eco1_signed_spef,SS) \
		$(TILE)/views/ecr_tile.lef $(TILE)/views/ecr_tile_SS.lib)
	$(call report_record_bus,$(ECO1_CHECKS)/record_bus,$(ECO1),$(ECO1_SIGNED_NETLIST),$(call eco1_signed_spef,SS))

eco1-tile-budgets: BUDGETS := $(ECO1_CHECKS)/tile_budgets
eco1-tile-budgets: BUDGET_NETLIST = $(ECO1_SIGNED_NETLIST)
eco1-tile-budgets: BUDGET_SPEF_SS = $(call eco1_signed_spef,SS)
eco1-tile-budgets: BUDGET_SPEF_FF = $(call eco1_signed_spef,FF)
eco1-tile-budgets:
	$(call require_inputs,$(BUDGET_NETLIST) $(BUDGET_SPEF_SS) $(BUDGET_SPEF_FF) $(BUDGET_TILE_LIB_SS) $(BUDGET_TILE_LIB_FF))
	$(check_tile_budgets)

# Hand-off views of the ECO'd top and the unchanged tile. Each level's views
# depend on a record of its final layout's content, which refuses a missing
# file, so that a changed layout writes them again and none is ever built
# from here. The recipes are the release's, with HANDOFF set to this folder.
$(HANDOFF_ECO1)/%: HANDOFF := $(HANDOFF_ECO1)

ECO1_TOP_LAYOUT = $(addprefix $(ECO1)/,final.odb final.spef final.gds clock_scan_chains.txt)
ECO1_TILE_LAYOUT = $(addprefix $(TILE)/,final.odb final.spef final.gds scan_chains.txt) $(addprefix $(TILE)/views/,$(TILE_VIEW_NAMES))

define record_layout
	$(call require_inputs,$(1))
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: $@ changed"; fi
endef

$(HANDOFF_ECO1)/ecr_top.layout: FORCE
	$(call record_layout,$(ECO1_TOP_LAYOUT))

$(HANDOFF_ECO1)/ecr_tile.layout: FORCE
	$(call record_layout,$(ECO1_TILE_LAYOUT))

ECO1_LEVELS := $(HANDOFF_ECO1)/ecr_top.layout $(HANDOFF_ECO1)/ecr_tile.layout

eco1-views: $(call level_views,ecr_tile,$(HANDOFF_ECO1)) $(call level_views,ecr_top,$(HANDOFF_ECO1))

# Copy each level's stream, scan chains and the tile's abstract and timing views
$(HANDOFF_ECO1)/ecr_top/ecr_top.gds: $(HANDOFF_ECO1)/ecr_top.layout
	@mkdir -p $(@D)
	cp $(ECO1)/final.gds $@

$(HANDOFF_ECO1)/ecr_top/ecr_top.scan_chains.txt: $(HANDOFF_ECO1)/ecr_top.layout
	@mkdir -p $(@D)
	cp $(ECO1)/clock_scan_chains.txt $@

$(HANDOFF_ECO1)/ecr_tile/ecr_tile.gds: $(HANDOFF_ECO1)/ecr_tile.layout
	@mkdir -p $(@D)
	cp $(TILE)/final.gds $@

$(HANDOFF_ECO1)/ecr_tile/ecr_tile.scan_chains.txt: $(HANDOFF_ECO1)/ecr_tile.layout
	@mkdir -p $(@D)
	cp $(TILE)/scan_chains.txt $@

$(addprefix $(HANDOFF_ECO1)/ecr_tile/,$(TILE_VIEW_NAMES)): $(HANDOFF_ECO1)/ecr_tile/%: $(HANDOFF_ECO1)/ecr_tile.layout
	@mkdir -p $(@D)
	cp $(TILE)/views/$* $@

# Write the stand-alone constraints of each mode and corner
$(HANDOFF_ECO1)/ecr_tile/ecr_tile.func.%.sdc: constraints/ecr_tile.func.sdc $(HANDOFF_ECO1)/ecr_tile.layout $(RESOLVE_INPUTS)
	$(call resolve_sdc,ecr_tile,func,$*,$(TILE))

$(HANDOFF_ECO1)/ecr_tile/ecr_tile.shift.%.sdc: constraints/ecr_tile.shift.sdc $(HANDOFF_ECO1)/ecr_tile.layout $(RESOLVE_INPUTS)
	$(call resolve_sdc,ecr_tile,shift,$*,$(TILE))

$(HANDOFF_ECO1)/ecr_top/ecr_top.func.%.sdc: constraints/ecr_top.func.sdc $(ECO1_LEVELS) $(RESOLVE_INPUTS)
	$(call resolve_sdc,ecr_top,func,$*,$(ECO1),TILE_VIEWS=$(TILE)/views)

$(HANDOFF_ECO1)/ecr_top/ecr_top.shift.%.sdc: constraints/ecr_top.shift.sdc $(ECO1_LEVELS) $(RESOLVE_INPUTS)
	$(call resolve_sdc,ecr_top,shift,$*,$(ECO1),TILE_VIEWS=$(TILE)/views)

# Write the top's abstract and timing views, and each level's netlists and
# parasitics
$(call top_views,$(HANDOFF_ECO1)) &: $(ECO1_LEVELS) flow/ecr_top/views.tcl flow/common/liberty.tcl flow/common/rc.tcl \
		constraints/ecr_top.func.sdc
	$(call write_top_views,$(ECO1))

$(call level_netlists,ecr_tile,$(HANDOFF_ECO1)) &: $(HANDOFF_ECO1)/ecr_tile.layout $(NETLIST_INPUTS)
	$(call write_netlists,ecr_tile,$(TILE))

$(call level_netlists,ecr_top,$(HANDOFF_ECO1)) &: $(ECO1_LEVELS) $(NETLIST_INPUTS)
	$(call write_netlists,ecr_top,$(ECO1),TILE_VIEWS=$(TILE)/views)

# Read every view back, and time each final database with the hand-off
# constraints against the original ones
eco1-views-check: HANDOFF := $(HANDOFF_ECO1)
eco1-views-check:
	$(call require_inputs,$(ECO1)/final.odb $(ECO1)/final.spef $(TILE)/final.odb $(TILE)/final.spef $(TILE)/views)
	$(call check_handoff,$(ECO1))

# Run every check, one at a time and in this order, since the summed drop
# reads the power table and the views check reads the views. Each check runs
# even where one before it failed, and any failure fails the target.
ECO1_CHECK_TARGETS := eco1-scan-check eco1-four-state eco1-power-table eco1-gated-flops eco1-threshold-share \
	eco1-equivalence-tile eco1-equivalence-top eco1-views eco1-views-check eco1-repair-buffers eco1-hold-on-setup \
	eco1-flat-timing eco1-ir-summed eco1-record-bus eco1-tile-budgets

eco1-checks:
	@failed=; for check in $(ECO1_CHECK_TARGETS); do \
		echo "eco1 checks: $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1 checks: FAIL:$$failed"; exit 1; fi; \
	echo "eco1 checks: PASS, $(words $(ECO1_CHECK_TARGETS)) checks"
