# signal pins shape for shape as the DEF in PIN_DEF has them, in place of those that
# place_pins chose, so that a grade keeps the pins of the layout whose place it takes
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set handle [open $::env(PIN_DEF)]
set lines [split [read $handle] \n]
close $handle

# each signal pin's layer and rectangle, made absolute from its placed origin
set shapes [dict create]
set in_pins 0
set name ""
foreach line $lines {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] && $units != $dbu} {
        error "$::env(PIN_DEF): $units units a micron, the database has $dbu"
    }
    if {[regexp {^PINS } $line]} { set in_pins 1; continue }
    if {[regexp {^END PINS} $line]} break
    if {!$in_pins} continue
    if {[regexp {^\s*- (\S+) \+ NET} $line -> pin]} {
        set name [expr {[string match "*+ SPECIAL*" $line] ? "" : $pin}]
        set layer ""
        continue
    }
    if {$name eq ""} continue
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        if {[dict exists $shapes $name]} { error "$name: more than one shape in $::env(PIN_DEF)" }
        continue
    }
    if {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orientation]} {
        if {$orientation ne "N" || $layer eq ""} { error "$name: orientation $orientation, layer '$layer' not handled" }
        dict set shapes $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $status]
        set name ""
    }
}

# every signal port of the block takes its shape, and every shape finds its port
set copied 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    set name [$bterm getName]
    if {![dict exists $shapes $name]} { error "$name: no pin in $::env(PIN_DEF)" }
    lassign [dict get $shapes $name] layer x1 y1 x2 y2 status
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus $status
    dict unset shapes $name
    incr copied
}
if {[dict size $shapes]} { error "pins without a port: [dict keys $shapes]" }
puts "pins copied from $::env(PIN_DEF): $copied"
