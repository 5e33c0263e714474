source [file join [file dirname [info script]] eco_common.tcl]

# registers of the bridge whose next state changes
proc register {pattern} {
    global registers
    set found [lsearch -all -inline -regexp [dict keys $registers] $pattern]
    if {[llength $found] != 1} { error "ECO: [llength $found] registers match $pattern" }
    return [dict get $registers [lindex $found 0]]
}

set registers [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {u_apb/*$_*} $name]} { dict set registers [string map {\\ {}} $name] $inst }
}

set address {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend address [pin_net [register "^u_apb/request_address\\\[$bit\\\]\\\$"] QN]
}
set pslverr [register {^u_apb/apb_pslverr\$}]
set read_data {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend read_data [register "^u_apb/apb_prdata\\\[$bit\\\]\\\$"]
}

# the response's load net: the gate ahead of each apb_prdata flop is an AO32 whose first term
# takes the register file's read data and, on A2 and A3, the load net through buffers alone
proc root {net} {
    while {[buffer [set source [[driver $net] getInst]]]} {
        set net [pin_net $source A]
    }
    return $net
}

set gates {}
set load ""
for {set bit 0} {$bit < 32} {incr bit} {
    set gate [[driver [pin_net [lindex $read_data $bit] D]] getInst]
    if {![string match {AO32*} [[$gate getMaster] getName]]} { error "ECO: [$gate getName] is no AO32" }
    set source [[driver [pin_net $gate A1]] getInst]
    if {[string match {INV*} [[$source getMaster] getName]]} {
        set source [[driver [pin_net $source A]] getInst]
    }
    set prefix "u_registers/read_data\[$bit\]\$"
    if {[string first $prefix [string map {\\ {}} [$source getName]]] != 0} {
        error "ECO: [$gate getName]/A1 comes from [$source getName]"
    }
    foreach pin {A2 A3} {
        set net [root [pin_net $gate $pin]]
        if {$load eq ""} { set load $net }
        if {$net ne $load} { error "ECO: [$gate getName]/$pin reaches [$net getName], not [$load getName]" }
    }
    lappend gates $gate
}
set load_buffers {}
foreach iterm [loads $load] {
    set inst [$iterm getInst]
    if {![buffer $inst]} { error "ECO: [$load getName] drives [$inst getName] besides its buffers" }
    lappend load_buffers $iterm
    foreach sink [loads [pin_net $inst Y]] {
        if {[$sink getInst] ni $gates} { error "ECO: [$load getName] reaches [[$sink getInst] getName]" }
    }
}
set error_next [pin_net $pslverr D]
if {[llength [loads $error_next]] != 1} { error "ECO: apb_pslverr's D net has other loads" }
puts "ECO: load net [$load getName] with [llength $load_buffers] buffers, apb_pslverr D net [$error_next getName]"

# new cells: name, master, then pin and net pairs. a0 to a9 are the request_address QN nets
# (the inverted word address), load and error the two nets found above
set patch {
    page_low        AND2x2   {A a9 B a8 Y page_low}
    page_stat       INVx1    {A a8 Y page_stat}
    statistics      AND5x1   {A a9 B page_stat C a7 D a6 E a5 Y statistics}
    bucket_pair     XOR2x1   {A a7 B a6 Y bucket_pair}
    bucket_field    OR2x2    {A a1 B a0 Y bucket_field}
    bucket          AND3x1   {A page_low B bucket_pair C bucket_field Y bucket}
    instance_pair   NOR2x1   {A a7 B a6 Y instance_pair}
    instance_word   OR2x2    {A a4 B a3 Y instance_word}
    instance        AND4x1   {A page_low B instance_pair C a5 D instance_word Y instance}
    control_high    AND4x1   {A a7 B a6 C a5 D a4 Y control_high}
    word_zero       AND3x1   {A a2 B a1 C a0 Y word_zero}
    word_in_range   OR2x2    {A a3 B word_zero Y word_in_range}
    word_low_pair   NOR2x1   {A a1 B a0 Y word_low_pair}
    word_not_three  NAND3x1  {A a3 B a2 C word_low_pair Y word_not_three}
    control         AND4x1   {A page_low B control_high C word_in_range D word_not_three Y control}
    decoded         OR4x1    {A control B bucket C instance D statistics Y decoded}
    undecoded       INVx1    {A decoded Y undecoded}
    load_decoded    AND2x2   {A load B decoded Y load_decoded}
    error_next      AO21x1   {A1 load A2 undecoded B error Y error_next}
}

set nets [dict create load $load error $error_next]
for {set bit 0} {$bit < 10} {incr bit} {
    dict set nets a$bit [lindex $address $bit]
}

remove_fillers
start_incremental_route

# new nets first, then the cells on them, each cell named after its output net with
# gate_ inserted, since a cell and a net of one name break netlist readers; the three
# buffers and apb_pslverr's D pin move to the new outputs afterwards
set added {}
foreach {name master pins} $patch {
    set net [odb::dbNet_create $block u_apb/eco_$name]
    $net setSigType SIGNAL
    dict set nets $name $net
}
foreach {name master pins} $patch {
    set cell [$db findMaster ${master}_ASAP7_75t_R]
    if {$cell eq "NULL"} { error "ECO: no master $master" }
    set inst [odb::dbInst_create $block $cell u_apb/eco_gate_$name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [dict get $nets $net]
    }
    lappend added $inst
}
foreach iterm $load_buffers {
    $iterm disconnect
    $iterm connect [dict get $nets load_decoded]
}
set error_pin [$pslverr findITerm D]
$error_pin disconnect
$error_pin connect [dict get $nets error_next]
global_connect

# each new cell starts at the middle of the cells that it connects to
foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer in $added} continue
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        set xs [lmap net $address { lindex [[[driver $net] getInst] getLocation] 0 }]
        set ys [lmap net $address { lindex [[[driver $net] getInst] getLocation] 1 }]
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
}

# only the new cells move: every start cell is locked while the placer legalizes
set status [dict create]
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst placement} $status {
    $inst setPlacementStatus $placement
}
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "ECO: %-26s %-18s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
check_placement -verbose

reroute [dict values $nets]

# every row filled again, as the final stage fills it
filler_placement [lsearch -all -inline $physical_cells FILLER*]
global_connect
check_placement -verbose

finish_eco [list -through [get_nets u_apb/eco_*]]
