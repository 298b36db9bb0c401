# Repair buffers of the top

.PHONY: repair-buffers

# Class the buffers and inverters that each layout stage of the top added,
# by cause and net group. It reads the stages that exist and builds none.
# Build folder of the top, table, optional options.
count_repair_buffers = python3 scripts/repair_buffers.py --build $(1) --tile-lef $(TILE)/views/ecr_tile.lef --out $(2)$(if $(3), $(3))

repair-buffers:
	$(call count_repair_buffers,$(TOP),$(TOP)/repair_buffers.csv)

# Count the hold buffers that a path within 30 ps of its setup limit passes,
# on the routed top at the slow corner: build folder of the top, output folder
.PHONY: hold-on-setup
define find_hold_on_setup
	$(call timer_session,scripts/hold_on_setup.tcl,$(2).log,HOLD_NETLIST=$(1)/final.v HOLD_SPEF=$(1)/final.spef HOLD_TILE_LIBERTY=$(TILE)/views/ecr_tile_SS.lib HOLD_SDC=constraints/ecr_top.func.sdc HOLD_SETUP_PS=30 HOLD_OUT=$(2))
	tail -2 $(2).log
endef

hold-on-setup:
	$(call find_hold_on_setup,$(TOP),$(BUILD)/hold_on_setup)
