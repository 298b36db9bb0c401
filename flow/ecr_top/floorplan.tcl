# Top floorplan

source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Measure the areas that set the outline: the tiles, the SRAMs and the top's
# own cells after the scan swap
set tile_area 0.0
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getName] eq "ecr_tile"} {
        set tile_area [expr {$tile_area + $area}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set own_area [expr {($cell_area + $macro_area) / 0.52}]
set ideal_height [expr {sqrt(($tile_area + $own_area) / 5.0)}]
puts [format "floorplan: tiles %.0f um2, SRAMs %.0f um2, top cells %.0f um2, own area at 52%% %.0f um2, 5:1 die %.1f x %.1f um" \
    $tile_area $macro_area $cell_area $own_area [expr {5 * $ideal_height}] $ideal_height]

# Set the die from the outline
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width [expr {$top_sites * $site_width}]
set core_height [expr {$top_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set own [expr {$die_width * $die_height - $tile_area}]
puts [format "floorplan: die %.3f x %.3f um, own area %.0f um2 at %.1f%%" $die_width $die_height $own [expr {100 * ($cell_area + $macro_area) / $own}]]

# Route signals up to M7 and keep M8 and M9 for power
set_routing_layers -signal M2-M7 -clock M4-M7

# Return instances of one master, ordered by the first index in their names
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            regexp {\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> index
            lappend found [list $index [$inst getName] $inst]
        }
    }
    return [lmap item [lsort -integer -index 0 [lsort -index 1 $found]] {lindex $item 2}]
}

# Leave rows under the tiles for the buffers of the ports that lead straight
# to tile pins, since every port needs a buffer of the top's own. The tap
# stage cuts the rows within a macro halo of the tiles, so 15 rows leave 7.
set port_rows 15

# Place the tiles in a row on the south edge, 0 to 3 west of the hub and
# 4 to 7 east of it, so that each coverage port lies on the edge
set tiles [instances_of ecr_tile]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set hub_width [expr {$core_width - 8 * $tile_width - 8 * $channel}]
set hub_x [expr {$core_margin + 4 * $tile_width + 4 * $channel}]
set tile_y [expr {$core_margin + $port_rows * $row_height}]
set tile_x {}
foreach tile $tiles k {0 1 2 3 4 5 6 7} {
    set x [expr {$core_margin + $k * ($tile_width + $channel)}]
    if {$k >= 4} {
        set x [expr {$x + $hub_width + $channel}]
    }
    lappend tile_x $x
    place_macro -macro_name [$tile getName] -location [list $x $tile_y] -orientation R0
}
puts [format "floorplan: tiles %.3f x %.3f um, hub %.3f um wide at x %.3f" $tile_width $tile_height $hub_width $hub_x]

# Place the record store on the hub's south edge as four face-to-face pairs:
# the low SRAM mirrored with its pins east, the high one upright with its
# pins west, and the bank's logic column between them
set ram_width [ord::dbu_to_microns [[[lindex [instances_of fakeram_256x128] 0] getMaster] getWidth]]
set ram_height [ord::dbu_to_microns [[[lindex [instances_of fakeram_256x128] 0] getMaster] getHeight]]
set pair_width [expr {2 * $ram_width + $store_column}]
set store_width [expr {4 * $pair_width + 3 * 2 * $macro_halo}]
set store_x [expr {$hub_x + $hub_width - $store_width - $channel}]
foreach ram [instances_of fakeram_256x128] {
    regexp {g_bank\[([0-9]+)\]\.u_(low|high)} [string map {\\ {}} [$ram getName]] -> bank half
    set pair_x [expr {$store_x + $bank * ($pair_width + 2 * $macro_halo)}]
    if {$half eq "low"} {
        place_macro -macro_name [$ram getName] -location [list $pair_x $core_margin] -orientation MY
    } else {
        place_macro -macro_name [$ram getName] -location [list [expr {$pair_x + $ram_width + $store_column}] $core_margin] -orientation R0
    }
}

# Place the bin table regfiles upright west of the store, as a pair of
# columns facing a logic column of their own. On their sides above the store
# their pins lay off the router's tracks. Split between both ends of the hub,
# one clock gate's branch spanned the hub and launched 500 ps late.
set regfiles [instances_of fakeregfile_128x64]
set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_width [ord::dbu_to_microns [$regfile_master getWidth]]
set regfile_height [ord::dbu_to_microns [$regfile_master getHeight]]
set regfile_gap [expr {3 * $macro_halo}]
set table_column 10.0

# Snap the upright regfiles' west edge 16 nm east of an M5 track. Their M4
# pins are 24 nm long at that edge, and with a track over them the router
# dropped its vias side by side and left 541 spacing faults and shorts there.
# The layout that routed clean had the pins between two tracks.
set m5_tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_x [$m5_tracks getGridX]
set m5_origin [lindex $m5_x 0]
set m5_pitch [expr {[lindex $m5_x 1] - $m5_origin}]
proc snap_to_m5 {x} {
    upvar #0 m5_origin origin m5_pitch pitch
    set dbu [ord::microns_to_dbu $x]
    set snapped [expr {$origin + 16 + (($dbu - $origin - 16 + $pitch - 1) / $pitch) * $pitch}]
    return [ord::dbu_to_microns $snapped]
}
foreach regfile $regfiles k {0 1 2 3} {
    set y [expr {$core_margin + $regfile_gap + ($k % 2) * ($regfile_height + $regfile_gap)}]
    if {$k < 2} {
        place_macro -macro_name [$regfile getName] -location [list [expr {$hub_x + $channel}] $y] -orientation MY
    } else {
        set x [snap_to_m5 [expr {$hub_x + $channel + $regfile_width + $table_column}]]
        place_macro -macro_name [$regfile getName] -location [list $x $y] -orientation R0
    }
}

# Keep cells off each macro's halo, and soft-block the channels between the
# tiles so that they stay free for the top's north-south wires
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "ecr_tile"} {
        continue
    }
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach x $tile_x k {0 1 2 3 4 5 6 7} {
    if {$k == 3 || $k == 7} {
        continue
    }
    set x0 [ord::microns_to_dbu [expr {$x + $tile_width}]]
    set x1 [ord::microns_to_dbu [expr {$x + $tile_width + $channel}]]
    set blockage [odb::dbBlockage_create $block $x0 [ord::microns_to_dbu $tile_y] $x1 [ord::microns_to_dbu [expr {$tile_y + $tile_height}]]]
    $blockage setSoft
}

# Swap in scan flops and drive every test enable
swap_scan_flops
connect_test_enables scan_en

# Put each tile's coverage port and scan chains on the south edge under it
foreach x $tile_x k {0 1 2 3 4 5 6 7} {
    set ports [get_ports [list "cov_valid\[$k\]" "cov_ready\[$k\]"]]
    foreach {bus width} {cov_mask 64 cov_tag 16 cov_pos 20} {
        for {set bit [expr {$k * $width}]} {$bit < ($k + 1) * $width} {incr bit} {
            lappend ports [get_ports "$bus\[$bit\]"]
        }
    }
    for {set chain [expr {6 * $k}]} {$chain < 6 * $k + 6} {incr chain} {
        lappend ports [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
    }
    set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $x [expr {$x + $tile_width}]] \
        -pin_names [lmap port $ports {get_full_name $port}]
}

# Put the replay port, the scan enable and the top's chains on the south edge under the hub
set ports [get_ports {replay_* scan_en}]
for {set chain 48} {$chain < 64} {incr chain} {
    lappend ports [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
}
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $hub_x [expr {$hub_x + $hub_width}]] \
    -pin_names [lmap port $ports {get_full_name $port}]

# Spread the primitive input, clock and reset evenly along the north edge
# over the hub. Left to the pin placer, they crowded its east half and
# overflowed the top row of the global route there.
set north_ports [concat prim_valid prim_ready [lmap bit [lsort -integer [lmap port [get_ports {prim_data[*]}] {
    regsub {.*\[(\d+)\]} [get_full_name $port] {\1}}]] {format {prim_data[%d]} $bit}] core_clk core_rst_n]
set north_step [expr {$hub_width / [llength $north_ports]}]
set north_x [expr {$hub_x + $north_step / 2}]
foreach port $north_ports {
    place_pin -pin_name $port -layer M5 -location [list $north_x $die_height] -force_to_die_boundary
    set north_x [expr {$north_x + $north_step}]
}

# Put APB on the west edge beside the strip
set strip_y [expr {$tile_y + $tile_height}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $strip_y [expr {$die_height - $core_margin}]] \
    -pin_names [lmap port [get_ports apb_*] {get_full_name $port}]
place_pins -hor_layers M4 -ver_layers M5

# Hold every pin at its place in the released top
# The pin placer's result depends on the netlist, so a change of the RTL would move pins
# within their regions and change the hand-off LEF. The list sets each pin back.
set pin_list [open [file join [file dirname [info script]] pins.txt]]
foreach line [split [read $pin_list] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
close $pin_list

# Tap the wells within reach of every cell, the logic columns included
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file dirname [info script]]/power.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
