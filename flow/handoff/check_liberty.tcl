# Timing views of a level read back in the timer

set level $::env(CHECK_LEVEL)
set views $::env(CHECK_DIR)

# Read each corner's view, and keep the bit-level pins of its one cell. The
# timer lists a bus beside its bits, so the bus itself is left out.
set liberty_pins [dict create]
foreach view_corner {SS TT FF} {
    set library ${level}_$view_corner
    if {[llength [get_libs -quiet $library]] == 0} {
        read_liberty $views/$library.lib
    }
    set cell [get_lib_cells -quiet $library/$level]
    if {[llength $cell] != 1} {
        error "check: $library.lib holds no cell $level"
    }
    set names [lmap pin [get_lib_pins -quiet $library/$level/*] {get_name $pin}]
    set buses [dict create]
    foreach name $names {
        set bracket [string first "\[" $name]
        if {$bracket > 0} {
            dict set buses [string range $name 0 [expr {$bracket - 1}]] 1
        }
    }
    set bits {}
    foreach name $names {
        if {![dict exists $buses $name]} {
            lappend bits $name
        }
    }
    set bits [lsort $bits]
    set arcs [llength [join [get_timing_edges -of_objects $cell]]]
    if {[llength $bits] == 0 || $arcs == 0} {
        error "check: $library.lib gives $level [llength $bits] pins and $arcs timing arcs"
    }
    puts "check: $library.lib [llength $bits] pins, $arcs timing arcs"
    dict set liberty_pins $view_corner $bits
}

# Hold every corner to the same pins
foreach view_corner {TT FF} {
    if {[dict get $liberty_pins $view_corner] ne [dict get $liberty_pins SS]} {
        error "check: ${level}_$view_corner.lib and ${level}_SS.lib differ in their pins"
    }
}
puts "check: timing views of $level read"
