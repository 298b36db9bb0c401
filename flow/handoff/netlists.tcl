# Netlists and parasitics of a routed level for chip integration

set flow_dir [file normalize [file dirname [info script]]/..]
set level $::env(VIEWS_LEVEL)
set views $::env(VIEWS_DIR)

# Load the final stage's corners, since the wire values take their units
# from the timing views. The top also reads the tiles' views.
set timing_corners {SS FF}
source $flow_dir/common/liberty.tcl
if {[info exists ::env(TILE_VIEWS)]} {
    foreach timing_corner $timing_corners {
        read_liberty -corner $timing_corner $::env(TILE_VIEWS)/ecr_tile_$timing_corner.lib
    }
}
read_db $::env(VIEWS_DATABASE)
file mkdir $views

# Write the netlist with and without supply pins. Taps and fill have no
# function, so both leave them out, as the final stage's netlist does.
set physical_only TAPCELL_ASAP7_75t_R
foreach vt {R L SL} {
    lappend physical_only FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical_only $views/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $views/$level.pg.v
puts "views: wrote $views/$level.v and $views/$level.pg.v"

# Extract the routed wires with the final stage's wire values and rules.
# The kit's rules hold one model, which the final stage's parasitics also
# took, so the slow, typical and fast files carry the same values.
source $flow_dir/common/rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach spef_corner {SS TT FF} {
    write_spef $views/${level}_$spef_corner.spef
    puts "views: wrote $views/${level}_$spef_corner.spef"
}
