# Standard-cell power from simulated activity

# Read the kit at the typical corner
set ::env(FLOW_CORNER) TT
source flow/common/lef.tcl
# The cell bar at the end of the views file needs a linked design, which
# power analysis does not use, so only that error is let through.
if {[catch {source flow/common/liberty.tcl} message]} {
    if {![string match "*no network has been linked*" $message]} {
        error $message
    }
}
if {[info exists ::env(POWER_LEF)]} {
    read_lef $::env(POWER_LEF)
}
if {[info exists ::env(POWER_LIBERTY)]} {
    read_liberty $::env(POWER_LIBERTY)
}

# Read the design, from its layout where wires must be estimated
if {[info exists ::env(POWER_DEF)]} {
    read_def $::env(POWER_DEF)
} else {
    read_verilog $::env(POWER_NETLIST)
    link_design $::env(POWER_TOP)
}
if {[info exists ::env(POWER_SPEF)]} {
    read_spef $::env(POWER_SPEF)
    puts "power parasitics extracted $::env(POWER_SPEF)"
} else {
    source flow/common/rc.tcl
    estimate_parasitics -placement
    puts "power parasitics estimated from placement"
}

# Name the masters that are priced apart from the standard cells
set macros {ecr_tile fakeram_256x128 fakeregfile_128x64}

proc plain_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

proc read_table {path} {
    set table [dict create]
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] name density duty
        dict set table $name [list $density $duty]
    }
    close $handle
    return $table
}

proc annotate {table} {
    # Convert toggles a ns into the timer's own time unit
    set scale [expr {1e9 * [sta::time_ui_sta 1.0]}]
    set counts [dict create nets 0 nets_missing 0 inputs 0 drivers 0]
    set missing {}

    # Give each driven net's driver the toggles of the net of the same name.
    # Loads take them from their drivers.
    foreach net [get_nets *] {
        if {[sta::Net_is_power $net] || [sta::Net_is_ground $net]} {
            continue
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        set inputs {}
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "input"} {
                lappend inputs $port
            }
        }
        if {[llength $drivers] == 0 && [llength $inputs] == 0} {
            continue
        }
        set name [plain_name $net]
        dict incr counts nets
        if {![dict exists $table $name]} {
            dict incr counts nets_missing
            lappend missing $name
            continue
        }
        lassign [dict get $table $name] density duty
        set density [expr {$density * $scale}]
        foreach port $inputs {
            set_power_activity -input_ports $port -density $density -duty $duty
            dict incr counts inputs
        }
        foreach pin $drivers {
            set_power_activity -pins $pin -density $density -duty $duty
            dict incr counts drivers
        }
    }
    foreach name [lrange $missing 0 19] {
        puts "power no activity for net $name"
    }
    return $counts
}

# Price every run, splitting standard cells from macros. No clock is defined,
# so that every clock net takes its simulated toggles. A defined clock would
# count the tile's clock tree at full rate even while the top's gate holds
# the tile clock.
set instance_files [dict create]
if {[info exists ::env(POWER_INSTANCES)]} {
    foreach item $::env(POWER_INSTANCES) {
        lassign [split $item =] label path
        dict set instance_files $label $path
    }
}
foreach item $::env(POWER_TABLES) {
    lassign [split $item =] label path
    puts "power table $label $path"
    set counts [annotate [read_table $path]]
    report_power
    set cells 0.0
    set macro 0.0
    set listing {}
    foreach cell [get_cells *] {
        set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
        if {[lsearch -exact $macros [get_property $cell ref_name]] >= 0} {
            set macro [expr {$macro + $watts}]
        } else {
            set cells [expr {$cells + $watts}]
        }
        lappend listing "[plain_name $cell]\t$watts"
    }
    if {[dict exists $instance_files $label]} {
        set handle [open [dict get $instance_files $label] w]
        puts $handle [join $listing \n]
        close $handle
    }
    set line "power figures $label standard_cell_mw [expr {$cells * 1e3}] macro_mw [expr {$macro * 1e3}]"
    dict for {key value} $counts {
        append line " $key $value"
    }
    puts $line
}
