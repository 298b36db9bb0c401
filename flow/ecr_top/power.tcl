# Top power grid

# Join every supply pin, the tiles' and the SRAMs' included, to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Feed the top's rows from M5 columns and M6 rails. The M5 columns stand
# four times as dense as the tiles' own, because they alone feed the SRAMs'
# M4 rails: at 5.4 um a regfile met one or two, and dropped 3.5%.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Cross the whole die with M7, which meets the tiles' M6 rails, then the
# M8 and M9 mesh under the bumps. The mesh takes the widest straps that the
# layers allow at eight pairs a bump pitch. With four M9 pairs a pitch a
# VDD pad covered one strap of its rail, and the regfiles dropped 2.3%.
# M7 stands at 5.4 um: at 10.8 um, on the 552 um outline, the regfiles
# dropped 2.04% on VDD, over the top's 2% share.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.6 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the tiles' M6 supply pins to the M7 straps above them
define_pdn_grid -name tiles -voltage_domains Core -macro -cells ecr_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the upright SRAMs' and regfiles' M4 rails to the M5 columns that cross them
define_pdn_grid -name macros -voltage_domains Core -macro -cells {fakeram_256x128 fakeregfile_128x64} -orient {R0 MY} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
