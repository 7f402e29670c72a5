# Read-back of stand-alone constraints on the routed netlist

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
source $::env(CHECK_ROOT)/scripts/check_views_probe.tcl

proc say {text} {
    puts "views: $::level $::corner [file tail $::sdc]: $text"
}

# Refuse what ties the file to the build machine
set file [open $sdc]
set text [read $file]
close $file
foreach {pattern what} {
    {(?n)^\s*source\M} "sources a file"
    {-reference_pin} "counts a delay from a register"
    {(?n)^\s*(set|if|foreach|proc)\s} "runs Tcl"
    {::env} "reads the environment"
} {
    if {[regexp -- $pattern $text]} {
        say "FAIL the file $what"
        exit 1
    }
}

# Read the routed netlist and its parasitics
read_routed_netlist

# Read the constraints with every query watched
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched {}
foreach query $queries {
    rename ::$query ::views_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::views_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $sdc
foreach query $queries {
    rename ::$query {}
    rename ::views_$query ::$query
}
if {[llength $unmatched]} {
    say "FAIL [llength $unmatched] queries match nothing, first: [lindex $unmatched 0]"
    exit 1
}
read_spef $::env(CHECK_SPEF)

# Time the level once, and each port
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
say [format "read with every query matched, worst setup slack %.3f ns, hold %.3f ns" $setup $hold]
port_slacks $::env(CHECK_OUT)/[file rootname [file tail $sdc]].tsv
