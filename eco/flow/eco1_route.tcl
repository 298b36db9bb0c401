# Release 1.3 timing repair and routing of the patch

set flow_dir [file normalize [file dirname [info script]]/..]
set build $::env(FLOW_BUILD)
set start_build [file dirname $build]/ecr_top
source $flow_dir/ecr_top/libraries.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl
read_db $build/eco1_place.odb
set ::clock_tree_built 1
read_sdc constraints/ecr_top.func.sdc
set_propagated_clock [all_clocks]
source $flow_dir/common/rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Return the worst setup and hold slack of each corner, of all paths or of
# those through some pins, and print them
proc report_worst {when {through {}}} {
    global timing_corners
    set result {}
    set options {}
    if {[llength $through] > 0} {
        set options [list -through $through]
    }
    foreach corner $timing_corners {
        set worst {}
        foreach delay {max min} {
            with_output_to_variable text {report_checks -path_delay $delay -corner $corner -format slack_only {*}$options}
            set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text]
            lappend worst [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}]]
        }
        puts [format "eco1: setup %.2f ps and hold %.2f ps at %s %s" {*}$worst $corner $when]
        lappend result {*}$worst
    }
    return $result
}

# Time the start's nets on their extracted parasitics and the patch's nets
# on their global routes. A start net that the patch gave new pins keeps its
# start parasitics, with those pins at its driver, until it is routed. The
# timer's warnings on the pins and nets that the patch changed are left out.
estimate_parasitics -global_routing
foreach message {1647 1650 1654} {
    suppress_message STA $message
}
read_spef $start_build/final.spef
foreach message {1647 1650 1654} {
    unsuppress_message STA $message
}
report_worst "before repair"
report_checks -path_delay max -corner SS -format end -group_path_count 5
report_checks -path_delay min -corner FF -format end -group_path_count 5

# Return each net's pins and their places, to find the nets that a repair touches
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
        foreach bterm [$net getBTerms] {
            lappend places [list PIN [$bterm getName]]
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

# Return each routed net's wire as its length and size, to count the nets
# that the router changes
proc wire_shapes {} {
    set shapes [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL" && ![$net isSpecial]} {
            dict set shapes [$net getName] [list [$wire getLength] [$wire length]]
        }
    }
    return $shapes
}

# Return whether the patch or a repair made a cell
proc is_new {inst} {
    return [expr {[odb::dbProperty_find $inst eco1] ne "NULL"}]
}

# Mark the cells that a repair added since the cells were recorded, and
# return them
proc mark_repairs {cells} {
    set repairs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $cells [$inst getName]]} {
            if {![is_new $inst]} {
                odb::dbStringProperty_create $inst eco1 repair
            }
            lappend repairs $inst
        }
    }
    return $repairs
}

# Return the driver pin of a net, or NULL
proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

