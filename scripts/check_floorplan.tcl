# Floorplan and scan check

set root $::env(CHECK_ROOT)
set level $::env(CHECK_LEVEL)
set def $::env(CHECK_DEF)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set failures 0

proc verdict {name ok text} {
    if {$ok} {
        puts "check: PASS $name: $text"
    } else {
        puts "check: FAIL $name: $text"
        incr ::failures
    }
}

proc um {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc near {a b tolerance} {
    expr {abs($a - $b) <= $tolerance}
}

# Targets
# Edges and layers come from the interface and the limits, not from the
# flow's own settings, which are held to them.
set targets {
    trg_lane {
        utilization {52.0 -1.0 4.0}
        south {clk_smp clk_ring rst_smp_n rst_ring_n scan_en lane_id* win_* cfg_* lane_valid lane_math* lane_hi* lane_lo* lane_spare*}
        west {ring_in_* scan_in*}
        east {ring_out_* scan_out*}
        centre clk_smp
        macros {RM_IHPSG13_1P_256x48_c2_bm_bist 4}
        pin_channel 80.0
        chains 8
    }
    lluta_trg {
        south {ring_* clk_ring rst_smp_n rst_ring_n scan_mode scan_en scan_in* scan_out* clk_smp scan_clk}
        west {smp_*}
        east {math_* trig_*}
        corner {clk_smp scan_clk}
        macros {RM_IHPSG13_2P_256x32_c2_bm_bist 4}
        pin_channel 80.0
        partitions {trg_lane 4}
        chains 8
        scan_free {u_clock_reset.u_smp_control.* u_clock_reset.u_ring_control.*}
    }
}

# The deep-delay top keeps lluta_trg's die, partitions, pins and chains. Its
# four 512-word RAMs stand in one row on the south edge, mirrored with their
# pins up, and its logic fills the band above them and both ends of the strip.
dict set targets lluta_trg_deep [dict merge [dict remove [dict get $targets lluta_trg] pin_channel] {
    macros {RM_IHPSG13_2P_512x32_c2_bm_bist 4}
    die {3282.24 1641.36}
    partition_places {u_lane0 {20.16 490.98} u_lane1 {835.68 490.98} u_lane2 {1651.20 490.98} u_lane3 {2466.72 490.98}}
    macro_row {
        order {u_delay_a.u_low u_delay_a.u_high u_delay_b.u_low u_delay_b.u_high}
        south 20.16
        west 80.16
        gap {40.0 41.0}
    }
    logic_band {height 236.0 west 80.0 east 314.0}
}]
set target [dict get $targets $level]

# A derivative's settings read its base's through FLOW_ROOT
if {![info exists ::env(FLOW_ROOT)]} {
    set ::env(FLOW_ROOT) $root
}

# Read the layout
puts "check: $level from $def"
source $root/flow/$level/setup.tcl
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
    read_lef $sram_dir/lef/$macro.lef
}
foreach view $block_masters {
    read_lef $root/build/$view/$block_views/$view.lef
}
read_def $def
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Utilization of the core by cells and macros
if {[dict exists $target utilization]} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set used [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
    lassign [dict get $target utilization] aim below above
    verdict utilization [expr {$used >= $aim + $below && $used <= $aim + $above}] \
        [format "%.1f%% of the core, aim %.0f%% (%+.0f to %+.0f points for repair)" $used $aim $below $above]
}

