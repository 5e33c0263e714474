source [file join [file dirname [file dirname [file normalize [info script]]]] open.tcl]

# a routed stage is timed on its extracted wires, a placement on estimates
set spef [file rootname $::env(STAGE_IN)].spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}
proc is_flop {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# register stages: breadth first from a set of flops through the logic, one level per flop,
# until a pin of the target is reached; each flop keeps the flop that reached it first
proc stages {starts target_inst target_pin} {
    set level $starts
    set before [dict create]
    foreach flop $starts { dict set before $flop "" }
    for {set depth 1} {$depth <= 8} {incr depth} {
        set next {}
        foreach flop $level {
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} continue
            set front [list $net]
            set seen [dict create]
            while {[llength $front]} {
                set front [lassign $front net]
                if {[dict exists $seen $net]} continue
                dict set seen $net 1
                foreach iterm [$net getITerms] {
                    if {[$iterm getIoType] ne "INPUT"} continue
                    set inst [$iterm getInst]
                    set pin [[$iterm getMTerm] getName]
                    if {$inst eq $target_inst} {
                        if {$pin eq $target_pin} { return [list $depth [chain $before $flop] $iterm] }
                        continue
                    }
                    if {[[$inst getMaster] isBlock]} continue
                    if {[is_flop $inst]} {
                        if {$pin eq "D" && ![dict exists $before $inst]} {
                            dict set before $inst $flop
                            lappend next $inst
                        }
                        continue
                    }
                    foreach output [$inst getITerms] {
                        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
                    }
                }
            }
        }
        set level $next
    }
    return [list 0 {} {}]
}
proc chain {before flop} {
    set found {}
    while {$flop ne ""} {
        set found [linsert $found 0 $flop]
        set flop [dict get $before $flop]
    }
    return $found
}

# top side of the slice budgets, the worst over every pin: from the launching edge at the
# crossbar register to the enq pins, and from the iss pins to the egress registers, setup included
set period [get_property [get_clocks clk] period]
with_output_to_variable text { report_checks -path_delay max -digits 3 }
regexp {(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty} $text -> uncertainty
set window [expr {$period + $uncertainty}]

proc enq_delay {slice} {
    set worst 0.0
    foreach path [find_timing_paths -to [get_pins $slice/enq_*] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        set delay [get_property [lindex [get_property $path points] end] arrival]
        if {$delay > $worst} { set worst $delay }
    }
    return $worst
}
proc iss_delay {slice} {
    set worst 0.0
    set pins [get_pins "$slice/iss_valid $slice/iss_data[*]"]
    foreach path [find_timing_paths -through $pins -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            if {[string match $slice/iss_* [get_full_name [get_property $point pin]]]} { set at_pin [get_property $point arrival] }
        }
        set delay [expr {$::window - [get_property $path slack] - $at_pin}]
        if {$delay > $worst} { set worst $delay }
    }
    return $worst
}

set ingress {}
foreach inst [$block getInsts] {
    if {[string match u_admission.u_ingress* [$inst getName]] && [is_flop $inst]} { lappend ingress $inst }
}

# routed length of the top's nets at each slice's signal pins, mean and longest
proc wire_lengths {inst} {
    set lengths {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        lappend lengths [expr {[[$net getWire] getLength] / $::dbu}]
    }
    if {![llength $lengths]} { return {0.0 0.0} }
    list [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}] [tcl::mathfunc::max {*}$lengths]
}

set report [open $out/slice_paths.rpt w]
puts $report [format "%-9s %8s %8s %8s %10s %9s %9s" slice enq_ps stages route_um iss_ps wire_mean wire_max]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set slice [$inst getName]
    lassign [stages $ingress $inst enq_valid] depth flops pin
    set route 0.0
    set steps [concat $flops [list $pin]]
    for {set index 1} {$index < [llength $steps]} {incr index} {
        set route [expr {$route + [distance [centre [lindex $steps $index-1]] [centre [lindex $steps $index]]]}]
    }
    lassign [wire_lengths $inst] wire_mean wire_max
    puts $report [format "%-9s %8.1f %8d %8.1f %10.1f %9.1f %9.1f" $slice [enq_delay $slice] $depth $route [iss_delay $slice] $wire_mean $wire_max]
    puts $report "  ingress to enq_valid: [lmap flop $flops { $flop getName }]"
}
close $report
