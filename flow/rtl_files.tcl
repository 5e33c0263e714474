# prints the rtl files under a top module, one module per file named after it;
# the modules named as boxes are listed without what lies below them
lassign $argv rtl_dir top boxes

set known {}
foreach path [lsort [glob -directory $rtl_dir *.v *.sv]] {
    dict set known [file rootname [file tail $path]] $path
}

proc instances {path} {
    global known
    set handle [open $path]
    set text [read $handle]
    close $handle
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    set found {}
    foreach name [dict keys $known] {
        set pattern "(^|\[^\\w\$\])${name}(\\s*#\\s*\\(|\\s+\[A-Za-z_\]\\w*\\s*\\()"
        if {[regexp $pattern $text]} { lappend found $name }
    }
    return $found
}

set order {}
set queue [list $top]
while {[llength $queue]} {
    set queue [lassign $queue module]
    if {$module in $order} continue
    if {![dict exists $known $module]} { error "no file for module $module in $rtl_dir" }
    lappend order $module
    # a black box needs its ports alone
    if {$module ni $boxes} {
        lappend queue {*}[instances [dict get $known $module]]
    }
}
foreach module $order { puts [dict get $known $module] }
