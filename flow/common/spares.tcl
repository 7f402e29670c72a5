# Spare cells

# Contents of the two kinds of group, as {suffix master}
set spare_contents {
    register {
        dff sg13g2_sdfrbpq_1
        inv0 sg13g2_inv_1
        inv1 sg13g2_inv_1
        nand2 sg13g2_nand2_1
        nor2 sg13g2_nor2_1
        buf1 sg13g2_buf_1
    }
    gate {
        and2 sg13g2_and2_1
        or2 sg13g2_or2_1
        xor2 sg13g2_xor2_1
        xnor2 sg13g2_xnor2_1
        mux2 sg13g2_mux2_1
        aoi21 sg13g2_a21oi_1
        oai21 sg13g2_o21ai_1
        buf4 sg13g2_buf_4
        delay sg13g2_dlygate4sd3_1
        diode0 sg13g2_antennanp
        diode1 sg13g2_antennanp
    }
}

# Tell whether a tie drives a net, directly or through buffers and inverters
proc constant_net {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Find a domain's clock and reset nets
# The net that clocks most of the domain's flip-flops is its root before
# the tree is built. The reset that most of them share is the domain's
# synchronized reset once the registers without a reset, whose RESET_B is
# tied high, are left out.
proc domain_nets {clock} {
    set clocks [dict create]
    set resets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni [dict values $::scan_twins]} continue
        if {$clock ni [clock_ports [$inst findITerm CLK]]} continue
        dict incr clocks [[$inst findITerm CLK] getNet]
        set reset [[$inst findITerm RESET_B] getNet]
        if {![constant_net $reset]} {
            dict incr resets $reset
        }
    }
    set most {}
    foreach counts [list $clocks $resets] {
        set best ""
        dict for {net count} $counts {
            if {$best eq "" || $count > [dict get $counts $best]} {
                set best $net
            }
        }
        if {$best eq ""} {
            fail "no flip-flop on $clock"
        }
        lappend most $best
    }
    return $most
}

# Write the centres of the placed standard cells
# The pins stand for the port buffers that placement adds beside them.
proc write_cell_centres {path} {
    set file [open $path w]
    set core [[ord::get_db_block] getCoreArea]
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
            set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
            puts $file [format "%.3f %.3f" [um $x] [um $y]]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set box [$inst getBBox]
        puts $file [format "%.3f %.3f" [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    close $file
}

# Write the outlines of macros, partitions and placement blockages
# Returns them as {x0 y0 x1 y1} in um.
proc write_blocked {path} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} continue
        lappend boxes [$inst getBBox]
    }
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage isSoft]} continue
        lappend boxes [$blockage getBBox]
    }
    set file [open $path w]
    set found {}
    foreach box $boxes {
        set outline [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        puts $file [format "%.3f %.3f %.3f %.3f" {*}$outline]
        lappend found $outline
    }
    close $file
    return $found
}

# Tell whether two boxes overlap
proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Place a group's cells on two rows at a legal spot near a place
# The cells stand on the rows' sites, clear of macros, blockages and the
# other groups, and stay FIRM from here on, so that legalizing moves the
# other cells around them. The free spot nearest the place is taken.
proc place_group {cells x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [um [$site getHeight]]
    set site_width [um [$site getWidth]]
    set core_x [um [$core xMin]]
    set core_y [um [$core yMin]]

    # Split the cells into two rows of like width
    set rows {{} {}}
    set widths {0.0 0.0}
    foreach inst $cells {
        set shorter [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
        lset rows $shorter [concat [lindex $rows $shorter] [list $inst]]
        lset widths $shorter [expr {[lindex $widths $shorter] + [um [[$inst getMaster] getWidth]]}]
    }
    set width [tcl::mathfunc::max {*}$widths]

    # Try spots outward from the place
    set bottom [expr {int(floor(($y - $core_y) / $row_height - 0.5))}]
    set spots {}
    foreach row_step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
        foreach column_step {0 1 -1 2 -2 3 -3} {
            lappend spots [list [expr {abs($row_step) * $row_height + abs($column_step) * $width}] $row_step $column_step]
        }
    }
    foreach spot [lsort -real -index 0 $spots] {
        lassign $spot distance row_step column_step
        set row [expr {$bottom + $row_step}]
        set left [expr {$core_x + $site_width * round(($x - $width / 2 + $column_step * $width - $core_x) / $site_width)}]
        set box [list $left [expr {$core_y + $row * $row_height}] [expr {$left + $width}] [expr {$core_y + ($row + 2) * $row_height}]]
        if {$row < 0 || [lindex $box 0] < $core_x || [lindex $box 2] > [um [$core xMax]] || [lindex $box 3] > [um [$core yMax]]} continue
        set clear 1
        foreach other [concat $::blocked_boxes $::spare_boxes] {
            if {[boxes_overlap $box $other]} {
                set clear 0
                break
            }
        }
        if {!$clear} continue

        # Set the cells side by side, each row in its own orientation
        foreach part $rows index {0 1} {
            set row_y [expr {$core_y + ($row + $index) * $row_height}]
            set orient [dict get $::row_orients [dbu $row_y]]
            set cursor $left
            foreach inst $part {
                $inst setOrient $orient
                $inst setLocation [dbu $cursor] [dbu $row_y]
                $inst setPlacementStatus FIRM
                set cursor [expr {$cursor + [um [[$inst getMaster] getWidth]]}]
            }
        }
        lappend ::spare_boxes $box
        return
    }
    fail "no free spot for spare cells near $x $y"
}

