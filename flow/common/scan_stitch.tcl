# Scan chain stitching

# Order cells along columns, up one and down the next
# The column width balances the climb within each column against the
# steps between cells across columns.
proc serpentine {cells width height} {
    set count [llength $cells]
    set column [expr {max(10.0, sqrt(2.0 * $width * $height / max($count, 1)))}]
    set keyed {}
    foreach cell $cells {
        lassign [$cell getLocation] x y
        set index [expr {int([um $x] / $column)}]
        set key [expr {$index % 2 ? -[um $y] : [um $y]}]
        lappend keyed [list $index $key $cell]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

# Disconnect whatever drives a net
# Tie cells and buffers left without loads go too.
proc free_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        $iterm disconnect
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} continue
            set source [$input getNet]
            $input disconnect
            if {$source ne "NULL" && ![llength [$source getBTerms]] && [llength [$source getITerms]] == 1} {
                set tie [[lindex [$source getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $source
            }
        }
        odb::dbInst_destroy $inst
    }
}

# Add a cell beside another one
proc add_beside {master name neighbour} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    lassign [$neighbour getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Find the net that starts chain k
# The port leads straight into a hardened block until the chains are
# stitched, so that connection is cut here and restored at the chain's end.
proc scan_chain_start {k} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$k\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$k\]"]
        $port connect $net
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            $iterm disconnect
        }
    }
    return $net
}

# Find the net that ends chain k
# A partition's chain leaves at its own port, the top's own segment at the
# first partition.
proc scan_chain_end {k} {
    set block [ord::get_db_block]
    if {$::scan_exit_block eq ""} {
        set net [[$block findBTerm "scan_out\[$k\]"] getNet]
        free_net $net
        return $net
    }
    set net [odb::dbNet_create $block scan_exit_$k]
    [[$block findInst $::scan_exit_block] findITerm "scan_in\[$k\]"] connect $net
    return $net
}

# Sort the scan flip-flops by clock
set scan_masters [dict values $scan_twins]
set ring_cells {}
set sample_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set ports [clock_ports [$inst findITerm CLK]]
    if {"clk_ring" in $ports} {
        lappend ring_cells $inst
    } elseif {"clk_smp" in $ports} {
        lappend sample_cells $inst
    } else {
        fail "[$inst getName] has no functional clock ($ports)"
    }
}
progress "[llength $sample_cells] scan flip-flops on clk_smp, [llength $ring_cells] on clk_ring"

# Order cells out and back along a band
# The lower half runs east and the upper half returns west, so that the
# chain ends beside where it began.
proc out_and_back {cells} {
    set keyed [lmap cell $cells {list [um [lindex [$cell getLocation] 1]] [um [lindex [$cell getLocation] 0]] $cell}]
    set keyed [lsort -real -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set out [lsort -real -index 1 [lrange $keyed 0 [expr {$half - 1}]]]
    set back [lsort -real -decreasing -index 1 [lrange $keyed $half end]]
    lmap item [concat $out $back] {lindex $item 2}
}

# Order the cells of one chain
proc chain_order {cells width} {
    if {$::scan_order eq "return"} {
        return [out_and_back $cells]
    }
    set heights [lmap cell $cells {um [lindex [$cell getLocation] 1]}]
    set span [expr {[tcl::mathfunc::max {*}$heights] - [tcl::mathfunc::min {*}$heights]}]
    serpentine $cells $width $span
}

# Cut the clk_smp cells into bands from south to north
set die [$block getDieArea]
set width [um [$die dx]]
set sample_chains [expr {$scan_chains - 1}]
set by_height [lmap item [lsort -real -index 0 [lmap cell $sample_cells {
    list [um [lindex [$cell getLocation] 1]] $cell
}]] { lindex $item 1 }]
set chains {}
set size [expr {double([llength $by_height]) / $sample_chains}]
for {set k 0} {$k < $sample_chains} {incr k} {
    set band [lrange $by_height [expr {round($k * $size)}] [expr {round(($k + 1) * $size) - 1}]]
    lappend chains [chain_order $band $width]
}
lappend chains [chain_order $ring_cells $width]

# Keep a synchronizer's first stage off the end of a chain
set ordered {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [regexp $sync_first_stage [[lindex $chain $last] getName]]} {
        incr last -1
    }
    lappend ordered [concat [lrange $chain 0 [expr {$last - 1}]] [lrange $chain [expr {$last + 1}] end] [lindex $chain $last]]
}

# Link each chain and end it in a lockup latch
# The latch opens while the last flip-flop's clock is low, so the next
# level's tree may clock its first flip-flop late without a hold race.
set k 0
set report [open $results/reports/scan_chains.rpt w]
foreach chain $ordered {
    set source [scan_chain_start $k]
    foreach cell $chain {
        set scan_in [$cell findITerm SCD]
        $scan_in disconnect
        $scan_in connect $source
        set source [[$cell findITerm Q] getNet]
    }
    set last [lindex $chain end]
    set latch [add_beside $lockup_master scan_lockup_$k $last]
    set tie [add_beside sg13g2_tiehi scan_lockup_tie_$k $last]
    set high [odb::dbNet_create $block scan_lockup_high_$k]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $source
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    [$latch findITerm Q] connect [scan_chain_end $k]
    progress "chain $k: [llength $chain] flip-flops, [[lindex $chain 0] getName] to [$last getName]"
    puts $report "chain $k [llength $chain]"
    foreach cell $chain {
        puts $report "  [$cell getName]"
    }
    incr k
}
close $report
