# Layout picture of a placed design

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/lef.tcl
if {[info exists ::env(PICTURE_LEF)]} {
    read_lef $::env(PICTURE_LEF)
}
read_def $::env(PICTURE_DEF)
# Show cells and signal pins, and leave out the grid, which covers them
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false}]

# Leave out the macros too where asked
if {[info exists ::env(PICTURE_NO_MACROS)]} {
    lappend options -display_option {Instances/Macro false}
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
