# Tile floorplan

source [file dirname [info script]]/setup.tcl

# Size the core for 58% utilization after the scan swap. The height is the
# outline's, which keeps a strip for the top's wires above the tiles.
source $flow_dir/common/outline.tcl
set margin $core_margin
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_height [expr {$tile_rows * $row_height}]
set sites [expr {int(ceil($cell_area / $tile_utilization / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Route signals on M2 to M6, and keep M1 for the cells
set_routing_layers -signal M2-M6 -clock M4-M6

# Swap in scan flops and drive every test enable
swap_scan_flops
connect_test_enables scan_en

# Put the record bus, clock and returns north, toward the strip
set north [get_ports {clk rst_n rec_* busy}]
set_io_pin_constraint -region top:* -pin_names [lmap port $north {get_full_name $port}]

# Put the coverage port and the scan ends south, over the block's edge pins
set south [get_ports {cov_* scan_*}]
set_io_pin_constraint -region bottom:* -pin_names [lmap port $south {get_full_name $port}]
place_pins -hor_layers M4 -ver_layers M5

# Tap the wells within reach of every cell
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

source [file dirname [info script]]/power.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
