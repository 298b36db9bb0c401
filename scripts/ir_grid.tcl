# Static drop of one level's grid

# Read the kit and the layout, with the cell views for the command units of
# the wire values and for the timer's own power of each cell
set ::env(FLOW_CORNER) TT
source flow/common/lef.tcl
# The cell bar at the end of the views file needs a linked design, which
# the drop analysis does not use, so only that error is let through.
if {[catch {source flow/common/liberty.tcl} message]} {
    if {![string match "*no network has been linked*" $message]} {
        error $message
    }
}
if {[info exists ::env(IR_LEF)]} {
    read_lef $::env(IR_LEF)
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$block getDbUnitsPerMicron]

# Set the grid's sheet resistances from the kit's wire values
source flow/common/rc.tcl
# The kit gives M8 and M9 no resistance. They take the sheet resistance of
# M7, which is also what the sign-off's drop check gives them, in place of
# the narrow-wire figures that the timing flow uses. The value is stated a
# micron of minimum-width wire, in kOhm, as set_layer_rc takes it.
set top_sheet [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
    set width [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
    set_layer_rc -layer $layer -resistance [expr {1e-3 * $top_sheet / $width}] -capacitance 1e-10
}
foreach layer {M1 M4 M6 M7 M8 M9} {
    puts [format "ir sheet %s %.4f" $layer [[$tech findLayer $layer] getResistance]]
}

# Read the target power of every instance, in watts
set target [dict create]
set handle [open $::env(IR_POWER)]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name watts
    dict set target $name $watts
}
close $handle
set master_watts [dict create {*}$::env(IR_MASTER_POWER)]

# The solver adds the timer's own power of each cell to the power set here.
# With every toggle rate at zero that is the cell's leakage, so each cell
# is set to its target less that figure.
set_power_activity -global -density 0 -duty 0
set scene [sta::cmd_scene]
set timer_watts [dict create]
foreach cell [get_cells *] {
    dict set timer_watts [string map {\\ {}} [get_full_name $cell]] [lindex [sta::instance_power $cell $scene] 3]
}

# Set each instance, and count the logic ones that have no target
set total 0.0
set solved 0.0
set missing 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $master_watts $master]} {
        set watts [dict get $master_watts $master]
    } elseif {[dict exists $target $name]} {
        set watts [dict get $target $name]
    } else {
        set watts 0.0
        if {[[$inst getMaster] getType] in {CORE BLOCK}} {
            incr missing
            if {$missing <= 20} {
                puts "ir no power for $name ($master)"
            }
        }
    }
    set own 0.0
    if {[dict exists $timer_watts $name]} {
        set own [dict get $timer_watts $name]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$watts - $own}]
    set total [expr {$total + $watts}]
    set solved [expr {$solved + $watts - $own}]

    # List the macros and blocks with their outlines in microns
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        puts [format "ir block %s %s %s %.4f %.4f %.4f %.4f" $name $master [$inst getOrient] \
            [expr {[$box xMin] / double($microns)}] [expr {[$box yMin] / double($microns)}] \
            [expr {[$box xMax] / double($microns)}] [expr {[$box yMax] / double($microns)}]]
    }
}
puts [format "ir figures power_w %.6e set_w %.6e missing %d" $total $solved $missing]

# Solve each rail, fed at its pins or at the given sources
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    set sources {}
    if {[info exists ::env(IR_SOURCES_$net)]} {
        set sources [list -vsrc $::env(IR_SOURCES_$net)]
    }
    puts "ir solving $net"
    analyze_power_grid -net $net {*}$sources -voltage_file $::env(IR_OUT)/$net.voltage.csv
}
