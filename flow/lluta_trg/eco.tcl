# Top level ECO

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $flow_root/flow/common/backend_report.tcl
set ::clock_tree_built 1
source $flow_root/flow/common/scenes.tcl

# Time the routed top on its extracted wires
set extract_options [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics {*}$extract_options
write_spef $results/before.spef
read_spef $results/before.spef
report_backend_stage before

# Repair what the extracted wires miss
# Each round routes the changed nets again and extracts anew.
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
    progress "repair on extracted wires"
    repair_routed_timing -setup_margin 0.02 -hold_margin 0.02 -extract_args $extract_options \
        -route_args [list -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer]
    report_backend_stage after
}
set antennas [check_antennas -report_file $results/reports/antenna.rpt]
if {$antennas} {
    fail "$antennas antenna violations"
}

global_connect
check_supply_pins
save_stage
