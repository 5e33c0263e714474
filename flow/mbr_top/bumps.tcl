set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/asap7.tcl
source $flow_dir/mbr_top/settings.tcl
set out $::env(BUMP_OUT)
file mkdir $out

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(BUMP_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
set die [$block getDieArea]

# slice rows and the channel between the columns
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set box [$inst getBBox]
    lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set channel_lx [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 2 }]]
set channel_ux [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 0 }]]
set south_uy [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 3 }]]
set north_ly [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 1 }]]
set slice_rows [list \
    [list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] $south_uy] \
    [list $north_ly [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]]

# array origin: the channel's middle across, the band's middle up; VSS rows there and
# VDD rows half a pitch away, so that a bump of each rail lands over every channel's SRAMs
set origin_x [expr {($channel_lx + $channel_ux) / 2}]
set origin_y [expr {($south_uy + $north_ly) / 2}]
set half [expr {$bump_size / 2}]

proc positions {origin low high} {
    global bump_pitch half
    set first [expr {int(ceil(($low + $half - $origin) / $bump_pitch))}]
    set last [expr {int(floor(($high - $half - $origin) / $bump_pitch))}]
    set found {}
    for {set index $first} {$index <= $last} {incr index} {
        lappend found [expr {$origin + $index * $bump_pitch}]
    }
    return $found
}
set columns [positions $origin_x [um [$die xMin]] [um [$die xMax]]]
set rows [dict create \
    VSS [positions $origin_y [um [$die yMin]] [um [$die yMax]]] \
    VDD [positions [expr {$origin_y + $bump_pitch / 2}] [um [$die yMin]] [um [$die yMax]]]]

# M9 straps of each net
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_pin_layer} continue
            dict lappend straps $net_name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
}

# feed points every 4 um along each strap under a pad
set bump_file [open $out/bumps.txt w]
set toml [open $out/power_sources.toml w]
puts $toml "\[power\]"
dict for {net_name net_rows} $rows {
    set points {}
    foreach y $net_rows {
        foreach x $columns {
            set under 0
            foreach strap [dict get $straps $net_name] {
                lassign $strap lx ly ux uy
                set left [expr {max($lx, $x - $half)}]
                set right [expr {min($ux, $x + $half)}]
                if {$right <= $left || $ly > $y - $half || $uy < $y + $half} continue
                set strap_x [expr {($left + $right) / 2}]
                for {set step -6} {$step <= 6} {incr step 4} {
                    lappend points [format {["%s", %.3f, %.3f]} $supply_pin_layer $strap_x [expr {$y + $step}]]
                }
                incr under
            }
            if {!$under} { error "bump $net_name at $x $y has no $supply_pin_layer strap under it" }
            puts $bump_file [format "%s %.3f %.3f %d" $net_name $x $y $under]
        }
    }
    puts $toml "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
}
close $toml
close $bump_file

# a bump of each rail over each channel's SRAMs, that is over the channel within a slice row
foreach range $slice_rows {
    lassign $range row_ly row_uy
    dict for {net_name net_rows} $rows {
        set over 0
        foreach y $net_rows {
            foreach x $columns {
                if {$x >= $channel_lx && $x <= $channel_ux && $y - $half >= $row_ly && $y + $half <= $row_uy} { incr over }
            }
        }
        if {!$over} { error "no $net_name bump over the channel between y $row_ly and $row_uy" }
    }
}
puts "bumps: [llength $columns] columns, VDD rows [dict get $rows VDD], VSS rows [dict get $rows VSS]"
