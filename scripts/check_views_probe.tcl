# Port timing under the probe's constraints

# Write the worst slack of each port against each clock
# Inputs get setup and hold, outputs the latest and earliest required time
# met, each as a slack. Every clock is in a group of its own, so each port
# is timed against one clock at a time.
proc probe_ports {clocks out} {
    set file [open $out w]
    set count 0
    foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
        set direction [get_property [get_ports $port] direction]
        if {$direction ni {input output}} continue
        foreach clock $clocks {
            set side [expr {$direction eq "input" ? "-from" : "-to"}]
            set slacks {}
            foreach delay {max min} {
                lappend slacks [probe_slack $side [get_ports $port] -path_delay $delay -group_path_count 1 \
                    [expr {$direction eq "input" ? "-to" : "-from"}] [get_clocks $clock]]
            }
            if {[lsort -unique $slacks] eq "none"} continue
            puts $file [join [list $port $direction $clock {*}$slacks] "\t"]
            incr count
        }
    }
    close $file
    return $count
}

# Worst slack of the paths that report_checks finds, or none
proc probe_slack {args} {
    with_output_to_variable text { report_checks {*}$args -format end -digits 4 }
    if {[string match "*No paths found*" $text]} {
        return none
    }
    if {![regexp {(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)} $text -> slack]} {
        puts "views: FAIL unreadable report for $args"
        exit 1
    }
    return $slack
}

# Write the worst late and early slack of each port under any clock
proc port_slacks {out} {
    set file [open $out w]
    foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
        set direction [get_property [get_ports $port] direction]
        if {$direction ni {input output}} continue
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set slacks [lmap delay {max min} { probe_slack $side [get_ports $port] -path_delay $delay }]
        puts $file [join [list $port $direction {*}$slacks] "\t"]
    }
    close $file
}

# Read the cells, the RAMs, the partition and the routed netlist
proc read_routed_netlist {} {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    foreach lef [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef {*}[split $::env(CHECK_LEFS) :]] {
        read_lef $lef
    }
    foreach lib [split $::env(CHECK_LIBS) :] {
        read_liberty $lib
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design $::level
}
