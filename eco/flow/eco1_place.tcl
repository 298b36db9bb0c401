# Release 1.3 patch and placement on the routed top

set flow_dir [file normalize [file dirname [info script]]/..]
set build $::env(FLOW_BUILD)
set start_build [file dirname $build]/ecr_top
source $flow_dir/ecr_top/libraries.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/scan_procs.tcl
read_db $start_build/final.odb
set ::clock_tree_built 1
read_sdc constraints/ecr_top.func.sdc
set_propagated_clock [all_clocks]
source $flow_dir/common/rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Return the value at a position of a JSON text, as dicts, lists and
# strings, and move the position past it. Tcl's own JSON package is not on
# the router's library path.
proc json_value {text position_name} {
    upvar 1 $position_name position
    regexp -start $position {\A\s*} $text space
    incr position [string length $space]
    set first [string index $text $position]
    if {$first eq "\{" || $first eq "\["} {
        set close [expr {$first eq "\{" ? "\}" : "\]"}]
        set items {}
        incr position
        while {1} {
            regexp -start $position {\A\s*,?\s*} $text space
            incr position [string length $space]
            if {[string index $text $position] eq $close} {
                incr position
                return $items
            }
            if {$first eq "\{"} {
                lappend items [json_value $text position]
                if {![regexp -start $position {\A\s*:} $text colon]} {
                    error "eco1: no colon at character $position of the patch"
                }
                incr position [string length $colon]
            }
            lappend items [json_value $text position]
        }
    }
    if {[regexp -start $position {\A"((?:[^"\\]|\\.)*)"} $text match body]} {
        incr position [string length $match]
        return [subst -nocommands -novariables $body]
    }
    if {[regexp -start $position {\A[-+.0-9A-Za-z]+} $text match]} {
        incr position [string length $match]
        return $match
    }
    error "eco1: unreadable patch at character $position"
}

# Return an instance or net of the database. The netlist's escaped
# brackets stay escaped in the database, so both spellings are tried.
proc find_object {kind name} {
    set plain [string map {\\[ [ \\] ]} $name]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $plain]] {
        set object [[ord::get_db_block] find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "eco1: no [string tolower $kind] $name in the design"
}

# Read the patch and check that it was made on a view of this start
set patch_file $build/patch.json
set handle [open $patch_file]
set patch_text [read $handle]
close $handle
set position 0
set patch [json_value $patch_text position]
if {[file rootname [file normalize [dict get $patch start]]] ne [file normalize $start_build/final]} {
    error "eco1: the patch starts from [dict get $patch start], not a view of $start_build/final.odb"
}
puts "eco1: patch $patch_file, [llength [dict get $patch cells]] cells, [llength [dict get $patch remove]] removals, [llength [dict get $patch reconnect]] reconnections"

# Take out the fill, which the frozen placement check leaves out, so that
# the new cells and the repair's cells find free sites beside their loads.
# The final stage fills the rows again.
set fill_cells 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        incr fill_cells
    }
}
remove_fillers
puts "eco1: $fill_cells fill cells taken out"

# Record each start cell's master, place and orientation
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Return each net's pins and their places, to find the nets that the patch touches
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
set before [net_pins]
global_route -start_incremental

# Trace the start's chains from the ports that its chain list names
set chain_ports {}
set handle [open $start_build/clock_scan_chains.txt]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain \S+ (\S+) (\S+) (\S+)} $line -> in_port out_port clock]} {
        lassign [scan_chains::trace $out_port] traced_in chain
        if {$traced_in ne $in_port} {
            error "eco1: chain to $out_port starts at $traced_in, not $in_port"
        }
        lappend chain_ports [list $in_port $out_port $clock $chain]
    }
}
close $handle
puts "eco1: [llength $chain_ports] start chains traced"

# Return the pin that a chain's flop feeds: the next flop's scan input, or
# the pin on the way to the chain's output port
proc chain_next_pin {chain index out_port} {
    if {$index < [llength $chain] - 1} {
        return [[lindex $chain [expr {$index + 1}]] findITerm SI]
    }
    return [scan_chains::tail_pin $out_port]
}

# Remove the cells that the patch replaces. A removed scan flop's chain is
# closed around it first.
set touched_nets {}
set removed {}
foreach name [dict get $patch remove] {
    set inst [find_object Inst $name]
    for {set item 0} {$item < [llength $chain_ports]} {incr item} {
        lassign [lindex $chain_ports $item] in_port out_port clock chain
        set index [lsearch -exact $chain $inst]
        if {$index < 0} {
            continue
        }
        set next [chain_next_pin $chain $index $out_port]
        $next disconnect
        $next connect [[$inst findITerm SI] getNet]
        lset chain_ports $item 3 [lreplace $chain $index $index]
        puts "eco1: chain $in_port closed around removed flop [$inst getName]"
    }
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
            lappend touched_nets [[$pin getNet] getName]
        }
    }
    puts "eco1: removed [$inst getName] ([[$inst getMaster] getName])"
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
}

