set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set work $::env(VIEW_WORK)
file mkdir $out $work

set_thread_count $::env(THREADS)

# technology, cells, macros and blocks of one corner; the SRAMs have a typical view only
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# functional constraints without the driving cells, which write_timing_model would add to every arc
set source [open $::env(STAGE_SDC)]
set lines [split [read $source] \n]
close $source
set sdc $work/${level}_${corner}_views.sdc
set copy [open $sdc w]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $copy $line }
}
close $copy

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc overlaps {box lx ly ux uy} {
    lassign $box bx0 by0 bx1 by1
    expr {$lx < $bx1 && $ux > $bx0 && $ly < $by1 && $uy > $by0}
}

# rectangles of rects less box, all as {lx ly ux uy}
proc subtract {rects box} {
    lassign $box bx0 by0 bx1 by1
    set left {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {![overlaps $box $x0 $y0 $x1 $y1]} {
            lappend left $rect
            continue
        }
        if {$y0 < $by0} { lappend left [list $x0 $y0 $x1 $by0] }
        if {$y1 > $by1} { lappend left [list $x0 $by1 $x1 $y1] }
        set low [expr {max($y0, $by0)}]
        set high [expr {min($y1, $by1)}]
        if {$x0 < $bx0} { lappend left [list $x0 $low $bx0 $high] }
        if {$x1 > $bx1} { lappend left [list $bx1 $low $x1 $high] }
    }
    return $left
}

proc via_layers {via} {
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

proc microns {value} {
    set text [format %.4f [expr {double($value) / $::dbu}]]
    regsub {\.?0+$} $text {} text
    return $text
}

# the abstract and the netlist with supplies
if {$::env(VIEW_LEF) ne ""} {
    set bloated $work/${level}_bloated.lef
    write_abstract_lef -bloat_occupied_layers $bloated
    write_verilog -include_pwr_gnd $out/${level}_pg.v

    # openings: the block's own routing obstructions on their layers, and its hard placement
    # blockages on the implant layers (the top's monitor site)
    set openings [dict create]
    set site_boxes {}
    foreach obstruction [$block getObstructions] {
        if {[$obstruction getInstance] ne "NULL"} continue
        set box [$obstruction getBBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend openings [[$box getTechLayer] getName] $rect
        lappend site_boxes $rect
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach layer [$tech getLayers] {
            if {[$layer getType] eq "IMPLANT"} { dict lappend openings [$layer getName] $rect }
        }
        lappend site_boxes $rect
    }

    # an opening must hold no cell, no wire and no via of the block
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach rect $site_boxes {
            if {[overlaps $rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                error "HANDOFF instance [$inst getName] lies in the opening $rect"
            }
        }
    }
    set signal_layers [dict create]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layers [via_layers $via]
            } else {
                set layers [[$shape getTechLayer] getName]
            }
            foreach layer $layers {
                dict set signal_layers $layer 1
                if {![dict exists $openings $layer]} continue
                foreach rect [dict get $openings $layer] {
                    if {[overlaps $rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                        error "HANDOFF net [$net getName] has a shape on $layer in the opening $rect"
                    }
                }
            }
        }
    }

    # supply straps, and the layers that hold nothing else: no signal wire, no cell or
    # block geometry and no signal pin
    set straps [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                    set layers [via_layers $via]
                } else {
                    set layers [[$sbox getTechLayer] getName]
                    dict lappend straps $layers [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
                foreach layer $layers {
                    if {![dict exists $openings $layer]} continue
                    foreach rect [dict get $openings $layer] {
                        if {[overlaps $rect [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
                            error "HANDOFF [$net getName] has a shape on $layer in the opening $rect"
                        }
                    }
                }
            }
        }
    }
    set busy $signal_layers
    set masters [dict create]
    foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
    foreach master [dict values $masters] {
        foreach box [$master getObstructions] { dict set busy [[$box getTechLayer] getName] 1 }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL"} { dict set busy [[$box getTechLayer] getName] 1 }
                }
            }
        }
    }
    set pin_boxes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    lappend pin_boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } else {
                    dict set busy $layer 1
                }
            }
        }
    }

    # the obstructions rewritten: a strap layer keeps its straps that are no supply pin, an
    # opened layer the outline less its openings, every other layer the whole outline
    set die [$block getDieArea]
    set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set whole "RECT  [join [lmap value $outline { microns $value }]] ;"
    set source [open $bloated]
    set lines [split [string trimright [read $source] \n] \n]
    close $source
    set start [lsearch -exact $lines "  OBS"]
    set end [lsearch -exact -start $start $lines "  END"]
    if {$start < 0 || $end < 0} { error "HANDOFF no obstructions in $bloated" }
    set obstructions {}
    set summary {}
    foreach {layer_line rect_line} [lrange $lines $start+1 $end-1] {
        if {![regexp {^    LAYER (\S+) ;$} $layer_line -> layer] || [string trim $rect_line] ne $whole} {
            error "HANDOFF $bloated: expected a layer over the whole outline, read '$layer_line' '$rect_line'"
        }
        if {[dict exists $straps $layer] && ![dict exists $busy $layer]} {
            set rects {}
            foreach rect [lsort -unique [dict get $straps $layer]] {
                if {[list $layer {*}$rect] ni $pin_boxes} { lappend rects $rect }
            }
            set kind straps
        } elseif {[dict exists $openings $layer]} {
            set rects [list $outline]
            foreach box [dict get $openings $layer] { set rects [subtract $rects $box] }
            set kind opened
        } else {
            set rects [list $outline]
            set kind whole
        }
        set area 0.0
        if {[llength $rects]} { lappend obstructions "    LAYER $layer ;" }
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            lappend obstructions "     RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
            set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
        }
        lappend summary [format "%-6s %-7s %5d rectangles, %5.1f%% of the outline" $layer $kind [llength $rects] \
            [expr {100.0 * $area / ([$die dx] * double([$die dy]))}]]
    }
    set lef [open $::env(VIEW_LEF) w]
    puts $lef [join [concat [lrange $lines 0 $start] $obstructions [lrange $lines $end end]] \n]
    close $lef
    set report [open $work/${level}_obstructions.rpt w]
    puts $report [join $summary \n]
    close $report
    puts [join $summary \n]
}

# the sign-off's extraction of this corner, which the hand-off ships
read_spef $::env(VIEW_SPEF)

# read_spef passes over names that it does not find, so a file of another netlist would leave
# the model without wires; every driver with a load must be annotated
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin in {"" NULL}} { set pin [get_ports -quiet $name] }
    if {$pin in {"" NULL}} {
        lappend bare $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    error "HANDOFF $::env(VIEW_SPEF) has no parasitics for [llength $bare] loaded drivers: [lrange $bare 0 4]"
}

write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
report_checks -path_delay min_max -digits 1 > $work/${level}_$corner.paths.rpt
