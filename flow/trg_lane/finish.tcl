# Lane partition hand-off

# Leave the drivers out of the constraints of a timing view
# A driving cell on the clock ports would be counted into every arc.
if {[info exists ::env(FLOW_CORNER)]} {
    set ::sdc_without_drivers 1
}
source $::env(FLOW_ROOT)/flow/common/setup.tcl
set views [file dirname $results]/final/views
file mkdir $views
set ::clock_tree_built 1

# Write one corner's timing model from the routed wires at its capacitance
# Each corner has a session of its own, so that no view takes another
# corner's clock-to-output. The derate is taken off because the top derates
# the model's arcs again.
if {[info exists ::env(FLOW_CORNER)]} {
    read_constraints
    set_propagated_clock [get_clocks -filter is_virtual==false *]
    unset_timing_derate
    read_spef $views/${design}_$corner.spef
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
    progress "timing model $views/${design}_$corner.lib"
    exit 0
}

# Save the database, then the views that need no extraction
global_connect
check_supply_pins
save_stage
write_verilog $views/$design.v
write_abstract_lef -bloat_occupied_layers $views/$design.lef
progress "abstract $views/$design.lef"

# Write the constraints as the top reads them
read_constraints
set_propagated_clock [get_clocks -filter is_virtual==false *]
write_sdc $views/$design.sdc

# Extract the routed wires
extract_wires $views/$design.spef
