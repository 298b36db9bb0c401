# Repair buffers of the top

.PHONY: repair-buffers

# Class the buffers and inverters that each layout stage of the top added,
# by cause and net group. It reads the stages that exist and builds none.
repair-buffers:
	python3 scripts/repair_buffers.py --build $(TOP) --tile-lef $(TILE)/views/ecr_tile.lef --out $(TOP)/repair_buffers.csv

# Count the hold buffers that a path within 30 ps of its setup limit passes,
# on the routed top at the slow corner
.PHONY: hold-on-setup
hold-on-setup:
	$(call timer_session,scripts/hold_on_setup.tcl,$(BUILD)/hold_on_setup.log,HOLD_NETLIST=$(TOP)/final.v HOLD_SPEF=$(TOP)/final.spef HOLD_TILE_LIBERTY=$(TILE)/views/ecr_tile_SS.lib HOLD_SDC=constraints/ecr_top.func.sdc HOLD_SETUP_PS=30 HOLD_OUT=$(BUILD)/hold_on_setup)
	tail -2 $(BUILD)/hold_on_setup.log
