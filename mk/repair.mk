# Repair buffers of the top

.PHONY: repair-buffers

# Class the buffers and inverters that each layout stage of the top added,
# by cause and net group. It reads the stages that exist and builds none.
repair-buffers:
	python3 scripts/repair_buffers.py --build $(TOP) --tile-lef $(TILE)/views/ecr_tile.lef --out $(TOP)/repair_buffers.csv
