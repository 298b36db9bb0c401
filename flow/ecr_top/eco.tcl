# Top timing ECO on the routed database

set flow_dir [file normalize [file dirname [info script]]/..]
set build $::env(FLOW_BUILD)
source $flow_dir/ecr_top/libraries.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc constraints/ecr_top.func.sdc
set_propagated_clock [all_clocks]
source $flow_dir/common/rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Time the routed wires as extracted
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
read_spef $build/eco_before.spef
report_worst_slack -max
report_worst_slack -min

# Return each net's pins and their places, to find the nets that the repair touches
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set places {}
        foreach pin [$net getITerms] {
            lappend places [list [[$pin getInst] getName] [[$pin getMTerm] getName] {*}[[$pin getInst] getLocation]]
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

# Repair setup and hold on the extracted wires, then legalize with every
# cell that kept its master locked, so that only new and resized cells move
set before [net_pins]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_hold 5
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed or moved, and route them again
set after [net_pins]
set touched 0
dict for {name places} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $places} {
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "eco: $touched nets rerouted"
global_route -end_incremental -guide_file $build/eco.guide
detailed_route -top_routing_layer M7 -output_drc $build/eco_drc.rpt -verbose 1
check_placement -verbose
global_connect
check_supplies
check_threshold_share 0.35

# Write the layout before extraction, which drops the router's patches
write_db $build/eco.odb
write_def $build/eco.def

# Time the extracted wires at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
report_stage $timing_corners
