# Scan chain plan and procedures

# Chains of each level: clock port, first chain, chain count. The tiles'
# chains at the top run through their own ports and are wired in the RTL.
set scan_plan {
    ecr_tile {{clk 0 6}}
    ecr_top {{core_clk 48 15} {apb_clk 63 1}}
}

# Longest chain, and the synchronizer first stages that end no chain
set scan_limit 700
set scan_sync_pattern {*_sync.first*}

namespace eval scan_chains {}

# Return the single driver pin of a net, or NULL
proc scan_chains::driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

# Return the input pin through which a cell of the given kinds passes its signal
proc scan_chains::through_pin {inst kinds} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [regexp $kinds ICG]} {
        return [$inst findITerm CLK]
    }
    if {[regexp "^($kinds)" $master]} {
        return [$inst findITerm A]
    }
    return NULL
}

# Return the port that reaches a net through cells of the given kinds with
# its polarity kept, such as a repaired tree of buffers and inverter pairs
proc scan_chains::source_port {net kinds} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT" && $inversions % 2 == 0} {
                return [$bterm getName]
            }
        }
        set pin [driver $net]
        if {$pin eq "NULL"} {
            return ""
        }
        set inst [$pin getInst]
        set through [through_pin $inst $kinds]
        if {$through eq "NULL"} {
            return ""
        }
        if {[string match INV* [[$inst getMaster] getName]]} {
            incr inversions
        }
        set net [$through getNet]
    }
    return ""
}

# Return the net on a port, making one where the netlist has none
proc scan_chains::port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Remove the ties, buffers and inverters that a net without loads leaves
# behind, back toward the first cell that still drives something else
proc scan_chains::sweep {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            } elseif {[$pin isInputSignal]} {
                return
            }
        }
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
                    return
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            return
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return
        }
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Order one clock's flops by place into count chains of equal length. Each
# chain takes an upright stripe of the flops, west to east, and runs up and
# down it in bands of eight rows, so that its links stay short.
proc scan_chains::order {flops count} {
    set block [ord::get_db_block]
    set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend keyed [list $x $y $inst]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set total [llength $keyed]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set bands {}
        foreach item [lrange $keyed $first $last] {
            dict lappend bands [expr {[lindex $item 1] / $band}] $item
        }
        set order {}
        set reverse 0
        foreach key [lsort -integer [dict keys $bands]] {
            set items [lsort -integer -index 0 [dict get $bands $key]]
            if {$reverse} {
                set items [lreverse $items]
            }
            foreach item $items {
                lappend order [lindex $item 2]
            }
            set reverse [expr {!$reverse}]
        }
        lappend chains $order
    }
    return $chains
}

# Keep a synchronizer's first stage off the end of a chain. Its output would
# reach the scan output port, which is outside the synchronizer, in every mode.
proc scan_chains::end_off_sync {chain pattern} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $pattern [[lindex $chain $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan: a chain holds only synchronizer first stages"
    }
    set last [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $last]]
}

# Connect one chain from its scan input port to its scan output port
proc scan_chains::stitch {chain in_port out_port} {
    set block [ord::get_db_block]
    set net [port_net $in_port]
    foreach inst $chain {
        set pin [$inst findITerm SI]
        set old [$pin getNet]
        $pin disconnect
        if {$old ne "NULL"} {
            sweep $old
        }
        $pin connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
            [$inst findITerm QN] connect $net
        }
    }

    # Take the output port off its tie and onto the last flop
    set bterm [$block findBTerm $out_port]
    set old [$bterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        $bterm disconnect
        sweep $old
    }
    $bterm connect $net
}

# Trace a chain back from its output port through the database. Return the
# input port, the flops in shift order and the count of inversions.
proc scan_chains::trace {out_port} {
    set net [[[ord::get_db_block] findBTerm $out_port] getNet]
    set flops {}
    set inversions 0
    for {set steps 0} {$steps < 100000} {incr steps} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] [lreverse $flops] $inversions]
            }
        }
        set pin [driver $net]
        if {$pin eq "NULL"} {
            error "scan: chain to $out_port breaks at net [$net getName]"
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "QN"} {
            lappend flops $inst
            incr inversions
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan: chain to $out_port passes $master [$inst getName]"
        }
        if {$net eq "NULL"} {
            error "scan: chain to $out_port ends open at [$inst getName]"
        }
    }
    error "scan: chain to $out_port does not end"
}

