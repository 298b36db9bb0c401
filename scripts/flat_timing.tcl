# Flat timing across the hierarchy

# Read the settings from the driver. FLAT_BLOCKS holds pairs of a block's
# module and its SPEF. FLAT_TOP_SPEF is empty only for an unrouted top.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set netlists $::env(FLAT_NETLISTS)
set top_spef $::env(FLAT_TOP_SPEF)
set blocks $::env(FLAT_BLOCKS)
set sdc $::env(FLAT_SDC)
set clocks $::env(FLAT_CLOCKS)
set path_count $::env(FLAT_PATHS)
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
set out $::env(FLAT_OUT)
set session "$mode $corner"

# Stop on a missing input
set inputs [concat $netlists [list $sdc]]
if {$top_spef ne ""} {
    lappend inputs $top_spef
}
foreach {module spef} $blocks {
    lappend inputs $spef
}
foreach input $inputs {
    if {![file readable $input]} {
        puts "flat: FAIL $session: missing file $input"
        exit 1
    }
}
file mkdir $out

# Read the kit at this corner only. The timer has no dont-use list, which
# steers only repair, so the Liberty script gets an empty command for it.
if {[info commands set_dont_use] eq ""} {
    proc set_dont_use {args} {}
}
set timing_corners [list $corner]
source flow/common/liberty.tcl

# Link the top over the blocks' own netlists
foreach netlist $netlists {
    puts "flat: reading $netlist"
    read_verilog $netlist
}
link_design $top

# Annotate the top's own nets, then every copy of each block
if {$top_spef ne ""} {
    puts "flat: reading $top_spef"
    read_spef $top_spef
}
set copies {}
foreach {module spef} $blocks {
    set instances [get_cells -hierarchical -filter "ref_name == $module"]
    if {![llength $instances]} {
        puts "flat: FAIL $session: no instance of $module under $top"
        exit 1
    }
    foreach instance $instances {
        set name [get_full_name $instance]
        puts "flat: reading $spef for $name"
        read_spef -path $name $spef
        lappend copies $name
    }
}

# Apply the mode's constraints. The port budgets of the SDC count from the
# registers' mean clock arrival once the tree is marked built.
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# Convert the timer's time unit to picoseconds
set to_ps [expr {[sta::time_ui_sta 1.0] * 1e12}]
proc picoseconds {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return INF
    }
    format %.2f [expr {$value * $::to_ps}]
}

# Time setup and hold
set setup_slack [picoseconds [worst_slack -max]]
set hold_slack [picoseconds [worst_slack -min]]
set setup_tns [picoseconds [total_negative_slack -max]]
set hold_tns [picoseconds [total_negative_slack -min]]
set setup_violations [sta::endpoint_violation_count max]
set hold_violations [sta::endpoint_violation_count min]

# Write the worst paths of each path group
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/hold.rpt
report_checks -path_delay max -group_path_count $path_count -format end -digits 3 > $out/ends.rpt
report_checks -path_delay min -group_path_count $path_count -format end -digits 3 >> $out/ends.rpt

# List the drivers that no SPEF annotates, whole or in part. The report
# indents a driver by one space and the loads that its SPEF misses by two.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set file [open $out/annotation.rpt]
set annotation [read $file]
close $file
set drivers {}
set partial {}
set counted_lines 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count part]} {
        incr counted_lines
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
        dict set drivers $driver {}
        if {$part ne ""} {
            dict set partial $driver 1
        }
    } elseif {[regexp {^  (\S+)$} $line -> load]} {
        dict lappend drivers $driver $load
    } elseif {[string trim $line] ne ""} {
        puts "flat: FAIL $session: unread annotation line: $line"
        exit 1
    }
}
if {$counted_lines != 2} {
    puts "flat: FAIL $session: the annotation report has no driver counts"
    exit 1
}

# Count a driver's loads across the hierarchy. A driver without a load has
# no wire to annotate, so it is listed apart and not counted.
proc flat_loads {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        return -1
    }
    set loads 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr loads
        }
    }
    $pins finish
    return $loads
}

# Count every unannotated driver with a load. A driver inside a block copy
# whose net has no parasitics at all points at that block's SPEF. The report
# escapes the brackets of instance names, so compare without the escapes.
proc in_block {name copies} {
    set plain [string map {\\ {}} $name]
    foreach copy $copies {
        if {[string first "$copy/" $plain] == 0} {
            return 1
        }
    }
    return 0
}
set unannotated 0
set unannotated_partial 0
set unannotated_in_blocks 0
set floating 0
set listing {}
dict for {driver loads} $drivers {
    set count [flat_loads $driver]
    if {$count == 0} {
        lappend listing "floating $driver"
        incr floating
        continue
    }
    incr unannotated
    if {$count < 0} {
        lappend listing "not found $driver"
    } elseif {[dict exists $partial $driver]} {
        lappend listing "partial $driver $loads"
        incr unannotated_partial
    } elseif {[in_block $driver $copies]} {
        lappend listing "block $driver"
        incr unannotated_in_blocks
    } else {
        lappend listing "whole $driver"
    }
}
set file [open $out/unannotated.rpt w]
puts $file [join $listing \n]
close $file

# Find the registers that no check times, those whose every data pin is
# unconstrained. A clock that stops at a gate leaves its registers so.
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
    dict lappend data_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set untimed {}
dict for {register pins} $data_pins {
    set timed 0
    foreach pin $pins {
        if {[picoseconds [get_property $pin slack_max]] ne "INF"} {
            set timed 1
            break
        }
    }
    if {!$timed} {
        lappend untimed $register
    }
}
set file [open $out/untimed.rpt w]
puts $file [join $untimed \n]
close $file

# Print the figures for the driver
puts "flat: figure $session registers [dict size $data_pins]"
puts "flat: figure $session setup_slack_ps $setup_slack"
puts "flat: figure $session setup_tns_ps $setup_tns"
puts "flat: figure $session setup_violations $setup_violations"
puts "flat: figure $session hold_slack_ps $hold_slack"
puts "flat: figure $session hold_tns_ps $hold_tns"
puts "flat: figure $session hold_violations $hold_violations"
puts "flat: figure $session unannotated $unannotated"
puts "flat: figure $session unannotated_partial $unannotated_partial"
puts "flat: figure $session unannotated_in_blocks $unannotated_in_blocks"
puts "flat: figure $session floating_drivers $floating"
puts "flat: figure $session untimed_registers [llength $untimed]"

# Judge the session
set faults {}
foreach {side slack} [list setup $setup_slack hold $hold_slack] {
    if {$slack eq "INF"} {
        lappend faults "no $side path is timed"
    } elseif {$slack < 0} {
        lappend faults "$side slack $slack ps"
    }
}
if {$unannotated > $unannotated_limit} {
    lappend faults "$unannotated unannotated drivers, more than $unannotated_limit"
}
if {[llength $untimed]} {
    lappend faults "[llength $untimed] untimed registers"
}
if {$top_spef eq ""} {
    lappend faults "the top's own nets have no parasitics"
}
if {[llength $faults]} {
    puts "flat: FAIL $session: [join $faults {, }]"
} else {
    puts "flat: PASS $session"
}
