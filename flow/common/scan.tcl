# Scan flops, test enables and chains by database edits

# Replace each plain flop with its scan twin of the same size and threshold.
# The twin has two more pins, so each flop is made anew under its own name
# and takes over the CLK, D and QN nets.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> size vt]} {
            continue
        }
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "no scan twin for $name"
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $inst_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
    return $swapped
}

# Return the net on a top-level port, making one where the netlist has none
proc port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# Drive every scan flop's SE pin and every clock gate's test pin from the
# scan enable port. Synthesis ties the inferred gates' test pins low.
proc connect_test_enables {port} {
    set enable [port_net $port]
    set flops 0
    set gates 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match SDFH* $name]} {
            [$inst findITerm SE] connect $enable
            incr flops
        } elseif {[string match ICG* $name]} {
            set pin [$inst findITerm SE]
            set old [$pin getNet]
            if {$old ne "NULL" && [$old getName] eq [$enable getName]} {
                continue
            }
            $pin disconnect
            $pin connect $enable
            incr gates
        }
    }
    remove_unloaded_ties
    puts "scan: $port drives $flops scan flops and $gates clock gates newly"
}

# Remove tie cells whose outputs no longer drive anything
proc remove_unloaded_ties {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        set loads 0
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$pin isOutputSignal]} {
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                if {$loads == 0} {
                    $pin disconnect
                    odb::dbNet_destroy $net
                }
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
        }
    }
}

# Return the clock port that reaches a flop's CLK pin through clock gates and buffers
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    return ""
}

# Order flops into chains by place. The chains part the flops into upright
# stripes from west to east, and each chain runs up and down its stripe in
# bands, so that links stay short.
proc order_chains {flops count band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend keyed [list $x $y $inst]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set total [llength $keyed]
    set chains {}
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last [expr {($k + 1) * $total / $count - 1}]
        set stripe [lrange $keyed $first $last]
        set rows {}
        foreach item $stripe {
            lassign $item x y inst
            dict lappend rows [expr {$y / $band}] $item
        }
        set chain {}
        set turn 0
        foreach row [lsort -integer [dict keys $rows]] {
            set items [lsort -integer -index 0 [dict get $rows $row]]
            if {$turn} {
                set items [lreverse $items]
            }
            foreach item $items {
                lappend chain [lindex $item 2]
            }
            set turn [expr {!$turn}]
        }
        lappend chains $chain
    }
    return $chains
}

# Move synchronizer first stages off the end of a chain, where the capture
# of the scan output would read them as a crossing
proc end_off_synchronizers {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set k $last} {$k > 0} {incr k -1} {
        if {![string match *_sync.first* [[lindex $chain $k] getName]]} {
            break
        }
    }
    if {$k == $last || $k == 0} {
        return $chain
    }
    return [concat [lrange $chain 0 [expr {$k - 1}]] [lrange $chain [expr {$k + 1}] end] [list [lindex $chain $k]]]
}

# Connect one chain from its scan input port to its scan output port
proc stitch_chain {chain in_port out_port} {
    set block [ord::get_db_block]
    set net [port_net $in_port]
    foreach inst $chain {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $net
        }
    }

    # Take the output port off its tie, directly or behind a buffer
    set out [port_net $out_port]
    set driver ""
    foreach pin [$out getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set pin [$driver findITerm A]
        $pin disconnect
        $pin connect $net
    } else {
        if {$driver ne ""} {
            foreach pin [$driver getITerms] {
                if {[$pin isOutputSignal]} {
                    $pin disconnect
                }
            }
        }
        set bterm [$block findBTerm $out_port]
        $bterm disconnect
        $bterm connect $net
        if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
            odb::dbNet_destroy $out
        }
    }
}

# Stitch every scan flop of one clock into chains, each meant to hold at most limit flops
proc stitch_scan_chains {clock in_ports out_ports limit} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [clock_root $inst] eq $clock} {
            lappend flops $inst
        }
    }
    # Stitch every flop even where the chains run over their limit, so that
    # no scan input is left open, and report the overflow for the checks
    set count [llength $in_ports]
    if {[llength $flops] > $count * $limit} {
        puts "scan: FAILED [llength $flops] flops on $clock need more than $count chains of $limit"
    }
    set row [lindex [[ord::get_db_block] getRows] 0]
    set band [expr {8 * [[$row getSite] getHeight]}]
    set chains [order_chains $flops $count $band]
    foreach chain $chains in_port $in_ports out_port $out_ports {
        set chain [end_off_synchronizers $chain]
        stitch_chain $chain $in_port $out_port
        puts "scan: chain $in_port to $out_port holds [llength $chain] flops"
    }
    remove_unloaded_ties
}