# Trace each chain of chain_ports ({input output clock flops} each) back from
# its output port, check it against the stitched order, and write the chain
# file for the shift test
proc scan_chains::record {chain_ports chain_file limit sync_pattern} {
    set handle [open $chain_file w]
    puts $handle "# chain, input, output, clock, length, inversion parity, then the flops from input to output"
    foreach item $chain_ports {
        lassign $item in_port out_port clock chain
        lassign [trace $out_port] traced_in traced inversions
        if {$traced_in ne $in_port || $traced ne $chain} {
            error "scan: chain to $out_port traces back to $traced_in with [llength $traced] flops, not as stitched"
        }
        set last [lindex $traced end]
        if {[string match $sync_pattern [$last getName]]} {
            error "scan: chain to $out_port ends on synchronizer stage [$last getName]"
        }
        set length [llength $traced]
        set parity [expr {$inversions % 2}]
        puts $handle "chain [regsub {.*\[(\d+)\]} $in_port {\1}] $in_port $out_port $clock $length $parity"
        foreach inst $traced {
            puts $handle "  [string map {\\ {}} [$inst getName]]"
        }
        set status ""
        if {$length > $limit} {
            set status " FAILED, over $limit"
        }
        puts "scan: chain $in_port to $out_port on $clock holds $length flops, parity $parity$status"
    }
    close $handle
    puts "scan: chains written to $chain_file"
}

# Order a chain's flops by the late clock arrival of their leaf net, latest
# first in steps of bucket ps, with each leaf net's flops together in
# placement order. A link inside a leaf net shares its whole clock path and
# needs no hold delay. A link between two nets, where the derates part the
# clock paths, then runs into a net clocked no later than a step.
# Needs propagated clocks.
proc scan_chains::order_by_clock {chain bucket} {
    set steps [dict create]
    set groups [dict create]
    set keyed {}
    foreach inst $chain {
        set key [[[$inst findITerm CLK] getNet] getName]
        if {![dict exists $steps $key]} {
            set name [string map {\\ {}} [$inst getName]]
            set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
            dict set steps $key [expr {int(floor($arrival / $bucket))}]
            dict set groups $key [dict size $groups]
        }
        lappend keyed [list [dict get $steps $key] [dict get $groups $key] $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    return [lmap item [lsort -integer -decreasing -index 0 $keyed] {lindex $item 2}]
}

# Return the pin nearest the chain's last flop on the way to the output
# port: the input of the port's buffers, or the port itself. The walk stops
# at a net that feeds anything else, since a buffer that also drives logic
# must stay on its own flop.
proc scan_chains::tail_pin {out_port} {
    set tail [[ord::get_db_block] findBTerm $out_port]
    set net [$tail getNet]
    while {1} {
        set loads [llength [$net getBTerms]]
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                incr loads
            }
        }
        set pin [driver $net]
        if {$pin eq "NULL"} {
            error "scan: no driver on the way to $out_port"
        }
        set inst [$pin getInst]
        if {$loads != 1 || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return $tail
        }
        set tail [$inst findITerm A]
        set net [$tail getNet]
    }
}

# Link a chain's flops again in a new order between the same input net and
# tail pin, keeping the port buffers, and sweep the links left without loads
proc scan_chains::relink {order start_net tail} {
    set block [ord::get_db_block]
    set old_names {}
    foreach inst $order {
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne "NULL"} {
            lappend old_names [[$pin getNet] getName]
        }
        $pin disconnect
    }
    set net $start_net
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
            [$inst findITerm QN] connect $net
        }
    }
    if {[$tail getNet] ne "NULL"} {
        lappend old_names [[$tail getNet] getName]
    }
    $tail disconnect
    $tail connect $net
    foreach name [lsort -unique $old_names] {
        set old [$block findNet $name]
        if {$old ne "NULL"} {
            sweep $old
        }
    }
}

# Stitch every chain of a level again in clock order, keeping its ports,
# its flops and the synchronizer rule at its end, and record it
proc scan_chains::restitch_by_clock {plan chain_file bucket limit sync_pattern} {
    set chain_ports {}
    foreach item $plan {
        lassign $item clock first count
        for {set index 0} {$index < $count} {incr index} {
            set in_port "scan_in\[[expr {$first + $index}]\]"
            set out_port "scan_out\[[expr {$first + $index}]\]"
            set chain [lindex [trace $out_port] 1]
            set start_net [[[lindex $chain 0] findITerm SI] getNet]
            set tail [tail_pin $out_port]
            set order [end_off_sync [order_by_clock $chain $bucket] $sync_pattern]
            relink $order $start_net $tail
            lappend chain_ports [list $in_port $out_port $clock $order]
        }
    }
    record $chain_ports $chain_file $limit $sync_pattern
}
