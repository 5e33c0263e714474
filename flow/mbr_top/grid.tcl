# rails on M1 and M2 and straps on M5 and M6 in the band, as in the slice; M7 straps over
# the whole core land on the slices' M6 pins, and M8 and M9 carry the bumps' current
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5

# M9 straps 2.5 um either side of each bump column, the channel's middle, so that every
# pad covers two straps of its own net
set bump_column [expr {($slice_sites + $channel_sites / 2.0) * $site_width}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset [expr {fmod($bump_column - 2.5, 10.0)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default cut arrays above M6 break the via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 pins joined to the M7 straps that cross them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# park SRAM supplies on M4, reached from the M5 straps over them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

