# Tile design and constraints

set flow_dir [file normalize [file dirname [info script]]/..]
set build $::env(FLOW_BUILD)
source $flow_dir/common/lef.tcl
source $flow_dir/common/liberty.tcl
source $flow_dir/common/scan.tcl

# Read the synthesized netlist
read_verilog $build/synth.v
link_design ecr_tile

# Time the functional mode at the slow corner
read_sdc constraints/ecr_tile.func.sdc
source $flow_dir/common/rc.tcl
