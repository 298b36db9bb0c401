# Top fill and final views of the layout

set flow_dir [file normalize [file dirname [info script]]/..]
set build $::env(FLOW_BUILD)
source $flow_dir/ecr_top/libraries.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl
read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc constraints/ecr_top.func.sdc
set_propagated_clock [all_clocks]
source $flow_dir/common/rc.tcl

# Fill every gap in the rows with fillers of each threshold, keeping the
# taps, and join the fill to the rails
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_rows_filled

# Write the layout and the netlist before extraction, which drops the
# router's patches. Taps and fill have no function, so the netlist leaves
# them out.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build/final.v

# Time the extracted wires at both corners, and keep the parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
check_constraints $build/check_setup_final.rpt
report_clock_skew
report_clock_latency
report_stage $timing_corners
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
