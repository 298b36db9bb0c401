# Record broadcast wiring and edge rate

.PHONY: record-bus

# Report the record bus of the routed top: its repeaters and wiring from the
# DEF, then its slew and arrival at the tile pins at the slow corner. It reads
# the sign-off run's netlist and parasitics where they exist, else the
# layout's own, and builds nothing.
RECORD := $(BUILD)/record_bus
RECORD_NETLIST = $(firstword $(wildcard $(BUILD)/signoff/ecr_top/layout/final.v) $(TOP)/final.v)
RECORD_SPEF = $(firstword $(wildcard $(BUILD)/signoff/ecr_top/parasitics/SS.spef) $(TOP)/final.spef)

# Output folder, build folder of the top, netlist and slow parasitics
define report_record_bus
	mkdir -p $(1)
	python3 scripts/record_bus.py --def $(2)/final.def --tile-lef $(TILE)/views/ecr_tile.lef \
		--out $(1)/record_bus.csv --farthest-pins $(1)/farthest_pins.txt | tee $(1)/record_bus.log
	$(call timer_session,scripts/record_bus.tcl,$(1)/timing.log,RECORD_NETLIST=$(3) \
		RECORD_SPEF=$(4) RECORD_TILE_LIB=$(TILE)/views/ecr_tile_SS.lib \
		RECORD_SDC=constraints/ecr_top.func.sdc RECORD_TILE_SDC=constraints/ecr_tile.func.sdc \
		RECORD_FARTHEST=$(1)/farthest_pins.txt RECORD_OUT=$(1))
	grep '^record timing:' $(1)/timing.log
endef

record-bus:
	$(call report_record_bus,$(RECORD),$(TOP),$(RECORD_NETLIST),$(RECORD_SPEF))