# Repair, legalize and route one round, and return the names of the nets
# that it routed again. The first round also buffers the patch's nets to
# the slew, load and fanout limits. Setup and hold are repaired at both
# corners, with the margins of the release's own ECO. The repair
# keeps the logic and the buffers that it finds, and leaves the clock tree
# alone. Hold repair pads the ends that meet hold narrowly too, so it runs
# with the start's cells and nets held, and buffers only the new nets.
proc repair_round {round} {
    global build
    set block [ord::get_db_block]
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set before [net_pins]
    global_route -start_incremental
    if {$round == 1} {
        repair_design
    }
    repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
    mark_repairs $cells
    set held {}
    foreach inst [$block getInsts] {
        if {![is_new $inst]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        set driver [net_driver $net]
        if {![$net isSpecial] && ($driver eq "NULL" || ![is_new [$driver getInst]])} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_hold 15
    foreach object $held {
        $object setDoNotTouch 0
    }

    # Put back every cell that the repair moved, and fail on any that it removed
    set repairs [mark_repairs $cells]
    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            continue
        }
        lassign [dict get $cells $name] master x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            puts "eco1: put $name back from [$inst getLocation] [$inst getOrient] to ($x, $y) $orient"
            $inst setOrient $orient
            $inst setLocation $x $y
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend resized [list $inst $master]
        }
    }
    set lost 0
    dict for {name record} $cells {
        if {[$block findInst $name] eq "NULL"} {
            puts "eco1: the repair removed $name"
            incr lost
        }
    }
    if {$lost > 0} {
        error "eco1: the repair removed $lost cells"
    }

    # Keep a resize only where the new cell fits in its place: inside its
    # row, clear of blockages and fences, and clear of every cell that stays
    # and every resize kept before it. The repair's own cells give way in
    # legalization.
    set keep_out {}
    if {[llength $resized] > 0} {
        set boxes {}
        foreach blockage [$block getBlockages] {
            lappend boxes [$blockage getBBox]
        }
        foreach region [$block getRegions] {
            if {[$region getRegionType] eq "EXCLUSIVE"} {
                lappend boxes {*}[$region getBoundaries]
            }
        }
        set resized_names [dict create]
        foreach item $resized {
            dict set resized_names [[lindex $item 0] getName] 1
        }
        foreach inst [$block getInsts] {
            if {[dict exists $cells [$inst getName]] && ![dict exists $resized_names [$inst getName]]} {
                lappend boxes [$inst getBBox]
            }
        }
        foreach box $boxes {
            lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set kept 0
    foreach item $resized {
        lassign $item inst master
        set name [$inst getName]
        set new_master [[$inst getMaster] getName]
        lassign [dict get $cells $name] old_master x y orient
        set box [list $x $y [expr {$x + [[$inst getMaster] getWidth]}] [expr {$y + [[$inst getMaster] getHeight]}]]
        set misfit "its row"
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] == $y && [$row_box xMin] <= $x && [$row_box xMax] >= [lindex $box 2]} {
                set misfit ""
            }
        }
        foreach other $keep_out {
            lassign $other other_x0 other_y0 other_x1 other_y1
            if {$misfit eq "" && $other_x0 < [lindex $box 2] && $other_x1 > $x && $other_y0 < [lindex $box 3] && $other_y1 > $y} {
                set misfit "a neighbour"
            }
        }
        set kind [expr {[is_new $inst] ? "new cell" : "start cell"}]
        if {$misfit ne ""} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            puts "eco1: undid the resize of $kind $name from $master to $new_master, which would overlap $misfit"
        } else {
            lappend keep_out $box
            puts "eco1: resized $kind $name from $master to $new_master in place"
            incr kept
        }
        $inst setOrient $orient
        $inst setLocation $x $y
    }

    # Legalize the repair's cells alone, with every other cell locked
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach inst $repairs {
        puts [format "eco1: added %s (%s) at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
            {*}[lmap value [$inst getLocation] {expr {$value / 1000.0}}]]
    }

    # Fail on any cell of the start or the patch that moved
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name]} {
            lassign [dict get $cells $name] master x y orient
            if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
                puts "eco1: $name moved from ($x, $y) $orient to [$inst getLocation] [$inst getOrient]"
                incr moved
            }
        }
    }
    puts "eco1: [llength $repairs] repair cells added in round $round, $kept cells resized in place, [expr {[llength $resized] - $kept}] resizes undone, $moved cells moved"
    if {$moved > 0} {
        error "eco1: legalization moved $moved cells of the start or the patch"
    }

    # Take the wires off every net whose pins changed or moved, and close
    # the session, which gives those nets new global routes
    set after [net_pins]
    set touched {}
    dict for {name places} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $places} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend touched $name
        }
    }
    global_route -end_incremental
    set unrouted {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted] == 0 && $round > 1} {
        puts "eco1: round $round changed no net"
        return {}
    }
    set routed_before [wire_shapes]

    # Route in detail on the global routes' layers, never above M7. Where
    # the router finds a pin without an access point (DRT-1231), on a net
    # that the patch did not touch, take that net's wires off too and route
    # again.
    set retries 0
    while {1} {
        utl::teeStringBegin
        set failed [catch {detailed_route -top_routing_layer M7 -output_drc $build/eco1_route_drc.rpt -verbose 1} message]
        set route_log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {$message ne "DRT-1231" || $retries == 3} {
            error $message
        }
        set freed 0
        foreach line [regexp -all -inline {DRT-1231\][^\n]*} $route_log] {
            foreach word [split $line] {
                if {![regexp {^(.+)/([^/]+)$} [string trim $word ".,:;()'"] -> inst_name pin_name]} {
                    continue
                }
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
                    continue
                }
                set net [[$inst findITerm $pin_name] getNet]
                if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    puts "eco1: took the wires off [$net getName], whose pin $inst_name/$pin_name had no access point"
                    incr freed
                }
            }
        }
        if {$freed == 0} {
            error "eco1: the router found a pin without an access point and named no net to free"
        }
        incr retries
    }

    # Count the nets that the router changed: those without wires, and those
    # that it moved to make way
    set rerouted {}
    dict for {name shape} [wire_shapes] {
        if {![dict exists $routed_before $name] || [dict get $routed_before $name] ne $shape} {
            lappend rerouted $name
        }
    }
    puts "eco1: [llength $rerouted] nets rerouted in round $round, [llength $unrouted] of them without wires before, after $retries extra routes"
    return $rerouted
}

# Repair on the estimated wires and route, then repair on the extracted
# wires of the route where an end still misses a margin, at most twice.
# Each round writes the layout before extraction, which drops the router's
# patches.
set rerouted {}
set round 0
while {1} {
    incr round
    set routed [repair_round $round]
    lappend rerouted {*}$routed
    check_placement -verbose
    global_connect
    check_supplies
    check_threshold_share 0.35
    write_db $build/eco1_route.odb
    write_def $build/eco1_route.def
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/eco1_route.spef
    read_spef $build/eco1_route.spef
    lassign [report_worst "after round $round"] setup_slow hold_slow setup_fast hold_fast
    set setup [expr {min($setup_slow, $setup_fast)}]
    set hold [expr {min($hold_slow, $hold_fast)}]
    if {($setup >= 19.99 && $hold >= 14.99) || [llength $routed] == 0 || $round == 3} {
        break
    }
}

# Count the violations that the router left, and report the timing of the
# routed layout at both corners
set violations 0
set handle [open $build/eco1_route_drc.rpt]
foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $handle
puts "eco1: [llength [lsort -unique $rerouted]] nets rerouted and $violations routing violations left after round $round"
report_worst "after routing"
report_stage $timing_corners

# Report the worst paths through the outputs of the patch's and the repair's cells
set new_pins {}
foreach inst [$block getInsts] {
    if {[is_new $inst]} {
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend new_pins [get_pins [$inst getName]/[[$pin getMTerm] getName]]
            }
        }
    }
}
report_worst "through the new cells" $new_pins
