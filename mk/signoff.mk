# Whole sign-off of both levels, and the four-state reset run

.PHONY: signoff four-state

# Simulate reset in four states: no control output may stay unknown. Work
# folder, RTL from RTL_DIR.
simulate_four_states = bash tools/four_state.sh $(RTL_DIR) $(1)

four-state:
	$(call simulate_four_states,$(BUILD)/four_state)

# Rebuild both levels to GDS, judge the tile and then the top, and run every
# project check. Each step's verdict and log are listed at the end, and any
# failure fails the target.
signoff:
	BUILD=$(BUILD) bash scripts/run_signoff.sh
