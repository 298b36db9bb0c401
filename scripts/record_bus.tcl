# Record broadcast edge rate and arrival

# Read the settings from make
set netlist $::env(RECORD_NETLIST)
set spef $::env(RECORD_SPEF)
set tile_lib $::env(RECORD_TILE_LIB)
set sdc $::env(RECORD_SDC)
set tile_sdc $::env(RECORD_TILE_SDC)
set farthest_file $::env(RECORD_FARTHEST)
set out $::env(RECORD_OUT)

# Stop on a missing input
foreach input [list $netlist $spef $tile_lib $sdc $tile_sdc $farthest_file] {
    if {![file readable $input]} {
        puts "record timing: FAIL, missing file $input"
        exit 1
    }
}
file mkdir $out

# Take the record budget from the tile's own constraints
set file [open $tile_sdc]
set text [read $file]
close $file
if {![regexp {set_input_delay \S+ -max ([0-9.]+) \[get_ports \{rec_valid rec_record\[\*\] rec_bin\[\*\]\}\]} $text -> budget]} {
    puts "record timing: FAIL, no record input delay in $tile_sdc"
    exit 1
}

# Read the kit at the slow corner, the SRAMs and the tile's slow view. The
# timer has no dont-use list, which steers only repair.
if {[info commands set_dont_use] eq ""} {
    proc set_dont_use {args} {}
}
source flow/common/liberty.tcl
read_liberty $tile_lib

# Link the routed top and annotate its wires
puts "record timing: reading $netlist"
read_verilog $netlist
link_design ecr_top
puts "record timing: reading $spef"
read_spef $spef

# Apply the functional constraints with the built clock tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Convert the timer's time unit to picoseconds, and refuse a missing value
set to_ps [expr {[sta::time_ui_sta 1.0] * 1e12}]
proc picoseconds {value what} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        puts "record timing: FAIL, $what has no value ($value)"
        exit 1
    }
    return [expr {$value * $::to_ps}]
}

# Count arrivals from the mean clock arrival of the top's registers. The
# tile's budget counts from the mean of its own registers, and each tile's
# clock is delayed until its pin plus the view's insertion delay lands on the
# top's mean, so both count from nearly the same edge.
set reference [picoseconds [mean_clock_arrival core_clk] "the mean arrival of core_clk"]
puts [format "record timing: mean clock arrival of the top's registers %.1f ps" $reference]

# Collect the record inputs of every tile
set tiles [get_cells -hierarchical -filter "ref_name == ecr_tile"]
if {![llength $tiles]} {
    puts "record timing: FAIL, no instance of ecr_tile"
    exit 1
}
set figures [dict create]
set pin_of [dict create]
set lines {}
set unchecked {}
foreach tile $tiles {
    set tile_name [string map {\\ {}} [get_full_name $tile]]
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
        set name [string map {\\ {}} [get_full_name $pin]]
        if {![regexp {/rec_(valid|record\[\d+\]|bin\[\d+\])$} $name]} {
            continue
        }
        set slew [picoseconds [get_property $pin slew_max] "the slew at $name"]
        set arrival [expr {max([picoseconds [get_property $pin arrival_max_rise] "the rising arrival at $name"],
                               [picoseconds [get_property $pin arrival_max_fall] "the falling arrival at $name"])}]
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
            set slack [expr {$slack * $::to_ps}]
        } else {
            set slack INF
            lappend unchecked $name
        }
        set relative [expr {$arrival - $reference}]
        dict set figures $name [list $tile_name $slew $relative $slack]
        dict set pin_of $name $pin
        lappend lines [format "%-40s %8.1f %8.1f %8s" $name $slew $relative \
            [expr {$slack eq "INF" ? "none" : [format %.1f $slack]}]]
    }
}
if {![dict size $figures]} {
    puts "record timing: FAIL, no record input pin on the tiles"
    exit 1
}

# Write every pin's figures
set file [open $out/record_pins.rpt w]
puts $file [format "%-40s %8s %8s %8s" pin slew_ps late_ps slack_ps]
puts $file [join [lsort $lines] \n]
close $file

