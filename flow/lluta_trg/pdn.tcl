# Top level power grid

source $::env(FLOW_ROOT)/flow/common/setup.tcl

# Join the supply pins to their nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails, TopMetal1 straps over the strip and TopMetal2 straps over all
# The TopMetal2 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer $supply_pin_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Run a pair of TopMetal1 straps up each channel and gutter
# These join the TopMetal2 straps over the partitions to the strip's grid.
set lane_pitch [expr {[lindex [dict get $lane_origins u_lane1] 0] - [lindex [dict get $lane_origins u_lane0] 0]}]
set channel_offset [expr {[lindex [dict get $lane_origins u_lane0] 0] / 2 - $strap_width - 2.0 - [lindex $core_area 0]}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing 4.0 -pitch $lane_pitch -offset $channel_offset
add_pdn_connect -grid core -layers [list TopMetal1 $supply_pin_layer]

# Join the partitions' TopMetal1 pins from the TopMetal2 straps
define_pdn_grid -name lanes -macro -cells $lane_master
add_pdn_connect -grid lanes -layers [list TopMetal1 $supply_pin_layer]

# Cross the RAMs' Metal4 supply pins with Metal5 straps
define_pdn_grid -name delay_lines -macro -cells $delay_master -grid_over_boundary
add_pdn_stripe -grid delay_lines -layer Metal5 -width $bank_strap_width -pitch $bank_strap_pitch -offset 2.0
add_pdn_connect -grid delay_lines -layers {Metal4 Metal5}
add_pdn_connect -grid delay_lines -layers {Metal5 TopMetal1}

pdngen
check_supply_pins
check_grid -floorplanning
save_stage
