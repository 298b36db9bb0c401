# Snapshot bench, register block bench and fault runs

.PHONY: snapshot-bench register-bench faults

# Run the snapshot bench on the RTL and on the top's netlists as they stand
snapshot-bench:
	python3 scripts/bench_runs.py --work $(BUILD)/benches/snapshot --netlist synth=$(TOP)/synth.v --netlist final=$(TOP)/final.v

REGISTERS ?= $(BUILD)/benches/registers
REGISTER_SOURCES = $(RTL_DIR)/ecr_sync.sv $(RTL_DIR)/ecr_apb_registers.sv tb/ecr_apb_registers_tb.sv

# Build the register block bench on RTL_DIR
$(REGISTERS)/obj/sim: $(REGISTER_SOURCES)
	@mkdir -p $(REGISTERS)
	@echo "register bench: building $@ from $(RTL_DIR)"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module ecr_apb_registers_tb \
		-j 4 --Mdir $(REGISTERS)/obj -o sim $(REGISTER_SOURCES) > $(REGISTERS)/build.log 2>&1 \
		|| { tail -20 $(REGISTERS)/build.log; echo "register bench: build failed ($(REGISTERS)/build.log)"; exit 1; }

# Run it, and fail unless the log passes
register-bench: $(REGISTERS)/obj/sim
	@echo "register bench: running $<"
	@$< > $(REGISTERS)/run.log 2>&1; status=$$?; \
	grep -E '^INFO .*trials' $(REGISTERS)/run.log; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(REGISTERS)/run.log && ! grep -q 'BENCH FAIL' $(REGISTERS)/run.log; then \
		echo "register bench: PASS ($(REGISTERS)/run.log)"; \
	else \
		grep 'BENCH FAIL' $(REGISTERS)/run.log | head -5; echo "register bench: FAIL ($(REGISTERS)/run.log)"; exit 1; \
	fi

# Take each mend out of a copy of the RTL and see its test fail: name, bench, test of the
# snapshot bench
FAULTS := ready:snapshot:reset_ready follow:snapshot:config_stream reset_order:registers:- reset_status:registers:-

faults:
	@for entry in $(FAULTS); do \
		fault=$${entry%%:*}; rest=$${entry#*:}; bench=$${rest%%:*}; test=$${rest#*:}; work=$(BUILD)/faults/$$fault; \
		rm -rf $$work && mkdir -p $$work && cp -r $(RTL_DIR) $$work/rtl || exit 1; \
		patch -s -p1 -d $$work < tests/cases/faults/$$fault.patch || { echo "faults: $$fault.patch does not apply to $(RTL_DIR)"; exit 1; }; \
		if [ $$bench = snapshot ]; then \
			python3 scripts/bench_runs.py --rtl-dir $$work/rtl --work $$work/bench --only +test=$$test > $$work/bench.log 2>&1; status=$$?; \
			ran=$$(grep -c "rtl  *+test=$$test *FAIL" $$work/bench.log); \
			grep -q 'unknown test' $$work/bench/rtl/*.log && ran=0; \
			label="+test=$$test"; \
		else \
			$(MAKE) --no-print-directory register-bench RTL_DIR=$$work/rtl REGISTERS=$$work/bench > $$work/bench.log 2>&1; status=$$?; \
			ran=$$(grep -c '^register bench: FAIL' $$work/bench.log); \
			label="the register bench"; \
		fi; \
		if [ $$status -eq 0 ]; then echo "faults: $$fault passed $$label, which does not catch it"; exit 1; fi; \
		[ $$ran -gt 0 ] || { tail -5 $$work/bench.log; echo "faults: $$fault did not run (log $$work/bench.log)"; exit 1; }; \
		echo "faults: $$fault fails $$label: $$(grep -h -m1 'BENCH FAIL' $$work/bench/*.log $$work/bench/rtl/*.log 2>/dev/null | head -1 | cut -c1-200)"; \
	done
	@echo "faults: PASS, every mend has a test that fails without it"
