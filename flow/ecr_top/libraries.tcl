# Top timing views at the slow and fast corners

set tile_views [file dirname $build]/ecr_tile/views
set timing_corners {SS FF}
source $flow_dir/common/liberty.tcl

# Read each corner's tile view, written in a session of that corner alone
foreach timing_corner $timing_corners {
    read_liberty -corner $timing_corner $tile_views/ecr_tile_$timing_corner.lib
}
