# Placement

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $flow_root/flow/common/tie_trees.tcl

# Put a buffer on each port where the level asks for it
if {$port_buffers} {
    progress "port buffers"
    buffer_ports
}

# Repair slew, load and fanout
# scan_en is held by case analysis in both modes, so it needs -case_ports to
# get its buffer tree.
estimate_parasitics -placement
progress "repair"
repair_design -case_ports

# Legalize, then repair what legalizing stretched
# Cells that global placement left in a halo can move far, so their nets
# are repaired once more.
progress "detailed placement"
detailed_placement
estimate_parasitics -placement
repair_design -case_ports

# Repair setup on estimated wires
# Clocks are still ideal, so hold is left to the clock tree stage.
progress "setup repair"
repair_timing -setup

# Share ties among nearby loads, as the ECO does after the last repair
# Synthesis gives every constant load a tie of its own. The clock stage
# splits them again before its repairs.
if {$tie_loads > 1} {
    set shared [share_ties $tie_loads $tie_reach]
    progress "$shared ties removed, up to $tie_loads loads a tie within $tie_reach um"
}
detailed_placement
check_placement -verbose

global_connect
check_supply_pins
check_grid
report_placement
save_stage
