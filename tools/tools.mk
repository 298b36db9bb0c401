# Tools of the flow and their command lines

# Pin the thread count of every run
THREADS := 8

# Versions, recorded with each stage's inputs
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

# Synthesis: TOP, output folder, optional Liberty view of the tile
define synthesize
	mkdir -p $(2)
	gatesyn tools/synth.tcl $(1) $(2) $(RTL_DIR) $(3) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|SEQ-011|^synthesis:' $(2)/synth.log
endef

# Layout stage: script, build folder, stage name, optional variables. The
# stage fails where a constraint matches nothing (the timer's not-found and
# empty-list warnings).
define layout_stage
	FLOW_BUILD=$(2) $(4) laypnr -threads $(THREADS) -exit $(1) > $(2)/$(3).log 2>&1 || { tail -30 $(2)/$(3).log; exit 1; }
	! grep -E '(WARNING|ERROR) STA-0(363|364|365|366|367|471)' $(2)/$(3).log
	grep -E '^(floorplan|scan|check|place):' $(2)/$(3).log || true
endef

# Layout picture: DEF, PNG, microns a pixel, optional LEF of a hardened block
define layout_picture
	PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_RESOLUTION=$(3) $(if $(4),PICTURE_LEF=$(4)) QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/common/picture.tcl > $(2).log 2>&1
endef

# Equivalence of a placed tile netlist with the RTL: netlist, work folder.
# The checker refuses symbolic links and inputs beside its job, so it runs in
# the real folder with its inputs one folder below. Scan outputs leave both
# sides, and scan_en is held at 0.
TILE_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach kind,SEQ_$(vt)_SS_nldm_220123.lib AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)))
define prove_equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	gatesyn ref --top ecr_tile $(foreach lib,$(TILE_LIBS),--lib $(lib)) -y $(RTL_DIR) --remove-port scan_out \
		-o $(2)/in/ref.v --findings $(2)/in/ref.findings $(RTL_DIR)/ecr_tile.sv > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	cp -r $(dir $(1))stages $(2)/in/stages
	python3 tools/eqcheck_prep.py --netlist $(1) --out $(2)/in/net.v --drop scan_out \
		--template tools/eqcheck_tile.yaml --job $(2)/job.yaml --lib $(TILE_LIBS)
	cd $$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef

# Simulation of a bench: file list, top module, seed
define simulate
	poppy sim -f $(1) --top $(2) --seed $(3)
endef

# Timer session: script, log, optional variables
define timer_session
	$(3) sta -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	! grep -E '(WARNING|ERROR) STA-0(363|364|365|366|367|471)' $(2)
endef
