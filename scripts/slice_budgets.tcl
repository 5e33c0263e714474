foreach name {LEVEL STAGE_IN STAGE_OUT STAGE_SDC BLOCK_LEFS BLOCK_LIBS BUDGET_MODE BUDGET_SHARES BUDGET_SPEF} {
    if {![info exists ::env($name)]} { error "BUDGET $name is not set" }
}
foreach file [concat $::env(STAGE_IN) $::env(STAGE_SDC) $::env(BLOCK_LEFS) $::env(BLOCK_LIBS) $::env(BUDGET_SPEF)] {
    if {![file isfile $file]} { error "BUDGET missing file $file" }
}
set mode $::env(BUDGET_MODE)

# shares of this mode, group=ps
set shares [dict create]
foreach item $::env(BUDGET_SHARES) {
    if {![regexp {^(\w+)=(\d+(\.\d+)?)$} $item -> group ps]} { error "BUDGET share '$item' is not group=ps" }
    dict set shares $group $ps
}
if {![dict size $shares]} { error "BUDGET no shares for mode $mode" }

source [file join [file dirname [file dirname [file normalize [info script]]]] flow open.tcl]

# the budgets count at the slow corner with ideal clocks
if {$corners ne "ss"} { error "BUDGET corners $corners, not ss alone" }
unset_propagated_clock [all_clocks]
if {$::env(BUDGET_SPEF) ne ""} {
    read_spef $::env(BUDGET_SPEF)
    set wires "extracted, $::env(BUDGET_SPEF)"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# port groups of the budget table; scan_en and scan_mode are held by case analysis in both modes
set groups {
    enq        {enq_valid enq_data}
    enq_credit {enq_credit}
    iss        {iss_valid iss_data}
    iss_credit {iss_credit}
    control    {epoch wgt_value cfg_batch rst_n cnt_conflict}
    scan       {scan_in scan_out}
}
set unbudgeted {clk scan_en scan_mode}
foreach group [dict keys $shares] {
    if {![dict exists $groups $group]} { error "BUDGET share for unknown group $group" }
}

# every signal pin of the slice lies in exactly one group
set master [[ord::get_db] findMaster $slice_master]
if {$master eq "NULL"} { error "BUDGET no master $slice_master" }
set members [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    if {$name in $unbudgeted} continue
    regsub {\[\d+\]$} $name {} port
    set found {}
    dict for {group ports} $groups {
        if {$port in $ports} { lappend found $group }
    }
    if {[llength $found] != 1} { error "BUDGET pin $name of $slice_master is in [llength $found] groups" }
    dict lappend members [lindex $found 0] $name
}

# copies of the settings, and no others
set copies [lmap {name column row orientation} $slice_copies { set name }]
set placed [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    $inst getName
}]
if {[lsort $copies] ne [lsort $placed]} { error "BUDGET copies in the design ($placed) differ from the settings ($copies)" }

proc number {value what} {
    if {![string is double -strict $value]} { error "BUDGET $what is '$value', not a number" }
    return $value
}

