# Tile abstract and timing views for the top

set flow_dir [file normalize [file dirname [info script]]/..]
set build $::env(FLOW_BUILD)
source $flow_dir/common/liberty.tcl
read_db $build/final.odb

# Time the routed tile without the ports' driving cells, because the model
# would count a driver into every arc and the top drives each pin itself
file mkdir $build/views
set view_sdc $build/views/ecr_tile.views.sdc
set source [open constraints/ecr_tile.func.sdc]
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
read_spef $build/final.spef

# Write the abstract once, and the timing view of this session's one corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/ecr_tile.lef
}
write_timing_model -library_name ecr_tile_$corner -cell_name ecr_tile $build/views/ecr_tile_$corner.lib
report_worst_slack -max
report_worst_slack -min
