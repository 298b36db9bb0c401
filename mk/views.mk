# Hand-off views of both levels for chip integration

# The recipes' macros name the hand-off folder as HANDOFF, which the release
# 1.3 rules set for their own targets
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

# Name every view of a level: level, optional hand-off folder
level_views = $(addprefix $(or $(2),$(HANDOFF))/$(1)/,$(1).gds $(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib) \
	$(1).v $(1).pg.v $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1).$(mode).$(corner).sdc)) $(1).scan_chains.txt)

.PHONY: views views-check

# Fail where a session ended well but left a view unwritten or empty
define require_views
	@for view in $(1); do test -s $$view || { echo "views: $$view was not written"; exit 1; }; done
endef

views: $(call level_views,ecr_tile) $(call level_views,ecr_top)

# Copy each level's stream, which already holds the fill, and its scan chains
$(HANDOFF)/ecr_tile/ecr_tile.gds: $(TILE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ecr_top/ecr_top.gds: $(TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ecr_tile/ecr_tile.scan_chains.txt: $(TILE)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ecr_top/ecr_top.scan_chains.txt: $(TOP)/clock_scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Write the constraints of each mode and corner with the sign-off helper's
# mean-arrival references written out, so that they stand alone. The register
# nearest the mean arrival differs between corners, so a session of one mode
# and corner on the final database records what the helper returns there.
# Resolve one file: level, mode, corner, build folder of the level, optional
# variables.
RESOLVE_INPUTS := flow/handoff/resolve_sdc.tcl flow/handoff/arrivals.tcl scripts/resolve_sdc.py \
	flow/common/liberty.tcl flow/common/rc.tcl /opt/signoff/sdc.tcl

define resolve_sdc
	@mkdir -p $(@D) $(HANDOFF_LOGS)/$(1)
	$(call layout_stage,flow/handoff/resolve_sdc.tcl,$(HANDOFF_LOGS)/$(1),resolve_$(2)_$(3),FLOW_CORNER=$(3) RESOLVE_SDC=$< RESOLVE_DATABASE=$(4)/final.odb RESOLVE_SPEF=$(4)/final.spef RESOLVE_RECORD=$(HANDOFF_LOGS)/$(1)/resolve_$(2)_$(3).record $(5))
	grep '^resolve:' $(HANDOFF_LOGS)/$(1)/resolve_$(2)_$(3).log
	python3 scripts/resolve_sdc.py --sdc $< --corner $(3) --record $(HANDOFF_LOGS)/$(1)/resolve_$(2)_$(3).record --out $@
endef

$(HANDOFF)/ecr_tile/ecr_tile.func.%.sdc: constraints/ecr_tile.func.sdc $(TILE)/final.odb $(TILE)/final.spef $(RESOLVE_INPUTS)
	$(call resolve_sdc,ecr_tile,func,$*,$(TILE))

$(HANDOFF)/ecr_tile/ecr_tile.shift.%.sdc: constraints/ecr_tile.shift.sdc $(TILE)/final.odb $(TILE)/final.spef $(RESOLVE_INPUTS)
	$(call resolve_sdc,ecr_tile,shift,$*,$(TILE))

$(HANDOFF)/ecr_top/ecr_top.func.%.sdc: constraints/ecr_top.func.sdc $(TOP)/final.odb $(TOP)/final.spef $(TILE)/views/ecr_tile_%.lib $(RESOLVE_INPUTS)
	$(call resolve_sdc,ecr_top,func,$*,$(TOP),TILE_VIEWS=$(TILE)/views)

$(HANDOFF)/ecr_top/ecr_top.shift.%.sdc: constraints/ecr_top.shift.sdc $(TOP)/final.odb $(TOP)/final.spef $(TILE)/views/ecr_tile_%.lib $(RESOLVE_INPUTS)
	$(call resolve_sdc,ecr_top,shift,$*,$(TOP),TILE_VIEWS=$(TILE)/views)

# Copy the tile's abstract and timing views, which the top's flow reads. Each
# corner's view was written in a session of that corner alone, from the
# functional constraints without driving cells.
TILE_VIEW_NAMES := ecr_tile.lef $(foreach corner,$(VIEW_CORNERS),ecr_tile_$(corner).lib)

$(addprefix $(HANDOFF)/ecr_tile/,$(TILE_VIEW_NAMES)): $(HANDOFF)/ecr_tile/%: $(TILE)/views/%
	@mkdir -p $(@D)
	cp $< $@

# Write the top's abstract, and its timing view of each corner in a session
# of that corner alone: build folder of the top
top_views = $(1)/ecr_top/ecr_top.lef $(foreach corner,$(VIEW_CORNERS),$(1)/ecr_top/ecr_top_$(corner).lib)
top_view_variables = VIEWS_DIR=$(HANDOFF)/ecr_top VIEWS_DATABASE=$(1)/final.odb VIEWS_SPEF=$(1)/final.spef TILE_VIEWS=$(TILE)/views
TOP_VIEWS := $(call top_views,$(HANDOFF))

define write_top_views
	@mkdir -p $(HANDOFF_LOGS)/ecr_top
	$(call layout_stage,flow/ecr_top/views.tcl,$(HANDOFF_LOGS)/ecr_top,views_SS,FLOW_CORNER=SS $(call top_view_variables,$(1)))
	$(call layout_stage,flow/ecr_top/views.tcl,$(HANDOFF_LOGS)/ecr_top,views_TT,FLOW_CORNER=TT $(call top_view_variables,$(1)))
	$(call layout_stage,flow/ecr_top/views.tcl,$(HANDOFF_LOGS)/ecr_top,views_FF,FLOW_CORNER=FF $(call top_view_variables,$(1)))
	grep -h '^views:' $(HANDOFF_LOGS)/ecr_top/views_SS.log $(HANDOFF_LOGS)/ecr_top/views_TT.log $(HANDOFF_LOGS)/ecr_top/views_FF.log
	$(call require_views,$(call top_views,$(HANDOFF)))
endef

$(TOP_VIEWS) &: $(TOP)/final.odb $(TOP)/final.spef $(foreach corner,$(VIEW_CORNERS),$(TILE)/views/ecr_tile_$(corner).lib) \
		flow/ecr_top/views.tcl flow/common/liberty.tcl flow/common/rc.tcl constraints/ecr_top.func.sdc
	$(call write_top_views,$(TOP))

# Write each level's netlists and its parasitics of every corner from the
# final database: level, build folder of the level, optional variables
level_netlists = $(addprefix $(or $(2),$(HANDOFF))/$(1)/,$(1).v $(1).pg.v $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).spef))
NETLIST_INPUTS := flow/handoff/netlists.tcl flow/common/liberty.tcl flow/common/rc.tcl