# Pins on their edges
set misplaced {}
set counts {south 0 west 0 east 0 north 0}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edge ""
    foreach side {south west east} {
        foreach pattern [dict get $target $side] {
            if {[string match $pattern $name]} {
                set edge $side
            }
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set found [lindex [lsort -real -index 1 [list \
        [list south $y] [list north [expr {$die_height - $y}]] \
        [list west $x] [list east [expr {$die_width - $x}]]]] 0 0]
    dict incr counts $found
    if {$found ne $edge} {
        lappend misplaced "$name on the $found edge, wants $edge"
    }
    set layer [[$box getTechLayer] getName]
    set allowed [lsearch [list Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2] $layer]
    set highest [lsearch [list Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2] $max_routing_layer]
    if {$allowed > $highest} {
        lappend misplaced "$name on $layer, above $max_routing_layer"
    }
    set position($name) [list $x $y]
}
verdict pin_sides [expr {![llength $misplaced]}] \
    "[join [lmap {edge count} $counts {expr {"$edge $count"}}] {, }][expr {[llength $misplaced] ? "; [join [lrange $misplaced 0 9] {; }]" : ""}]"

if {[dict exists $target centre]} {
    set name [dict get $target centre]
    lassign $position($name) x y
    verdict clock_pin [near $x [expr {$die_width / 2}] 2.0] [format "%s at x %.2f, centre %.2f" $name $x [expr {$die_width / 2}]]
}
if {[dict exists $target corner]} {
    set far {}
    foreach name [dict get $target corner] {
        lassign $position($name) x y
        if {$x > 0.1 * $die_width || $y > 0.1 * $die_height} {
            lappend far [format "%s at %.0f %.0f" $name $x $y]
        }
    }
    verdict corner_pins [expr {![llength $far]}] "[dict get $target corner] within a tenth of the die of the southwest corner [join $far {, }]"
}

# Facing ports level with each other, so that neighbours join across a channel
set skewed {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regsub {^ring_in_} $name ring_out_ mate] || [regsub {^scan_in} $name scan_out mate]} {
        if {[info exists position($mate)] && ![near [lindex $position($name) 1] [lindex $position($mate) 1] 0.01]} {
            lappend skewed "$name and $mate"
        }
    }
}
if {$level eq "trg_lane"} {
    verdict facing_pins [expr {![llength $skewed]}] "ring and scan inputs level with their outputs [join [lrange $skewed 0 4] {, }]"
}

# Macros: unrotated facing pairs
lassign [dict get $target macros] macro_master macro_count
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros $inst
    }
}
set orientations [lsort -unique [lmap inst $macros {$inst getOrient}]]
verdict macro_count [expr {[llength $macros] == $macro_count}] "[llength $macros] of $macro_master"
if {[dict exists $target macro_row]} {
    verdict macro_orientation [expr {$orientations eq "MX"}] "orientations $orientations, every RAM MX with its pins up"
} else {
    verdict macro_orientation [expr {[llength $orientations] && [llength [lsearch -all -inline -not -regexp $orientations {^(R0|MX)$}]] == 0}] \
        "orientations $orientations, upper R0 with pins down and lower MX with pins up"
}
set unpaired {}
set channel [expr {[dict exists $target pin_channel] ? [dict get $target pin_channel] : ""}]
set upper 0
set lower 0
foreach inst [expr {$channel ne "" ? $macros : {}}] {
    if {[$inst getOrient] ne "R0"} {
        incr lower
        continue
    }
    incr upper
    set box [$inst getBBox]
    set partner ""
    foreach other $macros {
        set obox [$other getBBox]
        if {[$other getOrient] eq "MX" && [$obox xMin] == [$box xMin]
            && [near [um [$box yMin]] [expr {[um [$obox yMax]] + $channel}] 0.5]} {
            set partner $other
        }
    }
    if {$partner eq ""} {
        lappend unpaired [$inst getName]
    }
}
if {$channel ne ""} {
    verdict facing_pairs [expr {![llength $unpaired] && $upper == $lower}] \
        "$upper unflipped macros each face a mirrored one across a $channel um pin channel [join $unpaired {, }]"
}

