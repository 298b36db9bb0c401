# Tile port budgets at the routed top

.PHONY: tile-budgets

# Time the routed top on the sign-off run's netlist and parasitics where they
# exist, else on the layout's own, and hold every pin of every tile instance
# to the tile's budgets: the functional mode at every port, the shift mode at
# the scan ends, late arrivals at the slow corner and early ones at the fast
# corner. Each corner has a session of its own. It builds nothing.
BUDGETS := $(BUILD)/tile_budgets
BUDGET_DESIGN := ecr_top
BUDGET_TILE := ecr_tile
BUDGET_NETLIST = $(firstword $(wildcard $(BUILD)/signoff/ecr_top/layout/final.v) $(TOP)/final.v)
BUDGET_SPEF_SS = $(firstword $(wildcard $(BUILD)/signoff/ecr_top/parasitics/SS.spef) $(TOP)/final.spef)
BUDGET_SPEF_FF = $(firstword $(wildcard $(BUILD)/signoff/ecr_top/parasitics/FF.spef) $(TOP)/final.spef)
BUDGET_TILE_LIB_SS = $(TILE)/views/ecr_tile_SS.lib
BUDGET_TILE_LIB_FF = $(TILE)/views/ecr_tile_FF.lib
BUDGET_SDC_func = constraints/ecr_top.func.sdc
BUDGET_SDC_shift = constraints/ecr_top.shift.sdc
BUDGET_TILE_SDC_func = constraints/ecr_tile.func.sdc
BUDGET_TILE_SDC_shift = constraints/ecr_tile.shift.sdc
BUDGET_PORTS_func :=
BUDGET_PORTS_shift := scan_in scan_out

# One timer session: mode, corner, side
define budget_session
	$(call timer_session,scripts/tile_budgets.tcl,$(BUDGETS)/$(1)_$(2)_$(3).log,FLOW_HOME=$(BUDGETS)/kit FLOW_CORNER=$(2) \
		BUDGET_MODE=$(1) BUDGET_CORNER=$(2) BUDGET_SIDE=$(3) BUDGET_DESIGN=$(BUDGET_DESIGN) BUDGET_TILE=$(BUDGET_TILE) \
		BUDGET_NETLIST=$(BUDGET_NETLIST) BUDGET_SPEF=$(BUDGET_SPEF_$(2)) BUDGET_TILE_LIB=$(BUDGET_TILE_LIB_$(2)) \
		BUDGET_SDC=$(BUDGET_SDC_$(1)) BUDGET_TILE_SDC=$(BUDGET_TILE_SDC_$(1)) BUDGET_PORTS='$(BUDGET_PORTS_$(1))' \
		BUDGET_OUT=$(BUDGETS)/$(1)_$(2)_$(3).tsv)
	grep '^tile budgets:' $(BUDGETS)/$(1)_$(2)_$(3).log
endef

# Run every session and summarize them, from the BUDGET variables of the target
define check_tile_budgets
	rm -rf $(BUDGETS)
	mkdir -p $(BUDGETS)
	python3 scripts/tile_budgets.py kit --out $(BUDGETS)/kit
	$(call budget_session,func,SS,max)
	$(call budget_session,func,FF,min)
	$(call budget_session,shift,SS,max)
	$(call budget_session,shift,FF,min)
	python3 scripts/tile_budgets.py report --out $(BUDGETS)/tile_budgets.txt \
		$(foreach session,func_SS_max func_FF_min shift_SS_max shift_FF_min,$(BUDGETS)/$(session).tsv)
endef

tile-budgets:
	$(check_tile_budgets)
