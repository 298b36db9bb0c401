# Synthesis of one level

# Take the top, the output and RTL folders, and the tile's view if any
lassign $argv top out rtl_dir tile_lib
set root [file normalize [file dirname [info script]]/..]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# Read the slow corner in three thresholds, regular first for the time unit
foreach tag {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
    foreach kind {AO_ OA_ SIMPLE_} {
        read_liberty $lib_dir/asap7sc7p5t_${kind}${tag}_SS_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
}

# Read the macros last, each by its own view
foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
if {$tile_lib ne ""} {
    read_liberty $tile_lib
}

# Bar cells that layout can't use or scan can't replace
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_thread_count 8
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the source, named as written
set_register_policy keep
set_keep_registers

# Read the design, finding modules by their file names
read_rtl -top $top -library_dir $rtl_dir $rtl_dir/$top.sv
if {$top eq "ecr_top"} {
    read_rtl -blackbox ecr_tile
}

# Gate the clocks of enabled registers
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Build for the functional clock, keeping the stages that guide equivalence
read_sdc -read_dir /opt/signoff $root/constraints/$top.func.sdc
synthesize -effort high -stages $out/stages

# Hold the super-low threshold under 35% of the cells
set total 0
set slvt 0
foreach cell [get_cells *] {
    set kind [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_* $kind]} {
        incr total
        if {[string match *_ASAP7_75t_SL $kind]} {
            incr slvt
        }
    }
}
puts [format "synthesis: %d cells, %.1f%% of them SLVT" $total [expr {100.0 * $slvt / $total}]]
if {$slvt > 0.35 * $total} {
    error "synthesis: SLVT cells exceed 35% of the cells"
}

# Write the netlist and its reports
report_results > $out/synth.results
report_cell_usage > $out/synth.cells
report_estimate > $out/synth.estimate
write_netlist $out/synth.v