# Distance from a point to the nearest flip-flop of a clock
proc nearest_register {x y registers} {
    set best ""
    foreach inst $registers {
        lassign [$inst getLocation] rx ry
        set distance [expr {abs([um $rx] - $x) + abs([um $ry] - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Add a tie-low cell for up to eight inputs
proc spare_tie {group count} {
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] ${group}_tie$count]
    set net [odb::dbNet_create $block ${group}_low$count]
    [$tie findITerm L_LO] connect $net
    $tie setDoNotTouch 1
    return [list $tie $net]
}

# Create one group at its place
# Every input takes a tie, at most eight to a tie, which holds every
# output still.
proc add_spare_group {name kind x y clock_net reset_net} {
    set block [ord::get_db_block]
    set members {}
    foreach {suffix master} [dict get $::spare_contents $kind] {
        lappend members [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$suffix]
    }

    # Tie the inputs
    set ties 0
    set loads 8
    foreach inst $members {
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_antennanp"} {
            $inst setDoNotTouch 1
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$master eq "sg13g2_sdfrbpq_1"} {
                switch $pin {
                    CLK { $iterm connect $clock_net; continue }
                    RESET_B { $iterm connect $reset_net; continue }
                    SCE { $iterm connect $::scan_enable; continue }
                    SCD { continue }
                }
            }
            if {$loads == 8} {
                lassign [spare_tie $name $ties] tie low
                lappend members $tie
                incr ties
                set loads 0
            }
            $iterm connect $low
            incr loads
        }
        if {$master ne "sg13g2_sdfrbpq_1"} {
            $inst setDoNotTouch 1
        } else {
            [$inst findITerm Q] connect [odb::dbNet_create $block ${name}_q]
        }
    }
    for {set count 0} {$count < $ties} {incr count} {
        [$block findNet ${name}_low$count] setDoNotTouch 1
    }
    place_group $members $x $y
    return $members
}

# Place the groups over the rows
# Every placed cell must lie within 200 um of a spare of each kind, and
# repair can later put a buffer in any free part of the rows, so the groups
# cover the rows outside the macros, partitions and their halos. They are
# laid out for spare_reach um from a row to a group's middle, which leaves
# room for the group's own width and for legalizing.
set cell_file $results/reports/spare_cells.txt
set blocked_file $results/reports/spare_blocked.txt
set place_file $results/reports/spare_places.txt
write_cell_centres $cell_file
set blocked_boxes [write_blocked $blocked_file]
set spare_boxes {}
set row_orients [dict create]
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set core [$block getCoreArea]
set places_log [exec $::env(FLOW_PYTHON) $flow_root/flow/common/spare_places.py $cell_file $blocked_file $place_file \
    --core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] --reach $spare_reach --bin 10.0]
foreach line [split $places_log \n] {
    progress [string map {"spares: " ""} $line]
}

# Find the domains' nets
set scan_enable [[$block findBTerm scan_en] getNet]
lassign [domain_nets clk_smp] sample_clock sample_reset
lassign [domain_nets clk_ring] ring_clock ring_reset
progress "spare flip-flops on [$sample_clock getName] reset by [$sample_reset getName], on [$ring_clock getName] by [$ring_reset getName]"
set ring_registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict values $scan_twins] && [[$inst findITerm CLK] getNet] eq $ring_clock} {
        lappend ring_registers $inst
    }
}

# Give the register groups nearest the ring's flip-flops clk_ring
set file [open $place_file]
set places [lmap line [split [string trim [read $file]] \n] {split $line}]
close $file
set ring_groups {}
set keyed {}
foreach place $places {
    lassign $place kind x y
    if {$kind eq "register"} {
        lappend keyed [list [nearest_register $x $y $ring_registers] $x $y]
    }
}
foreach item [lrange [lsort -real -index 0 $keyed] 0 [expr {$spare_ring_groups - 1}]] {
    lappend ring_groups [lrange $item 1 2]
}

# Create the groups, numbered south to north
set count 0
set spare_cells 0
foreach place $places {
    lassign $place kind x y
    set name [format spare_%02d $count]
    if {[list $x $y] in $ring_groups} {
        set members [add_spare_group $name $kind $x $y $ring_clock $ring_reset]
    } else {
        set members [add_spare_group $name $kind $x $y $sample_clock $sample_reset]
    }
    incr spare_cells [llength $members]
    incr count
}
progress "$count spare groups with $spare_cells cells, [llength $ring_groups] of them on clk_ring"