define write_netlists
	@mkdir -p $(HANDOFF_LOGS)/$(1)
	$(call layout_stage,flow/handoff/netlists.tcl,$(HANDOFF_LOGS)/$(1),netlists,VIEWS_LEVEL=$(1) VIEWS_DIR=$(HANDOFF)/$(1) VIEWS_DATABASE=$(2)/final.odb$(if $(3), $(3)))
	grep '^views:' $(HANDOFF_LOGS)/$(1)/netlists.log
	$(call require_views,$(call level_netlists,$(1)))
endef

$(call level_netlists,ecr_tile) &: $(TILE)/final.odb $(NETLIST_INPUTS)
	$(call write_netlists,ecr_tile,$(TILE))

$(call level_netlists,ecr_top) &: $(TOP)/final.odb $(foreach corner,SS FF,$(TILE)/views/ecr_tile_$(corner).lib) $(NETLIST_INPUTS)
	$(call write_netlists,ecr_top,$(TOP),TILE_VIEWS=$(TILE)/views)

# Read one level's views back: level, variables that name the tile's views
# at the top. The router reads the abstract with the timing views, and each
# netlist with every corner's parasitics and one mode's constraints. The
# timer reads the timing views in a session of its own.
HANDOFF_CHECKS = $(HANDOFF_LOGS)/check

