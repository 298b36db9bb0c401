# Scan chains by place

source [file dirname [info script]]/scan_procs.tcl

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
scan_chains::record $chain_ports $::env(FLOW_BUILD)/scan_chains.txt $scan_limit $scan_sync_pattern
if {$overfull > 0} {
    puts "scan: FAILED $overfull chains hold more than $scan_limit flops"
}
