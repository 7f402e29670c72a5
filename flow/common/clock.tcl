# Clock tree

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $flow_root/flow/common/clock_schedule.tcl
source $flow_root/flow/common/backend_report.tcl
source $flow_root/flow/common/tie_trees.tcl

# Give each tied pin a tie of its own
lassign [split_tie_trees] tied removed
global_connect
detailed_placement
progress "$tied tied pins on ties of their own, $removed cells of tie trees removed"

# Build the level's trees
source $flow_root/flow/$level/clock.tcl

# Report the trees
report_to clock_tree.rpt {
    report_cts
    report_clock_latency
    report_clock_skew
}

# Read the constraints again against the tree
# Port delays count from the registers' mean arrival only once the tree is
# built.
set ::clock_tree_built 1
source $flow_root/flow/common/scenes.tcl
estimate_parasitics -placement

# Repair setup, then hold
set setup_margin 0.05
set hold_margin 0.05
progress "setup repair"
repair_timing -setup -setup_margin $setup_margin
progress "hold repair"
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

global_connect
check_supply_pins
report_backend_stage
save_stage
