source [file join [file dirname [file dirname [file normalize [info script]]]] open.tcl]

# a routed stage is timed on its extracted wires, a placement on estimates
set spef [file rootname $::env(STAGE_IN)].spef
set routed [file exists $spef]
if {$routed} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc is_flop {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# register stages: breadth first from a set of flops through the logic, one level per flop,
# up to the level whose logic reaches the target flop or an output port whose name matches
# the target
proc stages {starts target} {
    set levels [list $starts]
    set reached [dict create]
    foreach flop $starts { dict set reached $flop 1 }
    for {set depth 1} {$depth <= 8} {incr depth} {
        set front [lmap flop [lindex $levels end] { [$flop findITerm QN] getNet }]
        set seen [dict create]
        set next {}
        set found 0
        while {[llength $front]} {
            set front [lassign $front net]
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match $target [$bterm getName]]} { set found 1 }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {[is_flop $inst]} {
                    if {[[$iterm getMTerm] getName] ne "D"} continue
                    if {$inst eq $target} {
                        set found 1
                    } elseif {![dict exists $reached $inst]} {
                        dict set reached $inst 1
                        lappend next $inst
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT"} { lappend front [$output getNet] }
                }
            }
        }
        if {$found} { return $levels }
        lappend levels $next
    }
    error "no register path to [expr {[string match *dbInst $target] ? [$target getName] : $target}]"
}

proc worst_path {args} {
    set path [lindex [find_timing_paths -path_delay max {*}$args] 0]
    if {$path eq ""} { error "no path $args" }
    return $path
}

# the chain back from the end through the levels, each hop the worst setup path into the
# next register from the level before it
proc hops {levels end} {
    set flops {}
    set paths {}
    foreach level [lreverse $levels] {
        set path [worst_path -from [lmap flop $level { sta::db_to_sta_inst $flop }] -to $end]
        set flop [[sta::sta_to_db_pin [get_property $path startpoint]] getInst]
        set flops [linsert $flops 0 $flop]
        set paths [linsert $paths 0 $path]
        set end [sta::db_to_sta_inst $flop]
    }
    list $flops $paths
}

# length of a net: its routed wire, or before routing the half perimeter of its pins
proc net_length {net} {
    if {$::routed} {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$wire getLength] == 0} { error "net [$net getName] has no routed wire" }
        return [expr {double([$wire getLength]) / $::dbu}]
    }
    set box [odb::Rect]
    $box mergeInit
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        $box merge [$term getBBox]
    }
    expr {double([$box dx] + [$box dy]) / $::dbu}
}

# wire of a timing path: the length of every net on it, each net counted once
proc path_length {path} {
    set nets {}
    foreach point [get_property $path points] {
        set net [sta::sta_to_db_net [get_nets -of_objects [get_property $point pin]]]
        if {$net eq "NULL"} { error "no net at [get_full_name [get_property $point pin]]" }
        if {$net ni $nets} { lappend nets $net }
    }
    tcl::mathop::+ {*}[lmap net $nets { net_length $net }]
}

# top side of the slice budgets: from the launching edge at the crossbar register to the
# enq pins, and from the iss pins to the egress registers, setup included
set period [get_property [get_clocks clk] period]
with_output_to_variable text { report_checks -path_delay max -digits 3 }
regexp {(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty} $text -> uncertainty
set window [expr {$period + $uncertainty}]

set ingress {}
foreach inst [$block getInsts] {
    if {[string match u_admission.u_ingress* [$inst getName]] && [is_flop $inst]} { lappend ingress $inst }
}
set issue_ports [get_ports {iss0_* iss1_*} -filter "direction == output"]
set slices [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    $inst getName
}]
if {![llength $slices]} { error "no $slice_master copies" }

set report [open $out/slice_paths.rpt w]
puts $report "wire lengths: [expr {$routed ? {routed, every branch of each net} : {estimated, half perimeter of each net's pins}}]"
puts $report [format "%-9s %8s %10s %8s %12s %8s %10s %8s" slice enq_ps enq_stages enq_um into_pins_um iss_ps iss_stages iss_um]
foreach slice $slices {
    # ingress to enq pins, back from the crossbar register of the worst setup path
    set enq_paths [find_timing_paths -to [get_pins $slice/enq_* -filter "direction == input"] \
        -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $enq_paths]} { error "$slice: no path to the enq pins" }
    set enq_delay [tcl::mathfunc::max {*}[lmap path $enq_paths { get_property [lindex [get_property $path points] end] arrival }]]
    set enq_path [lindex $enq_paths 0]
    set crossbar [[sta::sta_to_db_pin [get_property $enq_path startpoint]] getInst]
    lassign [hops [stages $ingress $crossbar] [sta::db_to_sta_inst $crossbar]] enq_flops paths
    lappend enq_flops $crossbar
    set enq_last [path_length $enq_path]
    set enq_wire [tcl::mathop::+ $enq_last {*}[lmap path $paths { path_length $path }]]

    # iss pins to issue ports, on from the egress register of the worst setup path
    set iss_pins [get_pins "$slice/iss_valid $slice/iss_data[*]"]
    set iss_paths [find_timing_paths -through $iss_pins -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $iss_paths]} { error "$slice: no path from the iss pins" }
    set iss_delay 0.0
    foreach path $iss_paths {
        set at_pin {}
        foreach point [get_property $path points] {
            if {[string match $slice/iss_* [get_full_name [get_property $point pin]]]} { set at_pin [get_property $point arrival] }
        }
        set iss_delay [expr {max($iss_delay, $window - [get_property $path slack] - $at_pin)}]
    }
    # the stages start at a register, so the worst path into a clock gate's enable is passed over
    set iss_path {}
    foreach path $iss_paths {
        if {[is_flop [[sta::sta_to_db_pin [get_property $path endpoint]] getInst]]} {
            set iss_path $path
            break
        }
    }
    if {$iss_path eq ""} { error "$slice: no register path from the iss pins" }
    set egress [[sta::sta_to_db_pin [get_property $iss_path endpoint]] getInst]
    lassign [hops [stages [list $egress] {iss[01]_*}] $issue_ports] iss_flops paths
    set iss_wire [tcl::mathop::+ [path_length $iss_path] {*}[lmap path $paths { path_length $path }]]

    puts $report [format "%-9s %8.1f %10d %8.1f %12.1f %8.1f %10d %8.1f" $slice $enq_delay [llength $enq_flops] \
        $enq_wire $enq_last $iss_delay [llength $iss_flops] $iss_wire]
    puts $report "  ingress to enq pins: [lmap flop $enq_flops { $flop getName }]"
    puts $report "  iss pins to issue ports: [lmap flop $iss_flops { $flop getName }]"
}
close $report
