# Timing model of one corner

# Leave the drivers out of the constraints
# A driving cell on the clock ports would be counted into every arc.
set ::sdc_without_drivers 1
source $::env(FLOW_ROOT)/flow/common/setup.tcl
set views $::env(FLOW_HANDOFF)

# Read this corner's parasitics and the constraints against the built tree
# The parasitics are read again after the constraints, because the timer
# misjudges a load that is set after them until they are read again. The
# derate is taken off because the chip derates the model's arcs again.
set ::clock_tree_built 1
read_spef $views/${design}_$corner.spef
read_constraints
set_propagated_clock [get_clocks -filter is_virtual==false *]
unset_timing_derate
read_spef $views/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
progress "timing model $views/${design}_$corner.lib"
