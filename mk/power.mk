# Power of the full-load, idle and binning runs

.PHONY: power-table

# Simulate the three runs on the routed netlists and price them at the typical
# corner on extracted wires, with tiles, top cells and SRAMs apart. The target
# names no layout file as a prerequisite, so that it never starts a layout
# stage. The script refuses a missing input and reports whether the layout's
# recorded sources match the checkout. Work folder, build folder of the top,
# optional options.
define price_power
	python3 scripts/power_ratio.py --level top --work $(1) \
		--tile-netlist $(TILE)/final.v --tile-spef $(TILE)/final.spef \
		--top-netlist $(2)/final.v --top-def $(2)/final.def --top-spef $(2)/final.spef \
		--tile-lef $(TILE)/views/ecr_tile.lef --tile-liberty $(TILE)/views/ecr_tile_TT.lib \
		--layout-stages $(TILE) $(2)$(if $(3), $(3))
endef

power-table:
	$(call price_power,$(BUILD)/power_table,$(TOP))