define read_back
	$(call layout_stage,flow/handoff/check_abstract.tcl,$(HANDOFF_CHECKS),$(1)_abstract,CHECK_LEVEL=$(1) CHECK_DIR=$(HANDOFF)/$(1) $(2))
	$(call timer_session,flow/handoff/check_liberty.tcl,$(HANDOFF_CHECKS)/$(1)_liberty.log,CHECK_LEVEL=$(1) CHECK_DIR=$(HANDOFF)/$(1))
	grep '^check:' $(HANDOFF_CHECKS)/$(1)_liberty.log
	$(call layout_stage,flow/handoff/check_netlist.tcl,$(HANDOFF_CHECKS),$(1)_func,CHECK_LEVEL=$(1) CHECK_DIR=$(HANDOFF)/$(1) CHECK_NETLIST=$(1).v CHECK_MODE=func $(2))
	$(call layout_stage,flow/handoff/check_netlist.tcl,$(HANDOFF_CHECKS),$(1)_shift,CHECK_LEVEL=$(1) CHECK_DIR=$(HANDOFF)/$(1) CHECK_NETLIST=$(1).pg.v CHECK_MODE=shift $(2))
endef

# Time a level's final database with the original constraints of one mode
# and corner and with their hand-off copy, each in a session of that corner
# alone: level, mode, corner, build folder of the level, optional variables.
# The session of the hand-off copy never sources the sign-off helper.
define compare_sdc
	$(call layout_stage,flow/handoff/check_sdc.tcl,$(HANDOFF_CHECKS),$(1)_$(2)_$(3)_original,FLOW_CORNER=$(3) CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_ROLE=original CHECK_SDC=constraints/$(1).$(2).sdc CHECK_DATABASE=$(4)/final.odb CHECK_SPEF=$(4)/final.spef $(5))
	$(call layout_stage,flow/handoff/check_sdc.tcl,$(HANDOFF_CHECKS),$(1)_$(2)_$(3)_resolved,FLOW_CORNER=$(3) CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_ROLE=resolved CHECK_SDC=$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc CHECK_DATABASE=$(4)/final.odb CHECK_SPEF=$(4)/final.spef $(5))
endef

define compare_level
	$(call compare_sdc,$(1),func,SS,$(2),$(3))
	$(call compare_sdc,$(1),func,TT,$(2),$(3))
	$(call compare_sdc,$(1),func,FF,$(2),$(3))
	$(call compare_sdc,$(1),shift,SS,$(2),$(3))
	$(call compare_sdc,$(1),shift,TT,$(2),$(3))
	$(call compare_sdc,$(1),shift,FF,$(2),$(3))
endef

SDC_PAIRS = $(foreach level,ecr_tile ecr_top,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	--pair $(HANDOFF_CHECKS)/$(level)_$(mode)_$(corner)_original.log $(HANDOFF_CHECKS)/$(level)_$(mode)_$(corner)_resolved.log)))

# Read every view back as it stands, so that a missing one fails. The top's
# sessions read the tile's hand-off abstract and timing views too. Last, the
# hand-off constraints must time each final database as the original ones
# do, to within 0.1 ps of every worst slack. Build folder of the top.
define check_handoff
	@mkdir -p $(HANDOFF_CHECKS)
	python3 scripts/check_views.py --level ecr_tile --dir $(HANDOFF)/ecr_tile
	python3 scripts/check_views.py --level ecr_top --dir $(HANDOFF)/ecr_top \
		--black-box fakeram_256x128 --black-box fakeregfile_128x64
	$(call read_back,ecr_tile)
	$(call read_back,ecr_top,CHECK_BLOCK_DIR=$(HANDOFF)/ecr_tile)
	$(call compare_level,ecr_tile,$(TILE))
	$(call compare_level,ecr_top,$(1),TILE_VIEWS=$(TILE)/views)
	python3 scripts/compare_slack.py $(SDC_PAIRS) | tee $(HANDOFF_CHECKS)/sdc_slack.txt
	@echo "views check: PASS"
endef

views-check:
	$(call check_handoff,$(TOP))