# Macros in their places
if {$level eq "trg_lane"} {
    set top 0.0
    set bottom $die_height
    set offcentre {}
    foreach inst $macros {
        set box [$inst getBBox]
        set top [expr {max($top, [um [$box yMax]])}]
        set bottom [expr {min($bottom, [um [$box yMin]])}]
        if {![near [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [expr {$die_width / 2}] 0.5]} {
            lappend offcentre [$inst getName]
        }
    }
    verdict bank_column [expr {![llength $offcentre] && $die_height - $top <= 25.0}] \
        [format "centred column from %.1f um above the south edge to %.1f um below the north edge" $bottom [expr {$die_height - $top}]]
} elseif {[dict exists $target macro_row]} {
    # Place is held to 0.25 um, since the macro placer moves a RAM onto its
    # pins' track grid.
    set row [dict get $target macro_row]
    lassign [dict get $row gap] least most
    set misplaced {}
    set gaps {}
    set places {}
    set previous ""
    foreach wrapper [dict get $row order] {
        set inst ""
        foreach candidate $macros {
            if {[string match $wrapper.* [$candidate getName]]} {
                set inst $candidate
            }
        }
        if {$inst eq ""} {
            lappend misplaced "no RAM in $wrapper"
            continue
        }
        set box [$inst getBBox]
        lappend places [format "%s %.2f %.2f" $wrapper [um [$box xMin]] [um [$box yMin]]]
        if {![near [um [$box yMin]] [dict get $row south] 0.25]} {
            lappend misplaced [format "%s at y %.2f, wants %.2f" $wrapper [um [$box yMin]] [dict get $row south]]
        }
        if {$previous eq ""} {
            if {![near [um [$box xMin]] [dict get $row west] 0.25]} {
                lappend misplaced [format "%s at x %.2f, wants %.2f" $wrapper [um [$box xMin]] [dict get $row west]]
            }
        } else {
            set gap [expr {[um [$box xMin]] - [um [[$previous getBBox] xMax]]}]
            lappend gaps [format %.2f $gap]
            if {$gap < $least || $gap > $most} {
                lappend misplaced [format "%s %.2f um east of the RAM before it, wants %.0f to %.0f" $wrapper $gap $least $most]
            }
        }
        set previous $inst
    }
    verdict delay_row [expr {![llength $misplaced]}] \
        "[join $places {, }] west to east, gaps $gaps um [join $misplaced {; }]"
} else {
    set outside {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {([um [$box xMin]] + [um [$box xMax]]) / 2 > $die_width / 2} {
            lappend outside "[$inst getName] east of the middle"
        }
        if {[$inst getOrient] eq "MX" && [um [$box yMin]] > 30.0} {
            lappend outside "[$inst getName] off the south edge"
        }
    }
    verdict delay_lines [expr {![llength $outside]}] "pairs standing on the south edge, centred in the west half [join $outside {, }]"
}

# Keep-outs: no cell inside a macro's halo
lassign $macro_halo outer pin_side flank
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set halo [list $flank $pin_side $flank $outer]
    } else {
        set halo [list $flank $outer $flank $pin_side]
    }
    lassign $halo west south east north
    set x1 [expr {[um [$box xMin]] - $west}]
    set y1 [expr {[um [$box yMin]] - $south}]
    set x2 [expr {[um [$box xMax]] + $east}]
    set y2 [expr {[um [$box yMax]] + $north}]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set cbox [$cell getBBox]
        if {[um [$cbox xMax]] > $x1 && [um [$cbox xMin]] < $x2 && [um [$cbox yMax]] > $y1 && [um [$cbox yMin]] < $y2} {
            lappend intruders [$cell getName]
        }
    }
}
verdict keep_outs [expr {![llength $intruders] && $outer >= 10.0 && $flank >= 10.0}] \
    "halos of $outer um outside, $flank um at the sides and $pin_side um at the pins, [llength $intruders] cells inside [join [lrange $intruders 0 4] {, }]"

# Partitions in a row along the north
if {[dict exists $target partitions]} {
    lassign [dict get $target partitions] part_master part_count
    set parts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $part_master} {
            lappend parts [list [um [[$inst getBBox] xMin]] $inst]
        }
    }
    set parts [lmap item [lsort -real -index 0 $parts] {lindex $item 1}]
    set gaps {}
    set north {}
    set turns {}
    set edge 0.0
    foreach inst $parts {
        set box [$inst getBBox]
        lappend gaps [expr {[um [$box xMin]] - $edge}]
        set edge [um [$box xMax]]
        lappend north [expr {$die_height - [um [$box yMax]]}]
        lappend turns [$inst getOrient]
    }
    lappend gaps [expr {$die_width - $edge}]
    set ends [list [lindex $gaps 0] [lindex $gaps end]]
    set inner [lrange $gaps 1 end-1]
    set ok [expr {[llength $parts] == $part_count}]
    foreach gap $ends {
        set ok [expr {$ok && $gap >= 19.9 && $gap <= 30.0}]
    }
    foreach gap $inner {
        set ok [expr {$ok && $gap >= 19.9 && $gap <= 30.0}]
    }
    foreach gap $north {
        set ok [expr {$ok && $gap >= 19.9 && $gap <= 30.0}]
    }
    set ok [expr {$ok && [lsort -unique $turns] eq "R0"}]
    verdict partition_row $ok [format "%d partitions, gutters %s, channels %s, north %s um, orientations %s" \
        [llength $parts] [lmap g $ends {format %.2f $g}] [lmap g $inner {format %.2f $g}] [lmap g [lsort -unique $north] {format %.2f $g}] [lsort -unique $turns]]
}

