# Drop maps of the tile, the top and their sum

# Inputs of the summed drop, from the current layouts and sign-off runs: work
# folder of the power table, build folder of the top, sign-off runs of the top
# and the tile
ir_arguments = --power-work $(1) --tile-def $(TILE)/final.def --tile-lef $(TILE)/views/ecr_tile.lef \
	--top-def $(2)/final.def --signoff-tile $(4)/report.json \
	--signoff-top $(3)/report.json
IR_ARGS = $(call ir_arguments,$(BUILD)/power_table,$(TOP),$(BUILD)/signoff/ecr_top,$(BUILD)/signoff/ecr_tile)

.PHONY: ir-maps

# Refuse to start without the full-load power run. This rule never starts
# that run itself, because its prerequisites are layout stages.
$(BUILD)/power_table/power_ratio.top.json:
	@echo "ir: no full-load power run in $(@D), so run make power-table first"; exit 1

# Draw each rail's drop in the tile, the top and their sum at 1.25 times full
# load, and print the worst points beside the sign-off's figures
ir-maps: $(BUILD)/power_table/power_ratio.top.json
	python3 scripts/ir_summed.py $(IR_ARGS) --work $(BUILD)/ir --maps doc/images
