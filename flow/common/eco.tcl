# ECO on the routed database

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $flow_root/flow/common/backend_report.tcl
source $flow_root/flow/common/tie_trees.tcl
set ::clock_tree_built 1
source $flow_root/flow/common/scenes.tcl

# Time the routed level on its extracted wires
extract_wires $results/before.spef
read_corner_wires $results/before.spef
read_modes
report_backend_stage before

# Note where each cell stands
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

# Repair on the extracted wires
# The timer leaves out nets under case analysis, so the level's lifted
# ports are repaired first with the hold lifted. The hold margin covers the
# difference between the flow's extraction and sign-off's own.
progress "repair on extracted wires"
remove_fillers
set before [cell_places]
global_route -start_incremental
if {[llength $lifted_ports]} {
    lift_case_analysis $lifted_ports
    repair_design -slew_margin 20
    read_modes
}
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.05

# Share ties among nearby loads where the level allows more than one
# The router's repairs give each load of a shared tie its own tie again,
# so ties are shared only after the last repair.
if {$tie_loads > 1} {
    set shared [share_ties $tie_loads $tie_reach]
    progress "$shared ties removed, up to $tie_loads loads a tie within $tie_reach um"
}
detailed_placement

# Unroute the nets of every new, moved or resized cell
set touched {}
dict for {name place} [cell_places] {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
        lappend touched $name
    }
}
set nets [dict create]
foreach name $touched {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
progress "[llength $touched] cells changed, [dict size $nets] nets to route again"

# Fill the rows again and route the changes
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $results/reports/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer
set markers [routing_markers $results/reports/drc.rpt]
set antennas [check_antennas -report_file $results/reports/antenna.rpt]
progress "$markers routing markers"
progress "$antennas antenna violations after the ECO"
check_supply_pins
save_stage

# Time the result
extract_wires $results/after.spef
read_corner_wires $results/after.spef
read_modes
report_backend_stage after