# Die and partitions where the base has them
if {[dict exists $target die]} {
    lassign [dict get $target die] width height
    verdict die [expr {[near $die_width $width 0.005] && [near $die_height $height 0.005]
        && [$die xMin] == 0 && [$die yMin] == 0}] \
        [format "%.2f x %.2f um, wants %.2f x %.2f um" $die_width $die_height $width $height]
}
if {[dict exists $target partition_places]} {
    set moved {}
    dict for {name place} [dict get $target partition_places] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend moved "no $name"
            continue
        }
        set box [$inst getBBox]
        lassign $place x y
        if {![near [um [$box xMin]] $x 0.005] || ![near [um [$box yMin]] $y 0.005] || [$inst getOrient] ne "R0"} {
            lappend moved [format "%s at %.2f %.2f %s, wants %.2f %.2f R0" $name [um [$box xMin]] [um [$box yMin]] [$inst getOrient] $x $y]
        }
    }
    verdict partition_places [expr {![llength $moved]}] \
        "[dict size [dict get $target partition_places]] partitions at the base's places [join $moved {; }]"
}

# Logic in the band above the RAMs and at both ends of the strip
# The band runs from the RAMs' pin-side halo up to the blockage below the
# partitions' row, and every standard cell must lie in it or at an end.
if {[dict exists $target logic_band] && [llength $macros] && [info exists parts] && [llength $parts]} {
    lassign [dict get $target logic_band] - height - west - east
    set boxes [lsort -real -index 0 [lmap inst $macros {
        set box [$inst getBBox]
        list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }]]
    set band_bottom [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $pin_side}]
    set band_top [expr {[tcl::mathfunc::min {*}[lmap inst $parts {um [[$inst getBBox] yMin]}]] - $lane_halo}]
    set west_end [expr {[lindex $boxes 0 0] - $flank}]
    set east_end [expr {[lindex $boxes end 2] + $flank}]
    set column [expr {[lindex $boxes 0 0] - [um [$die xMin]]}]
    set strip [expr {[um [$core xMax]] - $east_end}]
    set stray {}
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set cbox [$cell getBBox]
        set x1 [um [$cbox xMin]]
        set y1 [um [$cbox yMin]]
        set x2 [um [$cbox xMax]]
        set y2 [um [$cbox yMax]]
        if {$y2 > $band_top + 0.001 || ($y1 < $band_bottom - 0.001 && $x2 > $west_end + 0.001 && $x1 < $east_end - 0.001)} {
            lappend stray [$cell getName]
        }
    }
    set band [expr {$band_top - $band_bottom}]
    verdict logic_band [expr {[near $band $height 1.0] && [near $column $west 1.0] && [near $strip $east 3.0] && ![llength $stray]}] \
        [format "band %.2f um tall (wants %.0f), west column %.2f um (wants %.0f), east strip %.2f um (wants %.0f), %d cells elsewhere %s" \
            $band $height $column $west $strip $east [llength $stray] [join [lrange $stray 0 4] {, }]]
}

