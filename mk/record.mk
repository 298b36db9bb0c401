# Record broadcast wiring and edge rate

.PHONY: record-bus

# Report the record bus of the routed top: its repeaters and wiring from the
# DEF, then its slew and arrival at the tile pins at the slow corner. It reads
# the sign-off run's netlist and parasitics where they exist, else the
# layout's own, and builds nothing.
RECORD := $(BUILD)/record_bus
RECORD_NETLIST = $(firstword $(wildcard $(BUILD)/signoff/ecr_top/layout/final.v) $(TOP)/final.v)
RECORD_SPEF = $(firstword $(wildcard $(BUILD)/signoff/ecr_top/parasitics/SS.spef) $(TOP)/final.spef)

record-bus:
	mkdir -p $(RECORD)
	python3 scripts/record_bus.py --def $(TOP)/final.def --tile-lef $(TILE)/views/ecr_tile.lef \
		--out $(RECORD)/record_bus.csv --farthest-pins $(RECORD)/farthest_pins.txt | tee $(RECORD)/record_bus.log
	$(call timer_session,scripts/record_bus.tcl,$(RECORD)/timing.log,RECORD_NETLIST=$(RECORD_NETLIST) \
		RECORD_SPEF=$(RECORD_SPEF) RECORD_TILE_LIB=$(TILE)/views/ecr_tile_SS.lib \
		RECORD_SDC=constraints/ecr_top.func.sdc RECORD_TILE_SDC=constraints/ecr_tile.func.sdc \
		RECORD_FARTHEST=$(RECORD)/farthest_pins.txt RECORD_OUT=$(RECORD))
	grep '^record timing:' $(RECORD)/timing.log
