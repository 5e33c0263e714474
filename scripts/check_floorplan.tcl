set level $::env(LEVEL)
set failures {}
proc fail {text} {
    global failures
    lappend failures $text
}

# targets of the specification, by level
set targets {
    mbr_slice {
        utilization {52.0 4.0}
        aspect {1.5 0.1}
        pins {{* bottom {M3 M5} 0.5 1.0}}
        facing {* middle}
        orient {}
        channel {}
        keepout {}
        chains 2
    }
    mbr_top {
        utilization {}
        aspect {1.0 0.05}
        pins {{req* top {M3 M5} 0.0 1.0} {iss* bottom {M3 M5} 0.0 1.0} {apb_* left {} 0.0 1.0} {scan_* left {} 0.0 1.0}
              {clk left {} 0.0 1.0} {rst_n left {} 0.0 1.0}}
        facing {fakeram_256x64 middle mbr_slice band}
        orient {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180}
        channel {mbr_slice 12.0}
        keepout {12.0 6.0 20.0 20.0 M1 M7}
        chains 3
    }
}
set target [dict get $targets $level]

# routing layers of the limits file
set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer

source flow/asap7.tcl
source $::env(CHECK_SETTINGS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc level_of {name} { [$::tech findLayer $name] getRoutingLevel }

# routing layers of the settings against the limits
regexp {^(\w+)-(\w+)$} $signal_layers -> lowest highest
if {[level_of $highest] > [level_of $top_layer]} { fail "signal routing up to $highest, above $top_layer" }
if {$supply_pin_layer ne $top_supply_layer} { fail "supply pins on $supply_pin_layer, not $top_supply_layer" }
foreach layer $pin_layers {
    if {[level_of $layer] > [level_of $top_layer]} { fail "pin layer $layer above $top_layer" }
}

# outline and utilization: cells, taps and macros over the core
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "core %.2f x %.2f um, utilization %.1f%%, aspect %.3f" [um [$core dx]] [um [$core dy]] $utilization $aspect]
if {[llength [dict get $target utilization]]} {
    lassign [dict get $target utilization] value tolerance
    if {abs($utilization - $value) > $tolerance} { fail [format "utilization %.1f%%, not %.1f%% within %.1f" $utilization $value $tolerance] }
}
lassign [dict get $target aspect] value tolerance
if {abs($aspect - $value) > $tolerance} { fail [format "aspect %.3f, not %.2f within %.2f" $aspect $value $tolerance] }

# pins: edge, stretch of the edge and layer
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set rule ""
    foreach candidate [dict get $target pins] {
        if {[string match [lindex $candidate 0] $name]} { set rule $candidate; break }
    }
    if {$rule eq ""} { fail "pin $name: no side is set for it"; continue }
    lassign $rule pattern edge layers from to
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            switch $edge {
                bottom { set on [expr {[$box yMin] == [$die yMin]}]; set along [expr {double($x - [$die xMin]) / [$die dx]}] }
                top    { set on [expr {[$box yMax] == [$die yMax]}]; set along [expr {double($x - [$die xMin]) / [$die dx]}] }
                left   { set on [expr {[$box xMin] == [$die xMin]}]; set along [expr {double($y - [$die yMin]) / [$die dy]}] }
                right  { set on [expr {[$box xMax] == [$die xMax]}]; set along [expr {double($y - [$die yMin]) / [$die dy]}] }
            }
            if {!$on} { fail "pin $name: not on the $edge edge" }
            if {$along < $from || $along > $to} { fail [format "pin %s: at %.2f of the %s edge, outside %.2f to %.2f" $name $along $edge $from $to] }
            if {[llength $layers] && $layer ni $layers} { fail "pin $name: on $layer, not on $layers" }
        }
    }
    if {![llength [$bterm getBPins]]} { fail "pin $name: not placed" }
}

# macros: pins toward the logic, by master either toward the core's middle, toward the
# pair's middle for a pair with the logic between them, or up or down toward the band
set pairs [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend pairs [[$inst getMaster] getName] [expr {([$box xMin] + [$box xMax]) / 2.0}]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    set rule ""
    dict for {pattern candidate} [dict get $target facing] {
        if {[string match $pattern $master]} { set rule $candidate; break }
    }
    switch $rule {
        middle - band { set middle [expr {([$core xMin] + [$core xMax]) / 2.0}] }
        pair {
            set centres [dict get $pairs $master]
            set middle [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2.0}]
        }
        default { fail "macro [$inst getName]: no facing rule for $master"; continue }
    }
    set box [$inst getBBox]
    set axis [expr {$rule eq "band" ? "y" : "x"}]
    if {$axis eq "y"} { set middle [expr {([$core yMin] + [$core yMax]) / 2.0}] }
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set shape [$iterm getBBox]
        set sum [expr {$sum + ([$shape ${axis}Min] + [$shape ${axis}Max]) / 2.0}]
        incr count
    }
    if {!$count} continue
    set pins [expr {$sum / $count}]
    set centre [expr {([$box ${axis}Min] + [$box ${axis}Max]) / 2.0}]
    set facing [expr {($pins - $centre) * ($middle - $centre) > 0}]
    if {!$facing} { fail "macro [$inst getName]: pins face away from the logic ([$inst getOrient])" }
    if {[$inst getOrient] ni {R0 MX MY R180}} { fail "macro [$inst getName]: turned [$inst getOrient]" }
}

