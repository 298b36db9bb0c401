# Early static drop of the top grid at full load

set flow_dir [file normalize [file dirname [info script]]/..]
set build $::env(FLOW_BUILD)
set tile_views [file dirname $build]/ecr_tile/views
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Time and price power at the typical corner, where the drop is judged
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_liberty $tile_views/ecr_tile_SS.lib
read_db $build/placed.odb
read_sdc constraints/ecr_top.func.sdc
source $flow_dir/common/rc.tcl
estimate_parasitics -placement

# Price the top's own cells at a full-load activity of 0.25 toggles a cycle
set_power_activity -global -activity 0.25
report_power

# Count every SRAM at its full-load power, and each tile at the figure given
set tile_mw $::env(TILE_MW)
set block_mw [dict create fakeram_256x128 4.5 fakeregfile_128x64 2.5 ecr_tile $tile_mw]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $block_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $block_mw $master] * 1e-3}]
    }
}

# Feed each rail at its bumps only: a 50 um checkerboard of VDD and VSS
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
foreach net {VDD VSS} parity {0 1} {
    set file $build/bumps_$net.csv
    set out [open $file w]
    for {set i 0} {25 + 50 * $i < $width} {incr i} {
        for {set j 0} {25 + 50 * $j < $height} {incr j} {
            if {($i + $j) % 2 == $parity} {
                puts $out [format "%.1f, %.1f, 16, %s" [expr {25 + 50 * $i}] [expr {25 + 50 * $j}] [expr {$net eq "VDD" ? 0.7 : 0.0}]]
            }
        }
    }
    close $out
    analyze_power_grid -net $net -vsrc $file -voltage_file $build/ir_$net.csv
}
