# Mutants of the lines that the clear-on-snapshot patch changes

.PHONY: eco1-mutants

ECO1_MUTANTS := $(BUILD)/eco1_checks/mutants
ECO1_CONFIG := signoff/ecr_top_eco1.toml

# Every release run starts with both resets and ends with a snapshot of all
# eight counters, so each one reaches the changed lines and all twelve are
# taken. Set ECO1_MUTANTS_FLAGS="--benches release" to run the release bench
# alone, which never sets the new bit and must leave survivors.
ECO1_MUTANTS_FLAGS ?=

eco1-mutants: $(ECO1_SRC)/design.json scripts/eco_mutants.py $(ECO1_CONFIG)
	python3 scripts/eco_mutants.py --patch $(ECO1_PATCH) --source $(ECO1_SRC) \
		--design $(ECO1_SRC)/design.json --config $(ECO1_CONFIG) \
		--model sim/ICGx1_ASAP7_75t_R.sv --out $(ECO1_MUTANTS) --cores 8 --build-jobs 2 \
		--kept eco/ecr_top_eco1.mutants_kept $(ECO1_MUTANTS_FLAGS)
