# Stage reports after placement

# Area of the standard cells, fill left out, or of the cells named
proc cell_area {{names {}}} {
    set named [dict create]
    foreach name $names {
        dict set named $name 1
    }
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        if {[llength $names] && ![dict exists $named [$inst getName]]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

# Hold cells: those that hold repair added, by name
set hold_cell_pattern {^hold[0-9]+$}
proc hold_cell_names {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $::hold_cell_pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return $found
}

# Report timing and size of a stage
# Setup is taken in the functional mode and hold over every scene. The
# summary line feeds the table of runs, and a step's name, if given, goes
# into the names of the reports.
proc report_backend_stage {{step ""}} {
    set suffix [expr {$step eq "" ? "" : "_$step"}]
    report_to timing$suffix.rpt {
        foreach scene [lmap scene [sta::scenes] { $scene name }] {
            puts "Scene $scene"
            report_checks -scene $scene -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 3
            report_checks -scene $scene -path_delay min -group_path_count 5 -sort_by_slack -digits 3
        }
    }
    report_to limits$suffix.rpt { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set setup [sta::worst_slack -max]
    set total [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    set holds [hold_cell_names]
    set file [open $::results/reports/hold_cells$suffix.txt w]
    foreach name $holds {
        puts $file "$name [[[[ord::get_db_block] findInst $name] getMaster] getName]"
    }
    close $file
    set area [cell_area]
    set hold_area [cell_area $holds]
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isFiller] && ![[$inst getMaster] isBlock]} {
            incr cells
        }
    }
    set summary [format "%swns %.3f tns %.3f hold %.3f cells %d cell_area %.0f hold_cells %d hold_area %.0f hold_share %.2f%%" \
        [expr {$step eq "" ? "" : "$step: "}] $setup $total $hold $cells $area [llength $holds] $hold_area \
        [expr {100.0 * $hold_area / $area}]]
    set file [open $::results/reports/summary$suffix.txt w]
    puts $file $summary
    close $file
    progress $summary
}

# Count the markers that detailed routing left
proc routing_markers {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}
