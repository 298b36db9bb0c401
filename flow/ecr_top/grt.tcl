# Top global route and repair on its wires

set flow_dir [file normalize [file dirname [info script]]/..]
set build $::env(FLOW_BUILD)
source $flow_dir/ecr_top/libraries.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/ecr_top/macro_clocks.tcl
read_db $build/clock.odb
set ::clock_tree_built 1
read_sdc constraints/ecr_top.func.sdc
set_propagated_clock [all_clocks]
source $flow_dir/common/rc.tcl

# Route signals on M2 to M7 and clocks on M4 to M7, leaving a quarter of
# each layer's tracks to pin access and vias. M8 and M9 carry power only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -guide_file $build/route.guide -congestion_iterations 100 \
    -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair slew and load, the scan enable's too, then setup at the slow
# corner and hold at both, on the routed estimates, and route again what
# the repairs moved. Hold aims 15 ps past its limit, as at the tile, for
# detailed routing and extraction.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
repair_hold 15
detailed_placement
global_route -end_incremental -guide_file $build/route.guide -congestion_report_file $build/congestion.rpt
check_placement -verbose
global_connect
check_supplies
check_threshold_share 0.35

# Report the routed estimates, the SRAM clocks and the hold buffers at the macros
estimate_parasitics -global_routing
check_constraints $build/check_setup_grt.rpt
report_clock_skew
report_hold_buffers_at_macros {fakeram_256x128 fakeregfile_128x64 ecr_tile}
report_stage $timing_corners
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}

write_db $build/grt.odb
write_def $build/grt.def
