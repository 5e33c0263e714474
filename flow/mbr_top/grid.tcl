# rails on M1 and M2 and straps on M5 and M6 in the band, as in the slice; M7 keeps a 10.8 um
# pitch over the band, which routes its signals on it, and M8 and M9 carry the bumps' current
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.4 -spacing 1.1 -pitch 5.0 -offset 2.5

# M9 straps every 2.5 um, VSS on each bump column, so that a VDD pad covers four VDD
# straps and a VSS pad three; VDD has one bump row fewer than VSS
set bump_column [expr {($slice_sites + $channel_sites / 2.0) * $site_width}]
add_pdn_stripe -grid core -layer M9 -width 1.4 -spacing 1.1 -pitch 5.0 -offset [expr {fmod($bump_column, 5.0)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default cut arrays above M6 break the via spacing rules; 0.078 is the densest V6
# pitch that keeps 45 nm between cuts
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: M7 straps at half the band's pitch on the M6 pins, a VSS and a VDD strap 1.35 um
# either side of the slice's middle. The drop check loads each slice at the middle of its
# pins, and at the band's pitch that current ran up to 6.6 um along the 0.288 um pins.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master
set slice_middle [expr {$slice_sites * $site_width / 2}]
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset [expr {fmod($slice_middle - 1.35, 5.4)}]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# park SRAM supplies on M4, reached from the M5 straps over them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
