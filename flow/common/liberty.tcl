# Kit timing views

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Read one corner, the slow one unless FLOW_CORNER names another, with the
# regular threshold first for the time unit
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
    set corner $::env(FLOW_CORNER)
}

# Read each corner of timing_corners where a script sets it, so that one
# session repairs setup at the slow corner and hold at the slow and fast ones
proc read_corner_liberty {lib_dir corner args} {
    foreach vt {RVT LVT SLVT} {
        read_liberty {*}$args $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty {*}$args $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$args $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$args $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$args $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    }
    foreach macro {fakeram_256x128 fakeregfile_128x64} {
        read_liberty {*}$args $lib_dir/$macro.lib
    }
}
if {[info exists timing_corners]} {
    define_corners {*}$timing_corners
    foreach timing_corner $timing_corners {
        read_corner_liberty $lib_dir $timing_corner -corner $timing_corner
    }
} else {
    read_corner_liberty $lib_dir $corner
}

# Bar the cells that crowd pins, and those that only the scan swap places
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
