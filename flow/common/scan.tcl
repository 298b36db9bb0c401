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
