# Top level routing

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $flow_root/flow/common/backend_report.tcl
set ::clock_tree_built 1
source $flow_root/flow/common/scenes.tcl

# Put a diode beside each partition pin that a top wire reaches
# The partitions' abstracts state only their own side of each pin, so a
# long top wire into a partition input, or from a partition output to a
# top gate, can break the antenna rule in the GDS while the check passes.
# Each partition input driven from the top gets a diode just below the row,
# as close to its pin as cells may stand, and each top gate that a
# partition drives gets one beside it. Nets between neighbours only cross
# a channel and get none, nor do nets of tie cells.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_bottom [tcl::mathfunc::min {*}[lmap {name origin} $lane_origins {lindex $origin 1}]]
set diode_y [expr {$row_bottom - $lane_halo - 4.0}]
set diodes 0
proc add_diode {net x y} {
    set diode [odb::dbInst_create $::block $::diode_master lane_diode_$::diodes]
    [$diode findITerm A] connect $net
    $diode setLocation [dbu $x] [dbu $y]
    $diode setPlacementStatus PLACED
    incr ::diodes
}
foreach lane [macros_of $lane_master] {
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[$other getInst] getMaster]
            }
        }
        if {$driver ne "" && [string match sg13g2_tie* [$driver getName]]} continue
        if {[$iterm isInputSignal]} {
            if {$driver ne "" && [$driver isBlock]} continue
            lassign [$iterm getAvgXY] ok x y
            add_diode $net [um $x] $diode_y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                lassign [$load getAvgXY] ok x y
                add_diode $net [um $x] [um $y]
            }
        }
    }
}
global_connect
detailed_placement
progress "$diodes diodes beside the partitions' pins"

# Space the TopMetal1 tracks by its width and spacing
# The kit's pitch of 2.28 um is closer than TopMetal1's 1.64 um width and
# 1.64 um spacing allow. Over the RAMs, where TopMetal1 is the only free
# vertical layer, wires on neighbouring tracks then broke the spacing rule.
odb::dbTrackGrid_destroy [$block findTrackGrid [[[ord::get_db] getTech] findLayer TopMetal1]]
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Route globally
# Metal2 and Metal3 keep a small share of their tracks for pin access. The
# gutters at the ends of the row carry the 75 ring and scan wires of the
# end partitions on about 80 tracks, and larger shares overflowed there.
# The route must end without overflow.
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3 0.05
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set congestion $results/reports/congestion.rpt
file delete -force $congestion
progress "global route"
global_route -congestion_report_file $congestion
estimate_parasitics -global_routing
report_backend_stage routed

# Repair on the global routes
set setup_margin 0.05
set hold_margin 0.05
progress "repair on global routes"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_backend_stage global

# Stop before detailed routing unless timing is nearly met
set worst [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
if {$worst < -0.1 || $worst_hold < -0.05} {
    fail [format "timing on global routes too far off: setup %.3f, hold %.3f ns" $worst $worst_hold]
}

# Protect gates from long wires
# The margin keeps a ratio of 30% below the kit's limits, so that later
# reroutes stay clear of them.
progress "antenna repair"
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
global_route -end_incremental
check_antennas -report_file $results/reports/antenna_global.rpt

# Fill the rows
# Decap cells break the kit's Metal1 spacing rule, so the rows take plain
# fill alone.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Route in detail, but only with no overflow
set overflow 0
if {[file exists $congestion]} {
    set file [open $congestion]
    set overflow [regexp -all -line {^violation type} [read $file]]
    close $file
}
if {$overflow} {
    fail "$overflow gcell edges over capacity after global routing"
}
progress "no overflow after global routing"
progress "detailed route"
detailed_route -output_drc $results/reports/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer
set antennas [check_antennas -report_file $results/reports/antenna.rpt]
progress "$antennas antenna violations after detailed routing"
check_supply_pins
save_stage

# Time the extracted layout
# The database is saved first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$design.spef
read_spef $results/$design.spef
report_backend_stage
