# Area recovery on a copy of a routed level

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $flow_root/flow/common/backend_report.tcl
source $flow_root/flow/common/tie_trees.tcl
set ::clock_tree_built 1
source $flow_root/flow/common/scenes.tcl
set step $::env(RECOVER_STEP)

# Slack of each scene, the limits broken and the cells
# Setup counts at the slow corners and hold at the fast ones.
proc report_scenes {label} {
    report_backend_stage $label
    set line [list $label]
    foreach scene {slow shift_slow} {
        lappend line "setup_$scene [format %.3f [sta::worst_slack -max -scene $scene]]"
    }
    foreach scene {fast shift_fast} {
        lappend line "hold_$scene [format %.3f [sta::worst_slack -min -scene $scene]]"
    }
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    lappend line "limits_broken [regexp -all {VIOLATED} $limits]"
    lappend line "cell_area [format %.0f [cell_area]]"
    set file [open $::results/reports/scenes_$label.txt w]
    puts $file [join $line "\n"]
    close $file
    progress [join $line ", "]
}

# Note where each cell stands and what each net joins
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

# List the named cells of a step that are plain buffers
proc named_buffers {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]] && [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
        }
    }
    return $found
}

# Take out named buffers
# remove_buffers without names strips every buffer, the clock trees' too,
# so an empty list stops the run.
proc remove_named_buffers {names} {
    if {![llength $names]} {
        fail "no buffer to remove"
    }
    foreach name $names {
        if {[[ord::get_db_block] findInst $name] eq "NULL"} {
            fail "no cell $name"
        }
    }
    remove_buffers $names
    progress "[llength $names] buffers removed"
}

# List the hold cells whose path keeps its hold margin without them
# A cell qualifies when the worst hold slack through it, less its own
# delay, still exceeds the margin in every scene.
proc spare_hold_cells {margin} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^hold[0-9]+$} $name]} continue
        set input ""
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            if {[$iterm isInputSignal]} { set input $name/[[$iterm getMTerm] getName] }
            if {[$iterm isOutputSignal]} { set output $name/[[$iterm getMTerm] getName] }
        }
        set keep 0
        foreach scene {fast shift_fast slow shift_slow} {
            set path [find_timing_paths -scene $scene -path_delay min -through [get_pins $output]]
            if {$path eq ""} continue
            set arrivals [dict create]
            foreach point [get_property $path points] {
                dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
            }
            set delay [expr {[dict get $arrivals $output] - [dict get $arrivals $input]}]
            if {[get_property $path slack] - $delay < $margin} {
                set keep 1
            }
        }
        if {!$keep} {
            lappend found $name
        }
    }
    progress "[llength $found] hold cells spare by over $margin ns"
    return $found
}

# Time the copy on its extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/before.spef
read_spef $results/before.spef
report_scenes before

# Note the cells and nets before the change
remove_fillers
set before [cell_places]
set before_pins [net_pins]
global_route -start_incremental

# Change the copy, one step after another
# The step repair repairs as the ECO does.
foreach name $step {
    switch $name {
        ties {
            set loads $::env(RECOVER_TIE_LOADS)
            set reach $::env(RECOVER_TIE_REACH)
            set removed [share_ties $loads $reach]
            progress "$removed ties removed, up to $loads loads a tie within $reach um"
        }
        repair_buffers {
            remove_named_buffers [named_buffers {^(rebuffer|split|load_slew|max_cap|max_length|fanout|wire)[0-9]+$}]
        }
        port_buffers {
            remove_named_buffers [named_buffers {^(input|output|port_buffer_|clock_port_buffer_)[0-9]+$}]
        }
        recover_power {
            progress "power recovery"
            repair_timing -recover_power $::env(RECOVER_PERCENT) -setup_margin $::env(RECOVER_SETUP_MARGIN)
        }
        hold_cells {
            set spare [spare_hold_cells [expr {$eco_hold_margin + $::env(RECOVER_HOLD_SPARE)}]]
            remove_named_buffers $spare
            progress "hold repair"
            repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.05
        }
        hold_margin {
            remove_named_buffers [hold_cell_names]
            progress "hold repair to $::env(RECOVER_HOLD_MARGIN) ns"
            repair_timing -hold -hold_margin $::env(RECOVER_HOLD_MARGIN) -setup_margin 0.05
        }
        repair {
            progress "repair"
            if {[llength $lifted_ports]} {
                lift_case_analysis $lifted_ports
                repair_design -slew_margin 20
                read_modes
            }
            repair_design
            repair_timing -setup -setup_margin 0.05
            repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.05
        }
        none {}
        default {
            fail "no step $name"
        }
    }
}
detailed_placement

# Unroute each net that a new, moved or resized cell touches or whose pins changed
set nets [dict create]
dict for {name place} [cell_places] {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
    }
}
dict for {name pins} [net_pins] {
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
        dict set nets $name [$block findNet $name]
    }
}
dict for {name net} $nets {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
progress "[dict size $nets] nets to route again"

# Fill and route the changes
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $results/reports/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer
progress "[routing_markers $results/reports/drc.rpt] routing markers"
progress "[check_antennas -report_file $results/reports/antenna.rpt] antenna violations"
check_supply_pins
save_stage

# Time the result
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/after.spef
read_spef $results/after.spef
report_scenes after