# Make the new nets
foreach name [dict get $patch new_nets] {
    if {[$block findNet $name] ne "NULL"} {
        error "eco1: new net $name exists in the start database"
    }
    odb::dbNet_create $block $name
}

# Make the new cells. A new register becomes the scan twin of its flop, of
# the same size and threshold, as the scan swap of the release flow does.
set added {}
set new_flops {}
foreach cell [dict get $patch cells] {
    set name [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} [dict get $cell name]]]
    set master_name [dict get $cell master]
    set register [expr {[dict exists $cell register] && [string is true [dict get $cell register]]}]
    if {$register} {
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
            error "eco1: register $name has no scan twin for $master_name"
        }
        set master_name SDFHx${size}_ASAP7_75t_$vt
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco1: no master $master_name for $name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco1: new cell $name exists in the start database"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin_name net_name} [dict get $cell connections] {
        set pin [$inst findITerm $pin_name]
        if {$pin eq "NULL"} {
            error "eco1: $master_name has no pin $pin_name"
        }
        $pin connect [find_object Net $net_name]
        lappend touched_nets [[$pin getNet] getName]
    }
    odb::dbStringProperty_create $inst eco1 patch
    lappend added $inst
    if {$register} {
        lappend new_flops [list $inst [dict get $cell clock]]
    }
    puts "eco1: added $name ($master_name)"
}

# Move the patched pins of start cells to their new nets
foreach item [dict get $patch reconnect] {
    set inst [find_object Inst [dict get $item instance]]
    set pin [$inst findITerm [dict get $item pin]]
    if {$pin eq "NULL"} {
        error "eco1: [$inst getName] has no pin [dict get $item pin]"
    }
    set old [$pin getNet]
    set net [find_object Net [dict get $item net]]
    if {$old ne "NULL"} {
        lappend touched_nets [$old getName]
    }
    $pin disconnect
    $pin connect $net
    lappend touched_nets [$net getName]
    puts "eco1: reconnected [$inst getName]/[dict get $item pin] from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

# Take out the nets that the patch emptied, and fail on a net that lost its
# driver. A net that lost its loads is kept and named.
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set drivers 0
    set loads 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers == 0 && $loads == 0} {
        odb::dbNet_destroy $net
        puts "eco1: net $name left empty and taken out"
    } elseif {$drivers != 1} {
        error "eco1: net $name has $drivers drivers after the patch"
    } elseif {$loads == 0} {
        puts "eco1: net $name drives nothing after the patch"
    }
}

# Return the centre of the placed pins on a cell's nets, each net counted
# once, or nothing while no net has a placed pin
proc pin_centre {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set nets 0
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set net_x 0.0
        set net_y 0.0
        set boxes {}
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
                lappend boxes [[$other getInst] getBBox]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend boxes [$bterm getBBox]
        }
        foreach box $boxes {
            set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        if {[llength $boxes] > 0} {
            set sum_x [expr {$sum_x + $net_x / [llength $boxes]}]
            set sum_y [expr {$sum_y + $net_y / [llength $boxes]}]
            incr nets
        }
    }
    if {$nets == 0} {
        return {}
    }
    return [list [expr {round($sum_x / $nets)}] [expr {round($sum_y / $nets)}]]
}

# Put each new cell at the centre of its pins, cells beside start cells
# first and cells fed only by new cells after them
set centres [dict create]
set waiting $added
while {[llength $waiting] > 0} {
    set still {}
    foreach inst $waiting {
        set centre [pin_centre $inst]
        if {$centre eq ""} {
            lappend still $inst
            continue
        }
        lassign $centre x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        dict set centres [$inst getName] $centre
    }
    if {[llength $still] == [llength $waiting]} {
        error "eco1: [llength $still] new cells connect to no placed cell, such as [[lindex $still 0] getName]"
    }
    set waiting $still
}

