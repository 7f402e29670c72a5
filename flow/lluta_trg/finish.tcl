# Top level hand-off

source $::env(FLOW_ROOT)/flow/common/setup.tcl

# Save the routed top for sign-off
global_connect
check_supply_pins
save_stage

# Extract the routed wires for the clock report
# The database is saved first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$design.spef
progress "parasitics $results/$design.spef"
