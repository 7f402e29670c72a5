# Lane partition placement

source $::env(FLOW_ROOT)/flow/common/setup.tcl

# Repair slew, load and fanout
# scan_en is held by case analysis in both modes, so it needs -case_ports to
# get its buffer tree.
estimate_parasitics -placement
progress "repair"
repair_design -case_ports

# Legalize
progress "detailed placement"
detailed_placement
check_placement -verbose

global_connect
check_supply_pins
check_grid
report_placement
save_stage