# Legalize with every start cell locked, so that only new cells move, to
# the free sites nearest their pins
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report each new cell's place and its distance from its pins' centre
set distances {}
foreach inst $added {
    set box [$inst getBBox]
    lassign [dict get $centres [$inst getName]] x y
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / 1000.0}]
    lappend distances $distance
    puts [format "eco1: placed %s at (%.3f, %.3f) um, %.2f um from its pins' centre" \
        [$inst getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] $distance]
}
set distances [lsort -real $distances]
puts [format "eco1: %d new cells placed, median %.2f um and at most %.2f um from their pins' centres" \
    [llength $distances] [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]

# Fail on any start cell that moved, turned or changed its master
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        puts "eco1: start cell $name moved from ($x, $y) $orient to [$inst getLocation] [$inst getOrient]"
        incr moved
    }
    if {[[$inst getMaster] getName] ne $master} {
        puts "eco1: start cell $name changed from $master to [[$inst getMaster] getName]"
        incr resized
    }
}
puts "eco1: $moved start cells moved, $resized resized"
if {$moved > 0 || $resized > 0} {
    error "eco1: placement changed start cells"
}

# Join each new register to the scan enable and to a chain of its own
# clock, next to the nearest flop of that chain. A flop on the same clock
# net is preferred, since a link inside one leaf net needs no hold delay.
set clock_kinds {BUF|HB|INV|ICG}
foreach item $new_flops {
    lassign $item flop clock
    set flop_name [$flop getName]
    set traced [scan_chains::source_port [[$flop findITerm CLK] getNet] $clock_kinds]
    if {$traced ne $clock} {
        error "eco1: register $flop_name is clocked from '$traced', not $clock as the patch says"
    }
    lassign [$flop getLocation] flop_x flop_y
    set flop_clock_net [[$flop findITerm CLK] getNet]
    set best {}
    for {set item_index 0} {$item_index < [llength $chain_ports]} {incr item_index} {
        lassign [lindex $chain_ports $item_index] in_port out_port chain_clock chain
        if {$chain_clock ne $clock} {
            continue
        }
        for {set index 0} {$index < [llength $chain]} {incr index} {
            set other [lindex $chain $index]
            if {![dict exists $start_cells [$other getName]]} {
                continue
            }
            lassign [$other getLocation] x y
            set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
            set other_net [expr {[[$other findITerm CLK] getNet] ne $flop_clock_net}]
            set key [expr {$other_net * 1e9 + $distance}]
            if {$best eq "" || $key < [lindex $best 0]} {
                set best [list $key $item_index $index $distance $other_net]
            }
        }
    }
    if {$best eq ""} {
        error "eco1: no chain on $clock for $flop_name"
    }
    lassign $best key item_index index distance other_net
    lassign [lindex $chain_ports $item_index] in_port out_port chain_clock chain
    set neighbour [lindex $chain $index]

    # Take the scan enable net of the neighbour, a leaf of the enable's tree
    set enable [[$neighbour findITerm SE] getNet]
    if {[scan_chains::source_port $enable {BUF|HB|INV}] ne "scan_en"} {
        error "eco1: the scan enable of [$neighbour getName] does not come from scan_en"
    }
    [$flop findITerm SE] connect $enable

    # Keep a synchronizer's first stage off the end of the chain
    if {$index == [llength $chain] - 1 && [string match $scan_sync_pattern $flop_name]} {
        incr index -1
    }
    set next [chain_next_pin $chain $index $out_port]
    $next disconnect
    $next connect [[$flop findITerm QN] getNet]
    if {$index < 0} {
        [$flop findITerm SI] connect [scan_chains::port_net $in_port]
    } else {
        [$flop findITerm SI] connect [[[lindex $chain $index] findITerm QN] getNet]
    }
    lset chain_ports $item_index 3 [linsert $chain [expr {$index + 1}] $flop]
    puts [format "eco1: stitched %s into chain %s after %s, %.2f um away%s" $flop_name $in_port \
        [expr {$index < 0 ? $in_port : [[lindex $chain $index] getName]}] [expr {$distance / 1000.0}] \
        [expr {$other_net ? ", on another clock net" : ", on its clock net"}]]
}

# Fail on any new cell input left open
set open 0
foreach inst $added {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] eq "NULL"} {
            puts "eco1: [$inst getName]/[[$pin getMTerm] getName] is open"
            incr open
        }
    }
}
if {$open > 0} {
    error "eco1: $open new cell inputs are open"
}

# Trace every chain again and write the chain list for the shift test
scan_chains::record $chain_ports $build/clock_scan_chains.txt $scan_limit $scan_sync_pattern

# Take the wires off every net whose pins changed or moved, and close the
# session, which gives those nets new global routes
set after [net_pins]
set rerouted 0
dict for {name places} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $places} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
global_route -end_incremental
puts "eco1: $rerouted nets to route again"
global_connect
check_supplies

# Report what the patch added and removed
puts "eco1: [llength $added] cells added, [llength $removed] removed, 0 resized, $moved moved"

# Write the placed layout, and the netlist without taps and fill for the
# equivalence proof
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_db $build/eco1_place.odb
write_def $build/eco1_place.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build/placed.v
