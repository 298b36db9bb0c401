# Pixel-test rate bench

.PHONY: rate-bench

RATE := $(BUILD)/benches/rate
RATE_TESTS := straddle aligned
RATE_SOURCES := sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv $(RTL) sim/ICGx1_ASAP7_75t_R.sv \
	tb/ecr_tb_pkg.sv tb/ecr_rate_tb.sv

# Build the bench on the RTL with the project's memory and clock gate models
$(RATE)/obj/sim: $(RATE_SOURCES)
	@mkdir -p $(RATE)
	@echo "rate bench: building $@"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module ecr_rate_tb \
		-j 4 --Mdir $(RATE)/obj -o sim -Itb $(RATE_SOURCES) > $(RATE)/build.log 2>&1 \
		|| { tail -20 $(RATE)/build.log; echo "rate bench: build failed ($(RATE)/build.log)"; exit 1; }

# Run both tests side by side, and fail unless each log passes and prints its figure
rate-bench: $(RATE)/obj/sim
	@for test in $(RATE_TESTS); do \
		echo "rate bench: running +test=$$test"; \
		$(RATE)/obj/sim +test=$$test > $(RATE)/$$test.log 2>&1 & \
	done; wait
	@failed=0; for test in $(RATE_TESTS); do \
		log=$(RATE)/$$test.log; \
		if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && grep -q "^FIGURE pixel_tests_per_cycle_$$test " $$log; then \
			echo "rate bench: +test=$$test PASS ($$log)"; \
		else \
			grep 'BENCH FAIL' $$log | head -5; echo "rate bench: +test=$$test FAIL ($$log)"; failed=1; \
		fi; \
	done; \
	grep -h '^FIGURE' $(addprefix $(RATE)/,$(addsuffix .log,$(RATE_TESTS))); \
	exit $$failed
