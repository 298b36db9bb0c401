# Top timing views at the slow and fast corners

set tile_views [file dirname $build]/ecr_tile/views
set timing_corners {SS FF}
source $flow_dir/common/liberty.tcl

# Read each corner's tile view, written in a session of that corner alone
foreach timing_corner $timing_corners {
    read_liberty -corner $timing_corner $tile_views/ecr_tile_$timing_corner.lib
}

# Repair hold with the kit's delay cells too, which the common list bars
# with the other small cells. One gives the delay of two or three buffers.
# They stay barred elsewhere, since slew and setup repair took them for
# plain buffers.
proc repair_hold {margin} {
    set delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $delay_cells
}
