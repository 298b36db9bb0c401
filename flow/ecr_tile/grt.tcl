# Tile global route and repair on its wires

set flow_dir [file normalize [file dirname [info script]]/..]
set build $::env(FLOW_BUILD)
set timing_corners {SS FF}
source $flow_dir/common/liberty.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl
read_db $build/clock.odb
set ::clock_tree_built 1
read_sdc constraints/ecr_tile.func.sdc
set_propagated_clock [all_clocks]
source $flow_dir/common/rc.tcl

# Route signals on M2 to M6 and clocks on M4 to M6, leaving a quarter of
# each layer's tracks to the detailed router's pin access and vias
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -guide_file $build/route.guide -congestion_iterations 100 \
    -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair slew and load, then setup at the slow corner and hold at both, on
# the routed estimates, and route again what the repairs moved. Hold aims
# 15 ps past its limit because detailed routing and sign-off's extraction
# took up to 7 ps of it on the record inputs.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -guide_file $build/route.guide -congestion_report_file $build/congestion.rpt
check_placement -verbose
global_connect
check_supplies
check_threshold_share 0.35

# Check the antenna rules on the global routes
set antennas [check_antennas -report_file $build/antenna_grt.rpt]
puts "check: $antennas antenna violations on the global routes"

# Report the routed estimates
estimate_parasitics -global_routing
check_constraints $build/check_setup_grt.rpt
report_clock_skew
report_stage $timing_corners
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}

write_db $build/grt.odb
write_def $build/grt.def
