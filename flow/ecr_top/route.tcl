# Top detailed route

set flow_dir [file normalize [file dirname [info script]]/..]
set build $::env(FLOW_BUILD)
source $flow_dir/ecr_top/libraries.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl
read_db $build/grt.odb
set ::clock_tree_built 1
read_sdc constraints/ecr_top.func.sdc
set_propagated_clock [all_clocks]
source $flow_dir/common/rc.tcl

# Route on the global routes' layers, never above M7
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -top_routing_layer M7 -output_drc $build/route_drc.rpt -verbose 1

# Write the layout before extraction, which drops the router's patches
write_db $build/route.odb
write_def $build/route.def

# Time the extracted wires at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
report_clock_skew
report_stage $timing_corners
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
