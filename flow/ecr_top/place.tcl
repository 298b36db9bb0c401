# Top placement

set flow_dir [file normalize [file dirname [info script]]/..]
set build $::env(FLOW_BUILD)
set tile_views [file dirname $build]/ecr_tile/views
source $flow_dir/common/liberty.tcl
read_liberty $tile_views/ecr_tile_SS.lib
source $flow_dir/common/scan.tcl
source $flow_dir/common/checks.tcl
read_db $build/floorplan.odb
read_sdc constraints/ecr_top.func.sdc
source $flow_dir/common/rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Spread the top's cells around the fixed tiles and SRAMs
global_placement -timing_driven -routability_driven -density 0.65

# Stitch the top's own chains by place and record them for the shift test
source $flow_dir/common/scan_chains.tcl

# Buffer every port, then repair slew, load and the late paths
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legalize, and join the new cells to the supplies
detailed_placement
improve_placement
check_placement -verbose
global_connect
check_supplies
check_threshold_share 0.35

# Report the placed design at the slow corner
estimate_parasitics -placement
check_constraints $build/check_setup.rpt
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/placed.odb
write_def $build/placed.def
write_verilog -remove_cells [get_lib_cells */TAPCELL*] $build/placed.v
