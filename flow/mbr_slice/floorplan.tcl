set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

proc find_macro {master name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "*$name*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "$master $name: [llength $found] instances" }
    return [lindex $found 0]
}

# macro columns flush with the core's west and east edges, centred in height;
# the west column is mirrored so that its pins face east
set macro_master_object [[ord::get_db] findMaster $macro_master]
set macro_width [expr {double([$macro_master_object getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_object getHeight]) / $dbu}]

# a step of 2.16 um keeps the SRAM pins on M4 tracks and the macros on row edges
set step 2.16
set column_height [expr {2 * $macro_height + $macro_gap}]
set bottom [expr {ceil(($core_ly + ($core_uy - $core_ly - $column_height) / 2) / $step) * $step}]

dict for {column names} $macro_columns {
    if {$column eq "west"} {
        set x $core_lx
        set orientation MY
    } else {
        set x [expr {$core_lx + floor(($core_ux - $core_lx - $macro_width) / $site_width) * $site_width}]
        set orientation R0
    }
    set y $bottom
    foreach name $names {
        set inst [find_macro $macro_master $name]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set y [expr {ceil(($y + $macro_height + $macro_gap) / $step) * $step}]
    }
}

# pins on the south edge between the die's middle and the east column
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set pin_start [expr {$die_width / 2}]
set pin_end [expr {$core_ux - $macro_width - $macro_halo - $pin_clearance}]
place_pins -hor_layers M4 -ver_layers $pin_layers \
    -exclude top:* -exclude left:* -exclude right:* \
    -exclude bottom:0-$pin_start -exclude bottom:$pin_end-$die_width
