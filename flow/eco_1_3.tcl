source [file join [file dirname [info script]] eco_common.tcl]

proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [string match {SDF*} [$master getName]] || [string match {DFF*} [$master getName]]
          || [string match {DHL*} [$master getName]] || [string match {DLL*} [$master getName]]
          || [string match {ICG*} [$master getName]] || [string match {ASYNC*} [$master getName]]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# the register file's read data flops, whose reset goes
set flops {}
set reset_register {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[string match {u_registers/read_data\[*\]$_*} $name]} { lappend flops $inst }
    if {[string match {u_reset.rst_core_n$_*} $name]} { lappend reset_register $inst }
}
if {[llength $flops] != 32} { error "ECO: [llength $flops] read_data flops" }
if {[llength $reset_register] != 1} { error "ECO: [llength $reset_register] rst_core_n registers" }

# the core reset's tree from the register's QN pin through buffers and inverters, each net
# marked 1 where it carries rst_core_n and 0 where it carries its complement
set polarity [dict create]
set pending [list [pin_net [lindex $reset_register 0] QN] 0]
while {[llength $pending]} {
    set pending [lassign $pending net value]
    if {[dict exists $polarity $net]} continue
    dict set polarity $net $value
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {BUF*} $master] || [string match {HB*} $master]} {
            lappend pending [output_net $inst] $value
        } elseif {[string match {INV*} $master]} {
            lappend pending [output_net $inst] [expr {!$value}]
        }
    }
}
puts "ECO: core reset tree of [dict size $polarity] nets"

# the flops' fan-in cone back to registers, and its pins on the reset tree
set cone [dict create]
set pending {}
foreach flop $flops { lappend pending [pin_net $flop D] }
set seen [dict create]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net] || [dict exists $polarity $net]} continue
    dict set seen $net 1
    set iterm {}
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set iterm $candidate }
    }
    if {$iterm eq ""} continue
    set inst [$iterm getInst]
    if {[sequential $inst]} continue
    dict set cone $inst 1
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
    }
}
set entries {}
foreach inst [dict keys $cone] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $polarity $net]} continue
        if {![dict get $polarity $net]} { error "ECO: [$inst getName]/[[$iterm getMTerm] getName] takes the complement of rst_core_n" }
        lappend entries $iterm
    }
}
puts "ECO: fan-in cone of [dict size $cone] gates, [llength $entries] pins on the reset tree"
if {![llength $entries]} { error "ECO: the reset reaches no pin of the cone" }

# a tied pin's gate must reach the read data flops' D pins and nothing else
foreach entry $entries {
    set pending [list [output_net [$entry getInst]]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[sequential $inst]} {
                if {$inst ni $flops || [[$iterm getMTerm] getName] ne "D"} {
                    error "ECO: [[$entry getInst] getName] reaches [$inst getName]/[[$iterm getMTerm] getName]"
                }
            } else {
                lappend pending [output_net $inst]
            }
        }
    }
    puts [format "ECO: %s/%s on %s, fan-out of %d nets to read_data" [[$entry getInst] getName] \
        [[$entry getMTerm] getName] [[$entry getNet] getName] [dict size $seen]]
}

# a constant 1 on one input of an AND gate equals its other input there, so each pin joins
# the net of another input of its own gate: no cell and no long wire, and no tie net that
# also holds asynchronous pins
start_incremental_route
set touched {}
foreach entry $entries {
    set inst [$entry getInst]
    if {![string match {AND*} [[$inst getMaster] getName]]} { error "ECO: [$inst getName] is no AND gate" }
    set partner ""
    foreach iterm [$inst getITerms] {
        if {$iterm eq $entry || ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ![dict exists $polarity $net]} { set partner $iterm }
    }
    if {$partner eq ""} { error "ECO: [$inst getName] has no input off the reset tree" }
    set old [$entry getNet]
    set new [$partner getNet]
    foreach net [list $old $new] {
        if {$net ni $touched} { lappend touched $net }
    }
    $entry disconnect
    $entry connect $new
    puts [format "ECO: %s/%s from %s to %s, the net of its pin %s" [$inst getName] [[$entry getMTerm] getName] \
        [$old getName] [$new getName] [[$partner getMTerm] getName]]
}
puts "ECO: nets touched: [lmap net $touched { $net getName }]"

reroute $touched
check_placement -verbose

finish_eco [list -to [get_cells u_registers/read_data*]]
