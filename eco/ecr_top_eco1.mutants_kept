# Survivors of the changed lines that no input sequence the interface allows
# can tell apart from the patched RTL, from reading the RTL (none is proved)
ecr_apb_registers.130.term_removed.rst_n A set can start during an APB reset only with no snapshot open and no transfer on its way, and the request toggles only after the reset, so the core takes the same sets.
ecr_apb_registers.169.term_removed.core_ready_synced After a core reset a snapshot also waits for the dirty set to start and land, and the core is ready once it has landed.
ecr_apb_registers.169.term_removed.rst_n Every use of snapshot_start, snapshot_merge included, lies inside the branch that rst_n enables.
ecr_apb_registers.178.stuck_0.condition After a core reset the first set crosses while the core is not ready, which snapshot_ahead cannot hold back, and every later write or APB reset sets or clears the mark as before.
ecr_apb_registers.179.constant_flip.1_b0_bit0 As for 178: the mark's value at a core reset is overwritten before it can hold a set back.
ecr_apb_registers.179.reset_lost.snapshot_ahead As for 178: the mark's value at a core reset is overwritten before it can hold a set back.
ecr_apb_registers.181.term_removed.snapshot_ahead It differs only while no snapshot is open, where the mark clears one apb_clk edge later and a set starts one cycle later, within the landing time.
ecr_apb_registers.181.not_added.snapshot_ahead As for the other 181 survivors: a one-cycle delay of a set while no snapshot is open.
ecr_apb_registers.181.stuck_1.condition As for the other 181 survivors: a one-cycle delay of a set while no snapshot is open.
ecr_apb_registers.182.term_removed.snapshot_open A write with no snapshot open sets the mark, which clears at the next edge, a one-cycle delay of the set within the landing time.
ecr_apb_registers.200.term_removed.rst_n It keeps a snapshot wanted through an APB reset during a core reset, which the interface drops; both leave the counters unrestarted and the sum unchanged.
ecr_config_core.60.constant_flip.1_b0_bit0 A copy after a core reset needs a request that starts only once the core holds a set, so the reset value never reaches a copy.
ecr_config_core.60.reset_lost.cfg_clear_on_snapshot As for the flipped reset value: the core loads the bit from its set before any copy.