# Routing layers against the limits
set limits [read [open $root/signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> limit_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> limit_supply
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            lappend supply_layers [[$box getTechLayer] getName]
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_pins [[$box getTechLayer] getName]
        }
    }
}
set supply_pins [lsort -unique $supply_pins]
set stack {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set above [lsearch -all -inline -not -regexp $supply_layers "^([join [lrange $stack 0 [lsearch $stack $limit_supply]] |])$"]
verdict routing_layers [expr {$max_routing_layer eq $limit_layer && $supply_pin_layer eq $limit_supply
    && $supply_pins eq $limit_supply && ![llength $above]}] \
    "signals up to $max_routing_layer (limit $limit_layer), supply pins on $supply_pins (limit $limit_supply), grid on $supply_layers"

# Scan chains
# Walk each chain from its scan_in port through the scan inputs to the
# lockup latch at its end.
proc clock_roots {iterm} {
    set found {}
    set nets [list [$iterm getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend found [$bterm getName]
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {_s?df|_dl[lh]} $master]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && !([string match *gcp* $master] && [[$input getMTerm] getName] ne "CLK")} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    lsort -unique $found
}
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Find the scan input or lockup latch that a net feeds
# Repair may have put buffers or pairs of inverters between them.
proc scan_successor {net depth {inverted 0}} {
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {!$inverted && ($pin eq "SCD" || ($pin eq "D" && [string match *dllrq* $master]))} {
            return $inst
        }
    }
    if {$depth > 0} {
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match *_buf_* $master]} {
                set found [scan_successor [[$inst findITerm X] getNet] [expr {$depth - 1}] $inverted]
            } elseif {[string match *_inv_* $master]} {
                set found [scan_successor [[$inst findITerm Y] getNet] [expr {$depth - 1}] [expr {!$inverted}]]
            } else {
                continue
            }
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# Tell whether a net reaches a port or a partition's pin
proc reaches_exit {net depth {inverted 0}} {
    if {!$inverted && [llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {!$inverted && [[$inst getMaster] isBlock]} {
            return 1
        }
        if {$depth > 0 && [string match *_buf_* $master]
            && [reaches_exit [[$inst findITerm X] getNet] [expr {$depth - 1}] $inverted]} {
            return 1
        }
        if {$depth > 0 && [string match *_inv_* $master]
            && [reaches_exit [[$inst findITerm Y] getNet] [expr {$depth - 1}] [expr {!$inverted}]]} {
            return 1
        }
    }
    return 0
}

set scan_cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict set scan_cells [$inst getName] 0
    }
}
set problems {}
set lengths {}
for {set k 0} {$k < [dict get $target chains]} {incr k} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    set net [$bterm getNet]
    set length 0
    set domains {}
    set last ""
    set latch ""
    while {$net ne "NULL"} {
        set next [scan_successor $net 6]
        if {$next eq ""} break
        if {[string match *dllrq* [[$next getMaster] getName]]} {
            set latch $next
            break
        }
        if {[dict get $scan_cells [$next getName]]} {
            lappend problems "chain $k meets [$next getName] twice"
            break
        }
        dict set scan_cells [$next getName] 1
        incr length
        set ports [clock_roots [$next findITerm CLK]]
        lappend domains [expr {"clk_ring" in $ports ? "clk_ring" : ("clk_smp" in $ports ? "clk_smp" : "none")}]
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    set domains [lsort -unique $domains]
    set want [expr {$k == [dict get $target chains] - 1 ? "clk_ring" : "clk_smp"}]
    if {$domains ne $want} {
        lappend problems "chain $k clocked by $domains, wants $want"
    }
    if {$last ne "" && [regexp {sync\.stage1} [$last getName]]} {
        lappend problems "chain $k ends on a synchronizer's first stage"
    }
    if {$latch eq ""} {
        lappend problems "chain $k has no lockup latch"
    } else {
        if {[[$latch findITerm GATE_N] getNet] ne [[$last findITerm CLK] getNet]} {
            lappend problems "chain $k latch not on the last flip-flop's clock"
        }
        set reset [[$latch findITerm RESET_B] getNet]
        set tied 0
        if {$reset ne "NULL"} {
            foreach iterm [$reset getITerms] {
                if {[string match *tiehi* [[[$iterm getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
        }
        if {!$tied} {
            lappend problems "chain $k latch reset not tied high"
        }
        if {![reaches_exit [[$latch findITerm Q] getNet] 6]} {
            lappend problems "chain $k latch drives no port or partition"
        }
    }
    lappend lengths $length
}
set loose {}
dict for {name used} $scan_cells {
    if {!$used} {
        lappend loose $name
    }
}
verdict scan_chains [expr {![llength $problems] && ![llength $loose] && [dict size $scan_cells]}] \
    "[dict size $scan_cells] scan flip-flops in chains of $lengths, [llength $loose] left out [join [concat [lrange $problems 0 5] [lrange $loose 0 3]] {; }]"

# Scan enable on a buffer tree
set scan_en [[$block findBTerm scan_en] getNet]
set nets [list $scan_en]
set widest 0
set reached 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads [loads_of $net]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[regexp {_buf_|_inv_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            incr reached
        }
    }
}
set enables 0
set free_cells {}
set scan_free [expr {[dict exists $target scan_free] ? [dict get $target scan_free] : {}}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set free 0
    foreach pattern $scan_free {
        if {[string match $pattern $name]} {
            set free 1
        }
    }
    if {[regexp {sdf|slgcp} $master] && !$free} {
        incr enables
    }
    if {[regexp {_dfrbp} $master] && !$free} {
        lappend free_cells $name
    }
}
verdict full_scan [expr {![llength $free_cells]}] \
    "every flip-flop but those of [expr {[llength $scan_free] ? $scan_free : "none"}] is a scan flip-flop [join [lrange $free_cells 0 4] {, }]"
verdict scan_enable [expr {$reached == $enables && $widest <= 8}] \
    "$reached of $enables scan and clock-gate enables on the scan_en tree, widest fanout $widest"

puts "check: $level [expr {$failures ? "FAILED ($failures)" : "passed"}]"
exit [expr {$failures ? 1 : 0}]
