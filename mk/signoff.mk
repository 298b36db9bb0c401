# Whole sign-off of both levels, and the four-state reset run

.PHONY: signoff four-state

# Simulate reset in four states: no control output may stay unknown
four-state:
	bash tools/four_state.sh $(RTL_DIR) $(BUILD)/four_state

# Rebuild both levels to GDS, judge the tile and then the top, and run every
# project check. Each step's verdict and log are listed at the end, and any
# failure fails the target.
signoff:
	BUILD=$(BUILD) bash scripts/run_signoff.sh
