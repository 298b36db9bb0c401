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
# cell that kept its master locked, so that only new and resized cells move.
# Setup aims 20 ps past its limit, since flat timing over the tiles reads
# some of the top's paths 7 ps worse than the top alone.
set before [net_pins]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin 20
repair_hold 15

# Take out the hold cells that the extracted wires show unneeded, on paths
# within 30 ps of their setup limit, while every end behind a cell keeps
# 15 ps of hold. Hold repair at global route put delay cells on the replay
# command port's paths, where the routed wires later gave those ends 40 ps
# of hold to spare.
set trim_setup 30
set trim_hold 15

# Find the hold cells before each output port and behind each tile output
# The tiles' port budgets count their delay on the paths from the tiles' outputs, although
# the top's own constraints leave those paths room. Hold repair at global route put two
# cells before each of 125 coverage ports, where the routed wires later gave every one of
# them 90 ps of hold.
set block [ord::get_db_block]
set port_cells [dict create]
set port_delays {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            break
        }
        if {[string match hold* [$driver getName]]} {
            dict set port_cells [$driver getName] 1
        } elseif {[string match HB* [[$driver getMaster] getName]]} {
            lappend port_delays [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Add the hold cells behind the tiles' outputs, which the same budgets count
set tile_outputs [get_pins -quiet -of_objects [get_cells g_tile*] -filter "direction == output"]
foreach cell [get_fanout -from $tile_outputs -flat -only_cells] {
    set name [get_full_name $cell]
    if {[string match hold* $name]} {
        dict set port_cells $name 1
    }
}

# List the candidates, worst setup first
set candidates {}
foreach cell [get_cells hold*] {
    set name [get_full_name $cell]
    set slack [get_property [get_pins $name/Y] slack_max]
    if {$slack < $trim_setup || [dict exists $port_cells $name]} {
        lappend candidates [list $slack $name]
    }
}

# Take out each cell whose ends can spare its delay
set trimmed {}
foreach candidate [lsort -real -index 0 $candidates] {
    set name [lindex $candidate 1]
    set output [get_pins $name/Y]
    set input [get_pins $name/A]
    if {[get_property $output slack_max] >= $trim_setup && ![dict exists $port_cells $name]} {
        continue
    }
    set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                         [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    set left [expr {[get_property $output slack_min] - $delay}]
    if {$left >= $trim_hold} {
        remove_buffers [get_cells $name]
        lappend trimmed $name
        puts [format "eco: took out %s, setup %.1f ps, hold left %.1f ps" $name [lindex $candidate 0] $left]
    } else {
        puts [format "eco: kept %s, setup %.1f ps, hold left %.1f ps" $name [lindex $candidate 0] $left]
    }
}
puts "eco: [llength $candidates] hold cells on paths within $trim_setup ps of setup or before output ports, [llength $trimmed] taken out"

# Size each delay cell that repair made of a port buffer back to a buffer, where the
# port keeps its hold margin
foreach name $port_delays {
    set master [get_property [get_cells $name] ref_name]
    replace_cell $name BUFx2_ASAP7_75t_R
    if {[get_property [get_pins $name/Y] slack_min] < $trim_hold} {
        replace_cell $name $master
        puts "eco: kept $name as $master"
    } else {
        puts "eco: $name from $master to BUFx2_ASAP7_75t_R"
    }
}
report_worst_slack -max
report_worst_slack -min

# Repair setup once more after the trim
# A cell taken out hands its loads to the cell that drove it, which can be a weak delay
# cell that the trim judged by its old load.
repair_timing -setup -setup_margin 20
report_worst_slack -max
report_worst_slack -min

# Drive each wide scan enable net with an x4 cell at least
# The sign-off's timer reads the slew at the far pins of these long nets about twice as
# high as this timer does, 0.447 against 0.208 ns at SS on an INVx2 driving 17 enables.
foreach net [$block getNets] {
    set enables 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            incr enables
        }
    }
    if {$enables < 12 || $driver eq ""} {
        continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(INV|BUF)x([0-9]+)[a-z]*_ASAP7_75t_(R|L|SL)$} $master -> kind size vt] && $size < 4} {
        replace_cell [$driver getName] ${kind}x4_ASAP7_75t_$vt
        puts "eco: [$driver getName] from $master to ${kind}x4_ASAP7_75t_$vt for $enables enables"
    }
}

# Put a buffer back between each input port and its logic
# Repair may take out a port buffer that it first replaced by a buffer of its own, which
# leaves logic cells on the port's net.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set logic {}
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
            lappend logic $iterm
        }
    }
    if {[llength $logic] == 0} {
        continue
    }
    regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ name
    set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
    set buffered [odb::dbNet_create $block port_net_$name]
    foreach iterm $logic {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set first [[lindex $logic 0] getInst]
    $buffer setLocation {*}[$first getLocation]
    $buffer setPlacementStatus PLACED
    puts "eco: buffered port [$bterm getName] before [llength $logic] logic pins"
}
report_worst_slack -max
report_worst_slack -min

# Legalize the new and resized cells alone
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
