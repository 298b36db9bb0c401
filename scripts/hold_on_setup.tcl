# Hold buffers on setup-critical paths

# Read the settings from the make target
set netlist $::env(HOLD_NETLIST)
set spef $::env(HOLD_SPEF)
set tile_liberty $::env(HOLD_TILE_LIBERTY)
set sdc $::env(HOLD_SDC)
set threshold $::env(HOLD_SETUP_PS)
set out $::env(HOLD_OUT)

# Stop on a missing input
foreach input [list $netlist $spef $tile_liberty $sdc] {
    if {![file readable $input]} {
        puts "hold on setup: FAIL missing file $input"
        exit 1
    }
}

# Read the slow corner, which times setup. The timer has no dont-use list.
if {[info commands set_dont_use] eq ""} {
    proc set_dont_use {args} {}
}
set timing_corners {SS}
source flow/common/liberty.tcl
read_liberty -corner SS $tile_liberty
read_verilog $netlist
link_design ecr_top
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Convert the timer's time unit to picoseconds
set to_ps [expr {[sta::time_ui_sta 1.0] * 1e12}]

# Take the worst setup slack through each hold buffer's output
set buffers [get_cells -filter "name =~ hold*"]
if {[llength $buffers] == 0} {
    puts "hold on setup: FAIL no hold buffer in $netlist"
    exit 1
}
set critical {}
foreach cell $buffers {
    set name [get_name $cell]
    set pin [get_pins $name/Y]
    if {[llength $pin] != 1} {
        puts "hold on setup: FAIL hold buffer $name has no output Y"
        exit 1
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        continue
    }
    set slack_ps [expr {$slack * $to_ps}]
    if {$slack_ps < $threshold} {
        lappend critical [list $slack_ps $name]
    }
}

# Write the count and the worst of them, with the end each one serves
file mkdir $out
set handle [open $out/hold_on_setup.txt w]
puts $handle "hold buffers: [llength $buffers]"
puts $handle "hold buffers with setup slack under $threshold ps through them: [llength $critical]"
foreach item [lrange [lsort -real -index 0 $critical] 0 19] {
    lassign $item slack_ps name
    set path [find_timing_paths -through [get_pins $name/Y] -path_delay max]
    set end [get_full_name [get_property [lindex $path 0] endpoint]]
    puts $handle [format "%8.1f ps  %s  to %s" $slack_ps $name $end]
}
close $handle
puts "hold on setup: [llength $critical] of [llength $buffers] hold buffers pass setup slack under $threshold ps"
puts "hold on setup: written to $out/hold_on_setup.txt"
