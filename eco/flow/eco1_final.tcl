# Release 1.3 fill and final views of the layout

set flow_dir [file normalize [file dirname [info script]]/..]
set build $::env(FLOW_BUILD)
source $flow_dir/ecr_top/libraries.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl
read_db $build/eco1_route.odb
set ::clock_tree_built 1
read_sdc constraints/ecr_top.func.sdc
set_propagated_clock [all_clocks]
source $flow_dir/common/rc.tcl
set block [ord::get_db_block]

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

# Count the fill and the cells that the patch and the repair added
set counts [dict create fill 0 patch 0 repair 0]
foreach inst [$block getInsts] {
    set property [odb::dbProperty_find $inst eco1]
    if {$property ne "NULL"} {
        dict incr counts [$property getValue]
    } elseif {[lsearch -exact $fillers [[$inst getMaster] getName]] >= 0} {
        dict incr counts fill
    }
}
puts "eco1: [dict get $counts fill] fill cells in the rows, [dict get $counts patch] cells of the patch, [dict get $counts repair] cells of the repair"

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

# Write a DEF of the new cells and their wires alone, with the tiles and
# SRAMs, for a picture that shows where the patch went. This empties the
# design in memory, after every view is written and timed, so the timer's
# warning for each port delay that loses its reference pin is left out.
suppress_message STA 3236
foreach net [$block getNets] {
    set new 0
    foreach pin [$net getITerms] {
        if {[odb::dbProperty_find [$pin getInst] eco1] ne "NULL"} {
            set new 1
        }
    }
    if {!$new && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst [$block getInsts] {
    if {[odb::dbProperty_find $inst eco1] eq "NULL" && ![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
write_def $build/final_patch.def
