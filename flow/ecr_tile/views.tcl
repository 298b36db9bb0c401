# Tile abstract and timing views for the top

set flow_dir [file normalize [file dirname [info script]]/..]
set build $::env(FLOW_BUILD)
source $flow_dir/common/liberty.tcl
read_db $build/placed.odb
read_sdc constraints/ecr_tile.func.sdc
source $flow_dir/common/rc.tcl
estimate_parasitics -placement

# Drive the clock port ideally, because the model would count the port's
# driving cell into every arc and the top drives the pin itself
set_drive 0 [get_ports clk]

# Write the abstract once, and the timing view of this session's one corner
file mkdir $build/views
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/ecr_tile.lef
}
write_timing_model -library_name ecr_tile_$corner -cell_name ecr_tile $build/views/ecr_tile_$corner.lib
