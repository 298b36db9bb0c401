# Top abstract and timing views for chip integration

set flow_dir [file normalize [file dirname [info script]]/..]
set build $::env(FLOW_BUILD)
set views $::env(VIEWS_DIR)
source $flow_dir/common/liberty.tcl

# Read the tiles' timing view of this session's one corner
read_liberty $::env(TILE_VIEWS)/ecr_tile_$corner.lib
read_db $::env(VIEWS_DATABASE)

# Time the routed top without the ports' driving cells, because the model
# would count a driver into every arc and the chip drives each pin itself
set view_sdc $build/ecr_top.views.sdc
set source [open constraints/ecr_top.func.sdc]
set copy [open $view_sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $copy $line
    }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
source $flow_dir/common/rc.tcl
read_spef $::env(VIEWS_SPEF)

# Write the abstract once, and the timing view of this session's one corner
file mkdir $views
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/ecr_top.lef
    puts "views: wrote $views/ecr_top.lef"
}
write_timing_model -library_name ecr_top_$corner -cell_name ecr_top $views/ecr_top_$corner.lib
puts "views: wrote $views/ecr_top_$corner.lib"
report_worst_slack -max
report_worst_slack -min
