# Abstract and timing views of a level read back in the router

set flow_dir [file normalize [file dirname [info script]]/..]
set level $::env(CHECK_LEVEL)
set views $::env(CHECK_DIR)
source $flow_dir/common/lef.tcl
if {[info exists ::env(CHECK_BLOCK_DIR)]} {
    read_lef $::env(CHECK_BLOCK_DIR)/ecr_tile.lef
}
read_lef $views/$level.lef

# Find the abstract with its pins, supplies and obstructions
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    error "check: $level.lef holds no macro $level"
}
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[llength [$mterm getMPins]] == 0} {
        error "check: pin $name of $level has no shape"
    }
    set type [$mterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
        lappend supplies $name:$type
    } else {
        lappend signals $name
    }
}
set signals [lsort $signals]
if {[lsort $supplies] ne {VDD:POWER VSS:GROUND}} {
    error "check: $level.lef has the supply pins {$supplies}, not VDD and VSS"
}
if {[llength [$master getObstructions]] == 0} {
    error "check: $level.lef has no obstructions"
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "check: %s.lef %.3f x %.3f um, %d signal pins, supplies VDD and VSS" $level \
    [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}] [llength $signals]]

# Place the abstract with its timing views in a wrapper of one instance,
# because the router answers questions on timing views only once a design
# is linked
foreach view_corner {SS TT FF} {
    read_liberty $views/${level}_$view_corner.lib
}
set wrapper $::env(FLOW_BUILD)/${level}_wrapper.v
set handle [open $wrapper w]
puts $handle "module ${level}_wrapper ();\n  $level u_block ();\nendmodule"
close $handle
read_verilog $wrapper
link_design ${level}_wrapper
set bound [get_lib_cells -of_objects [get_cells u_block]]
if {[llength $bound] != 1 || [get_name $bound] ne $level} {
    error "check: the instance of $level binds to no timing view"
}
puts "check: an instance of $level binds to [get_full_name $bound]"

# Count each timing view's pins and arcs, and hold the pins to the abstract's
source $flow_dir/handoff/check_liberty.tcl
dict for {view_corner pins} $liberty_pins {
    if {$pins ne $signals} {
        error "check: ${level}_$view_corner.lib and $level.lef differ in their pins"
    }
}
puts "check: abstract and timing views of $level agree"
