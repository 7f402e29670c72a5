# Lane partition power grid

source $::env(FLOW_ROOT)/flow/common/setup.tcl

# Join the supply pins to their nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and TopMetal1 straps over the core
# The straps are the partition's supply pins, which the top joins from
# TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

# Cross the banks' Metal4 supply pins with Metal5 straps
# The core grid stops at the banks, whose supply pins run upright on Metal4:
# VDD! over the periphery, VDDARRAY! over the array and VSS! over both.
define_pdn_grid -name banks -macro -cells $bank_master -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $bank_strap_width -pitch $bank_strap_pitch -offset 2.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers [list Metal5 $supply_pin_layer]

pdngen
check_supply_pins
check_grid -floorplanning
save_stage
