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

# Libraries of the equivalence checks: standard cells, then the top's SRAMs
CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach kind,SEQ_$(vt)_SS_nldm_220123.lib AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)))
SRAM_LIBS = $(foreach macro,fakeram_256x128 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# Equivalence of a tile netlist with the RTL: netlist, work folder.
# The checker refuses symbolic links and inputs beside its job, so it runs in
# the real folder with its inputs one folder below. Scan outputs leave both
# sides, and scan_en is held at 0.
define prove_equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	gatesyn ref --top ecr_tile $(foreach lib,$(CELL_LIBS),--lib $(lib)) -y $(RTL_DIR) --remove-port scan_out \
		-o $(2)/in/ref.v --findings $(2)/in/ref.findings $(RTL_DIR)/ecr_tile.sv > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	cp -r $(dir $(1))stages $(2)/in/stages
	python3 tools/eqcheck_prep.py --netlist $(1) --out $(2)/in/net.v --drop scan_out \
		--template tools/eqcheck_tile.yaml --job $(2)/job.yaml --lib $(CELL_LIBS)
	cd $$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; \
		python3 $(CURDIR)/tools/eqcheck_prep.py --report report.json || exit 1; exit $$status
endef

# Equivalence of the routed top with the RTL: netlist, work folder, optional
# options of the netlist copy, expected exit status (0 unless given), folder
# of the synthesis stages (the one beside the netlist unless given). The
# tiles are black boxes and the SRAMs are Liberty cells without a function, so
# both are compared at their pins. Both clocks are listed, with the pulse rule
# off as the checker requires for several clocks. The synthesis stages guide
# the search only once each carries the tile's box module, so the copy gets it.
define prove_equivalence_top
	test -f $(1) || { echo "equivalence: no netlist $(1)"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)/in
	gatesyn ref --top ecr_top $(foreach lib,$(CELL_LIBS) $(SRAM_LIBS),--lib $(lib)) --blackbox ecr_tile -y $(RTL_DIR) \
		--remove-port scan_out -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(RTL_DIR)/ecr_top.sv > $(2)/ref.log 2>&1 \
		|| { tail -20 $(2)/ref.log; exit 1; }
	python3 tools/eqcheck_prep.py --netlist $(1) --out $(2)/in/net.v --drop scan_out $(3) \
		--stages $(or $(5),$(dir $(1))stages) --stages-out $(2)/in/stages --boxes $(2)/in/ref.v.boxes \
		--template tools/eqcheck_top.yaml --job $(2)/job.yaml --lib $(CELL_LIBS) $(SRAM_LIBS)
	cd $$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -3 eqcheck.log; \
		python3 $(CURDIR)/tools/eqcheck_prep.py --report report.json || exit 1; \
		echo "equivalence: exit $$status, expected $(or $(4),0)"; test $$status -eq $(or $(4),0)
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
