# Release 1.3: clear on snapshot as a functional ECO on the routed top

.PHONY: eco1-source eco1-synth

ECO1 ?= $(BUILD)/ecr_top_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCH := eco/ecr_top_eco1.patch

# Apply the patch to a copy of the RTL and the bench, and write the copy's
# design description with its own file paths
$(ECO1_SRC)/design.json: $(RTL) $(wildcard tb/*) design.json $(ECO1_PATCH) scripts/eco_design.py
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	patch -s -p1 -d $(ECO1_SRC) < $(ECO1_PATCH)
	python3 scripts/eco_design.py --design design.json --source $(ECO1_SRC) --out $@

eco1-source: $(ECO1_SRC)/design.json

# Synthesize the patched copy with the frozen script and settings
$(ECO1)/synth/synth.inputs: $(RTL) $(ECO1_PATCH) tools/synth.tcl constraints/ecr_top.func.sdc $(TILE)/views/ecr_tile_SS.lib FORCE | $(ECO1_SRC)/design.json
	$(stamp)

$(ECO1)/synth/synth.v: private RTL_DIR := $(ECO1_SRC)/rtl
$(ECO1)/synth/synth.v: $(ECO1)/synth/synth.inputs
	$(call synthesize,ecr_top,$(ECO1)/synth,$(TILE)/views/ecr_tile_SS.lib)

eco1-synth: $(ECO1)/synth/synth.v

.PHONY: eco1-bench eco1-faults

# Run the snapshot bench on the patched RTL, its synthesized netlist and the
# ECO's routed netlist
eco1-bench:
	python3 scripts/eco_bench.py --work $(BUILD)/eco1_checks/bench \
		--netlist synth=$(ECO1)/synth/synth.v --netlist final=$(ECO1)/final.v

# Take out each of the fixes E1 to E3 in a copy and see its test fail
ECO1_FAULTS := e1:apb_reset_parity e2:core_reset_first_cycle e3:join

eco1-faults: $(ECO1_SRC)/design.json
	@for entry in $(ECO1_FAULTS); do \
		fault=$${entry%%:*}; test=$${entry#*:}; work=$(BUILD)/eco1_checks/faults/$$fault; \
		rm -rf $$work && mkdir -p $$work && cp -r $(ECO1_SRC) $$work/src || exit 1; \
		patch -s -p1 -d $$work/src < tests/cases/eco1_faults/$$fault.patch || exit 1; \
		python3 scripts/eco_design.py --design design.json --source $$work/src --out $$work/src/design.json > /dev/null || exit 1; \
		if python3 scripts/eco_bench.py --design $$work/src/design.json --work $$work/bench --only +test=$$test > $$work/bench.log 2>&1; then \
			echo "eco1 faults: $$fault passed +test=$$test, the test does not catch it"; exit 1; \
		fi; \
		grep -q "rtl  *+test=$$test *FAIL" $$work/bench.log || { echo "eco1 faults: $$fault did not run (log $$work/bench.log)"; exit 1; }; \
		echo "eco1 faults: $$fault fails +test=$$test: $$(grep -m1 'BENCH FAIL' $$work/bench/rtl/*.log | cut -c1-160)"; \
	done
	@echo "eco1 faults: PASS, every fix has a test that fails without it"
