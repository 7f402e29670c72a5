# Tie trees

# Give each load behind a tie cell its own tie
# Timing-driven placement can leave buffers and inverters behind a tie
# cell, and a tie can drive several loads far apart. The timer leaves such
# constant nets out, but sign-off still holds their slew to the limit. Each
# load takes a new tie of its value at its own place, and the old tie and
# its tree go. Trees that reach a port are kept, and so are the spares'
# ties, which are dont_touch. A net never takes its
# tie's name, because the netlist would then hold a wire and a cell of one
# name. Returns the count of loads and of cells removed.
proc split_tie_trees {} {
    set block [ord::get_db_block]
    set ties {1 sg13g2_tiehi 0 sg13g2_tielo}
    set outputs {1 L_HI 0 L_LO}

    # Find the loads behind each tie with their values
    set loads {}
    set doomed {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni [dict values $ties] || [$inst isDoNotTouch]} continue
        set value [expr {$master eq "sg13g2_tiehi"}]
        set found {}
        set tree {}
        set port 0
        set stack [list [list [[$inst findITerm [dict get $outputs $value]] getNet] $value]]
        while {[llength $stack]} {
            lassign [lindex $stack end] net value
            set stack [lrange $stack 0 end-1]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} {
                set port 1
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
                    lappend tree $load
                    lappend stack [list [[$load findITerm X] getNet] $value]
                } elseif {[regexp {^sg13g2_inv_} [[$load getMaster] getName]]} {
                    lappend tree $load
                    lappend stack [list [[$load findITerm Y] getNet] [expr {!$value}]]
                } else {
                    lappend found [list $iterm $value]
                }
            }
        }
        if {!$port && ([llength $found] > 1 || [llength $tree])} {
            lappend loads {*}$found
            lappend doomed $inst {*}$tree
        }
    }

    # Remove the trees with their nets
    foreach inst $doomed {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                foreach other [$net getITerms] {
                    $other disconnect
                }
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }

    # Tie each load at its place
    set count 0
    foreach item $loads {
        lassign $item iterm value
        set load [$iterm getInst]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $ties $value]] tie_split_$count]
        set net [odb::dbNet_create $block tie_split_net_$count]
        [$tie findITerm [dict get $outputs $value]] connect $net
        $iterm connect $net
        lassign [$load getLocation] x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr count
    }
    list $count [llength $doomed]
}

# Share ties among nearby loads
# Loads of single-load ties are binned by value on a grid of reach um, and
# up to loads of them in a bin, taken along x, share the tie nearest their
# middle, which moves there and loses its wires. Pins of the partitions
# keep their own ties, and so does a tie on a port or a spare's tie. The lockup latches keep
# theirs too, because the equivalence check holds their reset pins at 0.
# Returns the count of ties removed.
proc share_ties {loads reach} {
    set block [ord::get_db_block]
    set outputs {sg13g2_tiehi L_HI sg13g2_tielo L_LO}

    # Bin the loads by value and place
    set bins [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $outputs $master] || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm [dict get $outputs $master]] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] != 1} continue
        set sink [lindex $sinks 0]
        if {[[[$sink getInst] getMaster] getName] in [concat $::block_masters [list $::lockup_master]]} continue
        lassign [$sink getAvgXY] ok x y
        set x [um $x]
        set y [um $y]
        dict lappend bins [list $master [expr {int($x / $reach)}] [expr {int($y / $reach)}]] [list $x $y $inst $sink]
    }

    # Hang each group on one tie
    set removed 0
    dict for {key members} $bins {
        set members [lsort -real -index 0 $members]
        for {set first 0} {$first < [llength $members]} {incr first $loads} {
            set group [lrange $members $first [expr {$first + $loads - 1}]]
            if {[llength $group] < 2} continue
            set sum_x 0.0
            set sum_y 0.0
            foreach member $group {
                set sum_x [expr {$sum_x + [lindex $member 0]}]
                set sum_y [expr {$sum_y + [lindex $member 1]}]
            }
            set middle_x [expr {$sum_x / [llength $group]}]
            set middle_y [expr {$sum_y / [llength $group]}]
            set kept [lindex [lsort -real -index 0 [lmap member $group {
                list [expr {hypot([lindex $member 0] - $middle_x, [lindex $member 1] - $middle_y)}] [lindex $member 2]
            }]] 0 1]
            set net [[$kept findITerm [dict get $outputs [lindex $key 0]]] getNet]
            foreach member $group {
                lassign $member x y inst sink
                if {$inst eq $kept} continue
                set old [$sink getNet]
                $sink disconnect
                $sink connect $net
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $old
                incr removed
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            $kept setLocation [dbu $middle_x] [dbu $middle_y]
            $kept setPlacementStatus PLACED
        }
    }
    return $removed
}
