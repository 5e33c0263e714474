set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

proc find_instance {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "$master $pattern: [llength $found] instances" }
    return [lindex $found 0]
}

# slices
# place_macro moves each copy onto the tracks of its pins
set slice [$db findMaster $slice_master]
set slice_width [um [$slice getWidth]]
set slice_height [um [$slice getHeight]]
if {abs($slice_width - $slice_sites * $site_width) > 1e-3 || abs($slice_height - $slice_rows * $row_height) > 1e-3} {
    error "slice views are $slice_width x $slice_height um, the outline is set for $slice_sites sites and $slice_rows rows"
}
set channel_width [expr {$channel_sites * $site_width}]
set band_height [expr {$band_rows * $row_height}]
set band_ly [expr {$core_ly + $slice_height}]
set band_uy [expr {$band_ly + $band_height}]
set channel_lx [expr {$core_lx + $slice_width}]
set channel_ux [expr {$channel_lx + $channel_width}]

foreach {name column row orientation} $slice_copies {
    set x [expr {$column eq "east" ? $channel_ux : $core_lx}]
    set y [expr {$row eq "south" ? $core_ly : $band_uy}]
    set inst [find_instance $slice_master $name]
    place_macro -macro_name [$inst getName] -location [list [um [dbu $x]] [um [dbu $y]]] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# channels: soft blockages keep the global placer out; hard ones would fail the taps of the channels' rows
foreach {low high} [list $core_ly $band_ly $band_uy $core_uy] {
    set channel [odb::dbBlockage_create $block [dbu $channel_lx] [dbu $low] [dbu $channel_ux] [dbu $high]]
    $channel setSoft
}

# monitor site
lassign $keepout east north width height low high
set site_lx [expr {[um [$die xMin]] + [um [$die dx]] / 2 + $east}]
set site_ly [expr {[um [$die yMin]] + [um [$die dy]] / 2 + $north}]
set site_ux [expr {$site_lx + $width}]
set site_uy [expr {$site_ly + $height}]
odb::dbBlockage_create $block [dbu $site_lx] [dbu $site_ly] [dbu $site_ux] [dbu $site_uy]

# a soft ring around the site keeps the placer from packing cells against its edges, whose
# gcells the site's obstruction already narrows
set ring [odb::dbBlockage_create $block [dbu [expr {$site_lx - $site_ring}]] [dbu [expr {$site_ly - $site_ring}]] \
    [dbu [expr {$site_ux + $site_ring}]] [dbu [expr {$site_uy + $site_ring}]]]
$ring setSoft
set tech [ord::get_db_tech]
for {set routing [[$tech findLayer $low] getRoutingLevel]} {$routing <= [[$tech findLayer $high] getRoutingLevel]} {incr routing} {
    odb::dbObstruction_create $block [$tech findRoutingLayer $routing] [dbu $site_lx] [dbu $site_ly] [dbu $site_ux] [dbu $site_uy]
}

# rows across the site are split into the parts west and east of it, so that no tap lands there
set site_step [dbu $site_width]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu $site_ly] || [$box yMin] >= [dbu $site_uy]} continue
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set row_lx [$box xMin]
    set row_ux [$box xMax]
    set row_ly [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {([dbu $site_lx] - $row_lx) / $site_step}]
    set east_lx [expr {$row_lx + (([dbu $site_ux] - $row_lx + $site_step - 1) / $site_step) * $site_step}]
    set east_sites [expr {($row_ux - $east_lx) / $site_step}]
    odb::dbRow_create $block ${name}_west $row_site $row_lx $row_ly $orient HORIZONTAL $west_sites $site_step
    odb::dbRow_create $block ${name}_east $row_site $east_lx $row_ly $orient HORIZONTAL $east_sites $site_step
}

# park SRAMs, one above the other and flush with the core's east edge, so that the park logic
# between the site and them has every layer free for its wires to the west of the band.
# multiples of 2.16 um from the die's origin keep the SRAM pins on M4 tracks and the macros on row edges
set step 2.16
set park [$db findMaster $macro_master]
set park_width [um [$park getWidth]]
set park_height [um [$park getHeight]]
set park_x [expr {$core_lx + floor(($core_ux - $park_width - $core_lx) / $site_width) * $site_width}]
set park_low [expr {ceil(($band_ly + $macro_halo) / $step) * $step}]
set park_high [expr {floor(($band_uy - $macro_halo - $park_height) / $step) * $step}]
if {$park_high < $park_low + $park_height + 2 * $macro_halo} { error "floorplan: the band is too low for the two park SRAMs" }
foreach {name orientation} $park_macros y [list $park_low $park_high] {
    set inst [find_instance $macro_master *${name}*]
    place_macro -macro_name [$inst getName] -location [list $park_x $y] -orientation $orientation
    $inst setPlacementStatus FIRM

    # the pins lie on the west edge, east once mirrored: a soft strip beyond the halo there
    # leaves their M4 escapes the tracks that the placer's cells took at global route
    set box [$inst getBBox]
    if {$orientation eq "MY"} {
        set strip_lx [expr {[um [$box xMax]] + $macro_halo}]
    } else {
        set strip_lx [expr {[um [$box xMin]] - $macro_halo - $park_pin_strip}]
    }
    set strip [odb::dbBlockage_create $block [dbu $strip_lx] [$box yMin] [dbu [expr {$strip_lx + $park_pin_strip}]] [$box yMax]]
    $strip setSoft
}

# pins: requests and issues over the channel, the rest west at the band
proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}
set pin_windows [dict create \
    top top:$channel_lx-$channel_ux \
    bottom bottom:$channel_lx-$channel_ux \
    left left:$band_ly-$band_uy]
dict for {edge patterns} $pin_sides {
    set_io_pin_constraint -pin_names [ports_like $patterns] -region [dict get $pin_windows $edge]
}
place_pins -hor_layers $west_pin_layer -ver_layers $pin_layers
