# Clock schedule

# Mean clock arrival at pins, midway between early and late
# Time it in a session with one scene, or get_property mixes the corners.
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    expr {$sum / [llength $pins]}
}

# Clock pins of the registers on a clock, macros left out
proc register_clock_pins {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        lappend found $pin
    }
    return $found
}

# Take the clock pins of macros off their net
# Returns {iterm ...}, so that a branch can take them up after the tree.
proc detach_macro_clocks {net_name pin_names} {
    set detached {}
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        if {[[$iterm getMTerm] getName] ni $pin_names} continue
        $iterm disconnect
        lappend detached $iterm
    }
    return $detached
}

# Delay cells, longest first, and the buffer that ends a chain
set clock_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

# Output net of a cell
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    fail "[$inst getName] drives nothing"
}

# Loads of a port's net, as timing pins, and the place of the first
proc port_loads {port} {
    set pins {}
    set place {}
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![llength $place]} {
            lassign [[$iterm getInst] getLocation] x y
            set place [list [um $x] [um $y]]
        }
    }
    list $pins $place
}

# Add delay cells before pins until other pins reach an arrival
# Each cell goes in right before the loads, so the chain grows towards them,
# and is legalized before the arrival is taken. A cell that overshoots by
# more than the tolerance is taken out again and the next shorter one is
# tried. Returns the cells, source end first.
proc pad_clock_pins {loads pins aim location prefix {tolerance 0.05}} {
    set added {}
    set count 0
    foreach cell $::clock_delay_cells {
        while {$aim - [mean_arrival $pins] > $tolerance} {
            # insert_buffer appends a number to both names
            set name ${prefix}_$count
            incr count
            set name [get_full_name [insert_buffer -load_pins $loads -buffer_cell $cell -buffer_name $name \
                -net_name ${name}_out -location $location]]
            set inst [[ord::get_db_block] findInst $name]
            if {$inst eq "NULL"} {
                fail "no cell $name after insert_buffer"
            }
            detailed_placement
            estimate_parasitics -placement
            if {[mean_arrival $pins] - $aim > $tolerance} {
                remove_buffers [list $name]
                estimate_parasitics -placement
                break
            }
            lappend added $inst
        }
    }
    foreach inst $added {
        set_dont_touch [$inst getName]
    }
    return $added
}

# Nets of a chain from a net to the end of its delay cells
proc chain_nets {net_name cells} {
    set nets [list $net_name]
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend nets [[$iterm getNet] getName]
            }
        }
    }
    return $nets
}

# Group pins that lie within a distance of each other in y
proc group_pins {iterms distance} {
    set keyed [lmap iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        list [um $y] $iterm
    }]
    set groups {}
    set group {}
    set last ""
    foreach item [lsort -real -index 0 $keyed] {
        lassign $item y iterm
        if {$last ne "" && $y - $last > $distance} {
            lappend groups $group
            set group {}
        }
        lappend group $iterm
        set last $y
    }
    lappend groups $group
    return $groups
}

# Put a buffer before pins and return its cell
proc buffer_pins {pins master name location} {
    set name [get_full_name [insert_buffer -load_pins $pins -buffer_cell $master -buffer_name $name \
        -net_name ${name}_out -location $location]]
    [ord::get_db_block] findInst $name
}

# Hang detached pins on an early branch
# One buffer at the tap drives a buffer amid each group of pins. The tap is
# the net of the chain that leaves the pins at least the offset ahead of the
# registers, taken as late as it can be, because its load slows the
# registers too. Delay cells before the branch's root make up the rest.
# Returns the branch's cells.
proc hang_branch {name iterms taps registers offset location} {
    set block [ord::get_db_block]
    set tap_net [$block findNet [lindex $taps 0]]
    foreach iterm $iterms {
        $iterm connect $tap_net
    }

    # Buffer each group of pins, then the group buffers together
    set leaves {}
    set k 0
    foreach group [group_pins $iterms 150.0] {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
            lassign [$iterm getAvgXY] ok x y
            set sum_x [expr {$sum_x + [um $x]}]
            set sum_y [expr {$sum_y + [um $y]}]
        }
        set place [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        set group_pins [lmap iterm $group { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
        lappend leaves [buffer_pins $group_pins sg13g2_buf_8 ${name}_leaf_$k $place]
        incr k
    }
    set leaf_inputs [lmap inst $leaves { get_pins [$inst getName]/A }]
    set root [buffer_pins $leaf_inputs sg13g2_buf_16 ${name}_root $location]
    set pins [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    detailed_placement

    # Take the latest tap that still leaves the offset
    set best [lindex $taps 0]
    foreach tap $taps {
        [$root findITerm A] disconnect
        [$root findITerm A] connect [$block findNet $tap]
        estimate_parasitics -placement
        if {[mean_arrival $registers] - [mean_arrival $pins] >= $offset - 0.05} {
            set best $tap
        }
    }
    [$root findITerm A] disconnect
    [$root findITerm A] connect [$block findNet $best]
    estimate_parasitics -placement

    # Make up the rest before the root
    set aim [expr {[mean_arrival $registers] - $offset}]
    set padding [pad_clock_pins [get_pins [$root getName]/A] $pins $aim $location ${name}_delay]
    set cells [concat [list $root] $leaves]
    foreach inst $cells {
        set_dont_touch [$inst getName]
    }
    return [concat $cells $padding]
}
