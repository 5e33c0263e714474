# scan chains by clock domain and location; each chain snakes up the west half of its
# region and down the east half, so that it starts and ends near the south edge
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {round(2.16 * $dbu)}]

# clock domain: the port at the root of the clock net, through buffers, inverters and clock gates
array set clock_roots {}
proc clock_root {net} {
    global clock_roots
    set start $net
    if {[info exists clock_roots($start)]} { return $clock_roots($start) }
    set root ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set root [[lindex $ports 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    set clock_roots($start) $root
    return $root
}

proc is_scan_flop {inst} {
    string match {SDF[HL]x*} [[$inst getMaster] getName]
}

# first stage of a synchronizer: its data comes, through buffers and inverters, from a flop of another domain
proc is_sync_first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match {BUF*} $master] || [string match {INV*} $master]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        if {[is_scan_flop $driver] || [string match {DFF*} $master]} {
            return [expr {[clock_root [[$driver findITerm CLK] getNet]] ne $domain}]
        }
        return 0
    }
    return 0
}

# flops by domain, falling-edge flops ahead so that no rising edge overtakes them in shift
set domains [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set domain [clock_root $clock_net]
    if {![dict exists $scan_chains $domain]} { error "scan: [$inst getName] is clocked by '$domain', which has no chain" }
    lassign [$inst getLocation] x y
    set falling [string match SDFL* [[$inst getMaster] getName]]
    set gated [expr {[llength [$clock_net getBTerms]] == 0}]
    dict lappend domains $domain [list $inst $x $y $falling [expr {$gated ? [$clock_net getName] : ""}]]
}

# the flops behind one clock gate follow each other, at the place of the first of them, since
# a chain that steps between gated and ungated flops at every few flops needs a hold buffer at
# each step: their clocks arrive tens of ps apart
proc group_by_gate {order} {
    set members [dict create]
    foreach flop $order {
        set gate [lindex $flop 4]
        if {$gate ne ""} { dict lappend members $gate $flop }
    }
    set grouped {}
    set placed [dict create]
    foreach flop $order {
        set gate [lindex $flop 4]
        if {$gate eq ""} {
            lappend grouped $flop
        } elseif {![dict exists $placed $gate]} {
            dict set placed $gate 1
            lappend grouped {*}[dict get $members $gate]
        }
    }
    return $grouped
}

# a flop whose value after reset is known, where the level asks for it and the tool can tell
proc known_after_reset {inst} {
    global scan_end_reset
    if {![info exists scan_end_reset] || !$scan_end_reset} { return 1 }
    if {![llength [info procs reset_register]]} { error "scan: no way to tell a register with a reset" }
    return [reset_register $inst]
}

proc snake {flops up} {
    global band
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set order {}
    set keys [lsort -integer [dict keys $rows]]
    if {!$up} { set keys [lreverse $keys] }
    set eastward 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {!$eastward} { set row [lreverse $row] }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return $order
}

set chain_file [open $out/scan_chains.txt w]
dict for {domain ports} $scan_chains {
    set flops [lsort -integer -index 1 [dict get $domains $domain]]
    set count [llength $ports]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set region [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $region] / 2}]
        set order [concat [snake [lrange $region 0 $half-1] 1] [snake [lrange $region $half end] 0]]
        if {[info exists scan_gate_groups] && $scan_gate_groups} { set order [group_by_gate $order] }
        set order [concat [lsearch -all -inline -index 3 $order 1] [lsearch -all -inline -index 3 $order 0]]
        set order [lmap flop $order { lindex $flop 0 }]

        # the last flop drives scan_out in the functional mode too, so it must be known after
        # reset and must not be a synchronizer's first stage
        set last [expr {[llength $order] - 1}]
        while {$last > 0} {
            set candidate [lindex $order $last]
            if {![is_sync_first_stage $candidate $domain] && [known_after_reset $candidate]} break
            incr last -1
        }
        if {$last == 0} { error "scan: chain $chain of $domain has no flop that may end it" }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        # scan_in to the first flop, each output to the next scan input, the last to scan_out
        set bit [lindex $ports $chain]
        set input [$block findBTerm "scan_in\[$bit\]"]
        set net [$input getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$bit"]
            $input connect $net
        }
        foreach inst $order {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $net
            }
        }
        set scan_output [$block findBTerm "scan_out\[$bit\]"]
        set tied [$scan_output getNet]
        $scan_output disconnect
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            set readers 0
            foreach iterm [$tied getITerms] {
                if {[$iterm getIoType] ne "OUTPUT"} { incr readers }
            }
            if {!$readers} {
                foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $tied
            }
        }
        $scan_output connect $net

        puts $chain_file "chain $bit $domain [llength $order]"
        foreach inst $order { puts $chain_file "  [$inst getName]" }
        puts "scan chain $bit: $domain, [llength $order] flops"
    }
}
close $chain_file