proc is_block {pin} {
    if {[get_property $pin is_port]} { return 0 }
    [[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock
}

# top side of a path into a slice pin: from the launching edge at the register, or from the
# input port, whose external delay stays outside
proc side_into {path} {
    same_clock $path
    set points [get_property $path points]
    set start [get_property [lindex $points 0] pin]
    if {[is_block $start]} { error "BUDGET path into [get_full_name [get_property $path endpoint]] starts in the block [get_full_name $start]" }
    if {[get_property $start is_port]} {
        set first [number [get_property [lindex $points 0] arrival] "arrival at [get_full_name $start]"]
    } else {
        set first [expr {[number [$path source_clk_latency] "clock latency at [get_full_name $start]"] * 1e12}]
    }
    set last [number [get_property [lindex $points end] arrival] "arrival at [get_full_name [get_property $path endpoint]]"]
    list [expr {$last - $first}] [get_full_name $start]
}

proc same_clock {path} {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$launch eq "NULL" || $capture eq "NULL" || [get_full_name $launch] ne [get_full_name $capture]} {
        error "BUDGET path from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]] is not launched and captured by one clock"
    }
}

# top side of a path out of a slice pin: to the capturing register with its setup, or to an
# output port without the port's external delay
proc side_out_of {path pin} {
    same_clock $path
    set points [get_property $path points]
    if {[get_full_name [get_property [lindex $points 0] pin]] ne $pin} { error "BUDGET path through $pin starts at [get_full_name [get_property $path startpoint]]" }
    set end [get_property $path endpoint]
    if {[is_block $end]} { error "BUDGET path from $pin ends in the block [get_full_name $end]" }
    set first [number [get_property [lindex $points 0] arrival] "arrival at $pin"]
    set last [number [get_property [lindex $points end] arrival] "arrival at [get_full_name $end]"]
    if {[$path is_output_delay]} {
        set setup 0.0
    } elseif {[$path is_check] || [$path is_gated_clock]} {
        set setup [expr {[number [$path margin] "setup at [get_full_name $end]"] * 1e12}]
    } else {
        error "BUDGET path from $pin to [get_full_name $end] is neither a register check nor an output"
    }
    list [expr {$last - $first + $setup}] [get_full_name $end]
}

# worst top side of each copy and group, over both edges of every pin
set results {}
set failures 0
foreach copy $copies {
    dict for {group share} $shares {
        set worst {}
        set timed 0
        set names [dict get $members $group]
        foreach name $names {
            set pin $copy/$name
            set direction [get_property [get_pins $pin] direction]
            set sides {}
            foreach edge {rise fall} {
                if {$direction eq "input"} {
                    foreach path [find_timing_paths -${edge}_to [get_pins $pin] -path_delay max \
                        -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint] {
                        lappend sides [side_into $path]
                    }
                } elseif {$direction eq "output"} {
                    foreach path [find_timing_paths -${edge}_through [get_pins $pin] -path_delay max \
                        -group_path_count 100 -endpoint_path_count 1] {
                        lappend sides [side_out_of $path $pin]
                    }
                } else {
                    error "BUDGET $pin is $direction"
                }
            }
            if {[llength $sides]} { incr timed }
            foreach side $sides {
                if {$worst eq "" || [lindex $side 0] > [lindex $worst 0]} { set worst [list {*}$side $name] }
            }
        }
        if {$worst eq ""} {
            lappend results [list $copy $group {} $share {} "0/[llength $names]" {} {} "FAILED no path"]
            incr failures
            continue
        }
        lassign $worst ps far name
        set margin [expr {$share - $ps}]
        set verdict [expr {$margin < 0 ? "FAILED over its share" : ""}]
        if {$margin < 0} { incr failures }
        lappend results [list $copy $group $ps $share $margin "$timed/[llength $names]" $name $far $verdict]
    }
}

# table
set report [open $out/slice_budgets_$mode.rpt w]
puts $report "mode $mode, SS, ideal clocks, wires $wires"
puts $report [format "%-9s %-11s %8s %8s %8s %8s  %-18s %s" copy group top_ps share_ps margin pins pin "far end"]
foreach row $results {
    lassign $row copy group ps share margin pins name far verdict
    set ps [expr {$ps eq "" ? "--" : [format %.1f $ps]}]
    set margin [expr {$margin eq "" ? "--" : [format %.1f $margin]}]
    puts $report [string trimright [format "%-9s %-11s %8s %8.0f %8s %8s  %-18s %s %s" $copy $group $ps $share $margin $pins $name $far $verdict]]
}
puts $report "BUDGET $mode: [expr {[llength $results] - $failures}] of [llength $results] within their shares"
close $report

set handle [open $out/slice_budgets_$mode.rpt]
puts -nonewline [read $handle]
close $handle
if {$failures} { exit 1 }
