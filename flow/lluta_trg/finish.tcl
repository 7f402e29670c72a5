# Top level hand-off

source $::env(FLOW_ROOT)/flow/common/setup.tcl

# Save the routed top for sign-off
global_connect
check_supply_pins
save_stage

# Extract the routed wires for the clock report
extract_wires $results/$design.spef
