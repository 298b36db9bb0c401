# Scan chains by place

# Chains of each level: clock port, first chain, chain count. The tiles'
# chains at the top run through their own ports and are wired in the RTL.
set scan_plan {
    ecr_tile {{clk 0 6}}
    ecr_top {{core_clk 48 15} {apb_clk 63 1}}
}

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

set scan_block [ord::get_db_block]
set scan_level [$scan_block getName]
if {![dict exists $scan_plan $scan_level]} {
    error "scan: no chain plan for $scan_level"
}

# Drive every scan flop's SE pin and every clock gate's test pin from the
# scan enable, unless a buffer tree of it already does
set scan_enable_port scan_en
set enable_net [scan_chains::port_net $scan_enable_port]
set flops_by_clock {}
set loose {}
foreach inst [$scan_block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match ICG* $master]} {
        continue
    }
    set old [[$inst findITerm SE] getNet]
    if {$old eq "NULL" || [scan_chains::source_port $old {BUF|HB|INV}] ne $scan_enable_port} {
        lappend loose [$inst findITerm SE]
    }
    if {[string match SDFH* $master]} {
        set clock [scan_chains::source_port [[$inst findITerm CLK] getNet] {BUF|HB|INV|ICG}]
        dict lappend flops_by_clock $clock $inst
    }
}
foreach pin $loose {
    set old [$pin getNet]
    $pin disconnect
    $pin connect $enable_net
    if {$old ne "NULL"} {
        scan_chains::sweep $old
    }
}
set joined [llength $loose]
puts "scan: $scan_enable_port joined to $joined more SE pins"

# Stitch each clock's flops into its chains, keeping synchronizer first
# stages (instances of ecr_sync) off the chain ends
set scan_limit 700
set scan_sync_pattern {*_sync.first*}
set chain_ports {}
set overfull 0
set clocks [lmap item [dict get $scan_plan $scan_level] {lindex $item 0}]
dict for {clock flops} $flops_by_clock {
    if {[lsearch -exact $clocks $clock] < 0} {
        error "scan: [llength $flops] scan flops on clock '$clock' have no chain, such as [[lindex $flops 0] getName]"
    }
}
foreach item [dict get $scan_plan $scan_level] {
    lassign $item clock first count
    set flops {}
    if {[dict exists $flops_by_clock $clock]} {
        set flops [dict get $flops_by_clock $clock]
    }
    set chains [scan_chains::order $flops $count]
    for {set index 0} {$index < $count} {incr index} {
        set in_port "scan_in\[[expr {$first + $index}]\]"
        set out_port "scan_out\[[expr {$first + $index}]\]"
        set chain [scan_chains::end_off_sync [lindex $chains $index] $scan_sync_pattern]
        scan_chains::stitch $chain $in_port $out_port
        lappend chain_ports [list $in_port $out_port $clock $chain]
        if {[llength $chain] > $scan_limit} {
            incr overfull
        }
    }
}

# Trace every chain back through the database and record it for the shift test
set chain_file $::env(FLOW_BUILD)/scan_chains.txt
set handle [open $chain_file w]
puts $handle "# chain, input, output, clock, length, inversion parity, then the flops from input to output"
foreach item $chain_ports {
    lassign $item in_port out_port clock chain
    lassign [scan_chains::trace $out_port] traced_in traced inversions
    if {$traced_in ne $in_port || $traced ne $chain} {
        error "scan: chain to $out_port traces back to $traced_in with [llength $traced] flops, not as stitched"
    }
    set last [lindex $traced end]
    if {[string match $scan_sync_pattern [$last getName]]} {
        error "scan: chain to $out_port ends on synchronizer stage [$last getName]"
    }
    set length [llength $traced]
    set parity [expr {$inversions % 2}]
    puts $handle "chain [regsub {.*\[(\d+)\]} $in_port {\1}] $in_port $out_port $clock $length $parity"
    foreach inst $traced {
        puts $handle "  [string map {\\ {}} [$inst getName]]"
    }
    set status ""
    if {$length > $scan_limit} {
        set status " FAILED, over $scan_limit"
    }
    puts "scan: chain $in_port to $out_port on $clock holds $length flops, parity $parity$status"
}
close $handle
if {$overfull > 0} {
    puts "scan: FAILED $overfull chains hold more than $scan_limit flops"
}
puts "scan: chains written to $chain_file"
