# Global placement and scan chains

source $::env(FLOW_ROOT)/flow/common/setup.tcl

# Place a first time
progress "global placement"
global_placement -timing_driven -density $place_density

# Stitch the chains by location
# The functional constraints bound the scan ports only once they are
# stitched, so they are read again.
source $flow_root/flow/common/scan_stitch.tcl
global_connect
read_constraints

# Place again with the chains
progress "global placement with the chains"
global_placement -incremental -timing_driven -density $place_density

check_constrained
check_supply_pins
check_grid -floorplanning
save_stage
