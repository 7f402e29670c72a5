# Partition views for the top

# Leave the drivers out of the constraints
# A driving cell on the clock ports would be counted into every arc of the
# timing model.
set ::sdc_without_drivers 1
source $::env(FLOW_ROOT)/flow/common/setup.tcl

# Write the timing model of this corner
# The derate is taken off because the top derates the model's arcs again.
unset_timing_derate
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib
progress "timing model $results/${design}_$corner.lib"

# Write the abstract once
# The partition routes on every layer up to its top routing layer, so each
# of them is closed over the whole outline except at the pins.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
    progress "abstract $results/$design.lef"
}
