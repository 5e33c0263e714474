# plain flops become their scan twins: data, clock and output stay on their nets,
# scan enable goes on scan_en, and scan input waits for the stitching after placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set twins [dict create {*}$scan_twins]

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> base suffix]} continue
    if {![dict exists $twins $base]} continue
    # a grade may move the flops of one threshold voltage to another
    if {[info exists flop_vt_map] && [regexp {^ASAP7_75t_(\w+)$} $suffix -> vt] && [dict exists $flop_vt_map $vt]} {
        set suffix ASAP7_75t_[dict get $flop_vt_map $vt]
    }
    set master [$db findMaster "[dict get $twins $base]_$suffix"]

    # the scan twin has two more pins, so the instance is made anew under its own name
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"