# Find the worst of one figure over some pins: its value and pin
proc worst {figures names index sense} {
    set best ""
    set where ""
    foreach name $names {
        set value [lindex [dict get $figures $name] $index]
        if {$value eq "INF"} {
            continue
        }
        if {$best eq "" || ($sense eq "max" && $value > $best) || ($sense eq "min" && $value < $best)} {
            set best $value
            set where $name
        }
    }
    return [list $best $where]
}

# Print each tile's worst figures, the latest arrival apart for the pins
# that the tile's view checks
puts [format "record timing: %-20s %5s %9s %9s %12s %9s" tile pins "slew ps" "late ps" "late, all ps" "slack ps"]
foreach tile [lsort [lmap tile $tiles {string map {\\ {}} [get_full_name $tile]}]] {
    set names {}
    set checked {}
    dict for {name values} $figures {
        if {[lindex $values 0] eq $tile} {
            lappend names $name
            if {$name ni $unchecked} {
                lappend checked $name
            }
        }
    }
    set slack [lindex [worst $figures $checked 3 min] 0]
    puts [format "record timing: %-20s %5d %9.1f %9.1f %12.1f %9s" $tile [llength $names] \
        [lindex [worst $figures $names 1 max] 0] [lindex [worst $figures $checked 2 max] 0] \
        [lindex [worst $figures $names 2 max] 0] [expr {$slack eq "" ? "none" : [format %.1f $slack]}]]
}

# Read the farthest pin of each bit, from the wiring report
set file [open $farthest_file]
set farthest [lsort -unique [split [string trim [read $file]] \n]]
close $file
foreach name $farthest {
    if {![dict exists $figures $name]} {
        puts "record timing: FAIL, farthest pin $name is no record input of a tile"
        exit 1
    }
}
if {![llength $farthest]} {
    puts "record timing: FAIL, $farthest_file lists no pin"
    exit 1
}

# Print the figures. A pin that the tile's view gives no setup check leads
# to no register in the tile, so its arrival is listed apart.
set checked {}
foreach name [dict keys $figures] {
    if {$name ni $unchecked} {
        lappend checked $name
    }
}
lassign [worst $figures $farthest 1 max] far_slew far_pin
lassign [worst $figures [dict keys $figures] 1 max] all_slew all_pin
lassign [worst $figures $checked 2 max] late late_pin
lassign [worst $figures [dict keys $figures] 2 max] late_all late_all_pin
lassign [worst $figures $checked 3 min] slack slack_pin
puts [format "record timing: record pins %d, farthest pins %d" [dict size $figures] [llength $farthest]]
puts [format "record timing: worst slew at a farthest pin %.1f ps (%s)" $far_slew $far_pin]
puts [format "record timing: worst slew over all record pins %.1f ps (%s)" $all_slew $all_pin]
puts [format "record timing: latest arrival after the mean clock %.1f ps (%s), budget %.1f ps, margin %.1f ps" \
    $late $late_pin $budget [expr {$budget - $late}]]
puts [format "record timing: latest arrival after the mean clock, pins without a check included, %.1f ps (%s)" \
    $late_all $late_all_pin]
puts [format "record timing: worst setup slack at a record pin %.1f ps (%s)" $slack $slack_pin]

# List the pins that the tile's view gives no setup check
set groups [lsort -dictionary -unique [lmap name $unchecked {regsub {^.*/} $name {}}]]
puts "record timing: [llength $unchecked] record pins have no setup check in the tile's view ([join $groups { }])"

# Write the latest paths and the one to the slowest edge
set file [open $out/record_paths.rpt w]
foreach {title name} [list "latest arrival" $late_pin "latest arrival, no check" $late_all_pin \
                          "slowest edge" $all_pin "slowest edge at a farthest pin" $far_pin] {
    set path [sta::vertex_worst_arrival_path [lindex [[dict get $pin_of $name] vertices] 0] max]
    with_output_to_variable text [list sta::report_path_cmd $path]
    puts $file "$title: $name"
    puts $file $text
}
close $file
puts "record timing: wrote $out/record_pins.rpt and $out/record_paths.rpt"
