# Routing

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $flow_root/flow/common/backend_report.tcl
set ::clock_tree_built 1
source $flow_root/flow/common/scenes.tcl

# Level's own steps and layer shares
source $flow_root/flow/$level/route.tcl

# Route globally
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set congestion $results/reports/congestion.rpt
file delete -force $congestion
progress "global route"
global_route -congestion_report_file $congestion
estimate_parasitics -global_routing
report_backend_stage routed

# Repair on the global routes
# The nets behind the level's lifted ports are repaired first with their
# case analysis lifted. The hold margin is the level's own setting.
set setup_margin 0.05
progress "repair on global routes"
global_route -start_incremental
if {[llength $lifted_ports]} {
    lift_case_analysis $lifted_ports
    repair_design -slew_margin 20
    read_modes
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_margin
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
set markers [routing_markers $results/reports/drc.rpt]
set antennas [check_antennas -report_file $results/reports/antenna.rpt]
progress "$markers routing markers"
progress "$antennas antenna violations after detailed routing"
check_supply_pins
save_stage

# Time the extracted layout
extract_wires $results/$design.spef
read_corner_wires $results/$design.spef
read_modes
report_backend_stage
