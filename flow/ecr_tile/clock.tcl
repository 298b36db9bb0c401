# Tile clock tree

set flow_dir [file normalize [file dirname [info script]]/..]
set build $::env(FLOW_BUILD)
set timing_corners {SS FF}
source $flow_dir/common/liberty.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl
read_db $build/placed.odb
read_sdc constraints/ecr_tile.func.sdc
source $flow_dir/common/rc.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Price clock wires on M5, where the tree is routed, not at the kit's mean
set_wire_rc -clock -layer M5

# Build the tree behind the clock port and every clock gate
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -root_buf BUFx12_ASAP7_75t_R -sink_clustering_enable

# Read the constraints again, so that the port budgets count from the
# registers' mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/ecr_tile.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at the slow corner, then hold at both, with a few ps in
# hand for the routed wires
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_threshold_share 0.35

# Report the tree and the timing at both corners
estimate_parasitics -placement
check_constraints $build/check_setup_clock.rpt
report_clock_skew
report_clock_latency
report_stage $timing_corners
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}

write_db $build/clock.odb
write_def $build/clock.def
