# Top design and constraints

set flow_dir [file normalize [file dirname [info script]]/..]
set build $::env(FLOW_BUILD)
set tile_views [file dirname $build]/ecr_tile/views
source $flow_dir/common/lef.tcl
read_lef $tile_views/ecr_tile.lef
source $flow_dir/common/liberty.tcl
read_liberty $tile_views/ecr_tile_SS.lib
source $flow_dir/common/scan.tcl
source $flow_dir/common/outline.tcl

# Read the synthesized netlist
read_verilog $build/synth.v
link_design ecr_top

# Time the functional mode at the slow corner
read_sdc constraints/ecr_top.func.sdc
source $flow_dir/common/rc.tcl

# Keep repair to the kit's slew, load and fanout limits, without the router's
# extra cures of nets that neighbours could throw
source $flow_dir/../tools/layout_hooks.tcl
hook_top_repair
