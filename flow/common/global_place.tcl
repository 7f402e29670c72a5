# Global placement, spare cells and scan chains

source $::env(FLOW_ROOT)/flow/common/setup.tcl

# Place a first time
progress "global placement"
global_placement -timing_driven -density $place_density

# Add the spare groups in the placed cells' free space
# The spares stay FIRM from here on, so that they keep the places derived
# for them and legalizing moves the other cells around them.
source $flow_root/flow/common/spares.tcl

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