# the copies of a hardened block, each in the orientation that the floorplan gives it
dict for {name orient} [dict get $target orient] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "macro $name: not in the layout"; continue }
    if {[$inst getOrient] ne $orient} { fail "macro $name: [$inst getOrient], not $orient" }
}

# channels: the gap between two copies of a hardened block side by side, at most as wide
# as the target, and each copy with a neighbour in its row
set channel [dict get $target channel]
if {[llength $channel]} {
    lassign $channel master widest
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend boxes [list [$inst getName] [$inst getBBox]] }
    }
    foreach first $boxes {
        lassign $first name box
        set nearest ""
        foreach second $boxes {
            lassign $second other next
            if {$other eq $name || [$next yMax] <= [$box yMin] || [$next yMin] >= [$box yMax]} continue
            if {[$next xMin] >= [$box xMax]} {
                set gap [um [expr {[$next xMin] - [$box xMax]}]]
            } elseif {[$box xMin] >= [$next xMax]} {
                set gap [um [expr {[$box xMin] - [$next xMax]}]]
            } else {
                fail "macro $name overlaps $other"
                continue
            }
            if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
        }
        if {$nearest eq ""} { fail "macro $name: no copy beside it in its row"; continue }
        puts [format "channel beside %s: %.3f um" $name $nearest]
        if {$nearest > $widest} { fail [format "macro %s: channel %.3f um, wider than %.1f" $name $nearest $widest] }
    }
}

# keep-out: from the die's middle, blocking cells and the named routing layers
set keepout [dict get $target keepout]
if {[llength $keepout]} {
    lassign $keepout east north width height low high
    set lx [expr {([$die xMin] + [$die xMax]) / 2 + round($east * $dbu)}]
    set ly [expr {([$die yMin] + [$die yMax]) / 2 + round($north * $dbu)}]
    set ux [expr {$lx + round($width * $dbu)}]
    set uy [expr {$ly + round($height * $dbu)}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $lx && [$box yMin] <= $ly && [$box xMax] >= $ux && [$box yMax] >= $uy} { set covered 1 }
    }
    if {!$covered} { fail "keep-out: no placement blockage covers it" }
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $lx && [$box yMin] <= $ly && [$box xMax] >= $ux && [$box yMax] >= $uy} {
            lappend blocked [[$box getTechLayer] getName]
        }
    }
    for {set routing [level_of $low]} {$routing <= [level_of $high]} {incr routing} {
        set name [[$tech findRoutingLayer $routing] getName]
        if {$name ni $blocked} { fail "keep-out: $name is not blocked" }
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
            fail "keep-out: [$inst getName] lies in it"
        }
    }
}

# scan chains, traced from each scan input through the scan inputs of the flops
set flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} { incr flops }
}
# repair may put buffers and inverters (clock-class inverters too) between a flop and the next scan input, a whole
# buffer tree where the flop has many loads;
# gives the next flop, or the net that reaches a scan output
proc next_on_chain {net} {
    set front [list $net]
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
        set later {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} { return [list [$iterm getInst] NULL] }
            }
            foreach port [$net getBTerms] {
                if {[string match {scan_out*} [$port getName]]} { return [list NULL $net] }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} continue
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend later $output }
            }
        }
        set front $later
    }
    return {NULL NULL}
}

set chains 0
set chained 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} continue
    set net [$bterm getNet]
    set length 0
    while {$net ne "NULL"} {
        lassign [next_on_chain $net] next end
        if {$next eq "NULL"} {
            if {$end ne "NULL"} { set net $end }
            break
        }
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$length} {
        set ends [lmap port [$net getBTerms] { $port getName }]
        if {![string match {scan_out*} [lindex $ends 0]]} { fail "scan chain from [$bterm getName]: ends on no scan output" }
        incr chains
        incr chained $length
        puts "scan chain [$bterm getName] -> [lindex $ends 0]: $length flops"
    }
}
if {$chains != [dict get $target chains]} { fail "scan: $chains chains, not [dict get $target chains]" }
if {$chained != $flops} { fail "scan: $chained of $flops scan flops on a chain" }

foreach failure $failures { puts "FAILED: $failure" }
if {[llength $failures]} { error "[llength $failures] floorplan and scan targets missed" }
puts "floorplan and scan targets met"
