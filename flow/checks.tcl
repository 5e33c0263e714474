source [file join [file dirname [info script]] open.tcl]
set failures {}

# constraints that match nothing
with_output_to_variable text { read_sdc $::env(STAGE_SDC) }
foreach line [split $text \n] {
    if {[regexp -nocase {not found|matches nothing|names nothing} $line]} { lappend failures "constraint: $line" }
}

# unconstrained endpoints, unclocked registers, loops
with_output_to_variable text { check_setup -verbose }
if {[string trim $text] ne ""} { lappend failures "timing setup: [string trim $text]" }

# macros inside the core, on the row and site grid, unturned and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { lappend failures "macro $name: not fixed in place" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name: outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_step || ([$box yMin] - [$core yMin]) % $row_step} {
        lappend failures "macro $name: off the site and row grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} { lappend failures "macro $name: turned [$inst getOrient]" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name: overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[catch {check_placement} message]} { lappend failures "placement: $message" }

# every supply pin on a supply net, every supply net joined to its grid
set supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        } else {
            dict set supplies [$net getName] 1
        }
    }
}
foreach net [dict keys $supplies] {
    if {[catch {check_power_grid -net $net} message] || !$message} { lappend failures "supply: $net grid is not connected: $message" }
}

set handle [open $out/checks.rpt w]
foreach failure $failures { puts $handle $failure }
puts $handle "[llength $failures] failures"
close $handle
if {[llength $failures]} {
    foreach failure $failures { puts "CHECK FAILED: $failure" }
    error "[llength $failures] flow checks failed"
}
puts "flow checks passed"
