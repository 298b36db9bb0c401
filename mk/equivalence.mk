# Equivalence of the routed levels with the RTL

.PHONY: equivalence-tile equivalence-top equivalence-top-bad

# Prove the routed tile against its RTL. It reads the existing netlist and
# builds no stage.
equivalence-tile:
	$(call prove_equivalence,$(TILE)/final.v,$(BUILD)/equivalence/tile)

# Prove the routed top against the RTL, with tiles and SRAMs compared at their
# pins. It reads the existing netlist and builds no stage.
equivalence-top:
	$(call prove_equivalence_top,$(TOP)/final.v,$(BUILD)/equivalence/top)

# Run the same proof on a copy of the netlist with the write and read enables
# of one bin table regfile exchanged, which must end as not equivalent
equivalence-top-bad:
	$(call prove_equivalence_top,$(TOP)/final.v,$(BUILD)/equivalence/top_bad,--swap 'u_lists.u_bin_table.g_table[0].u_table.u_macro' wen_in ren_in,1)
