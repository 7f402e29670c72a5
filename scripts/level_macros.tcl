# Macros of a level

# Read the level's layout settings in an interpreter of their own, so that
# none of their names reach the caller. A derivative's settings source its
# base's through FLOW_ROOT.
proc level_macros {root level} {
    set settings $root/flow/$level/setup.tcl
    if {![file exists $settings]} {
        error "no layout settings $settings for level $level"
    }
    set reader [interp create]
    $reader eval [list set ::env(FLOW_ROOT) $root]
    $reader eval [list source $settings]
    set macros [$reader eval {set macro_masters}]
    interp delete $reader
    return $macros
}

# Print them when run alone: tclsh scripts/level_macros.tcl LEVEL
if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
    puts [level_macros [file dirname [file dirname [file normalize [info script]]]] [lindex $::argv 0]]
}
