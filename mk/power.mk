# Power of the full-load, idle and binning runs

.PHONY: power-table

# Simulate the three runs on the routed netlists and price them at the typical
# corner on extracted wires, with tiles, top cells and SRAMs apart. The target
# names no layout file as a prerequisite, so that it never starts a layout
# stage. The script refuses a missing input and reports whether the layout's
# recorded sources match the checkout.
power-table:
	python3 scripts/power_ratio.py --level top --work $(BUILD)/power_table \
		--tile-netlist $(TILE)/final.v --tile-spef $(TILE)/final.spef \
		--top-netlist $(TOP)/final.v --top-def $(TOP)/final.def --top-spef $(TOP)/final.spef \
		--tile-lef $(TILE)/views/ecr_tile.lef --tile-liberty $(TILE)/views/ecr_tile_TT.lib \
		--layout-stages $(TILE) $(TOP)
