# Hold slack of the flow's timing at every endpoint

source $::env(FLOW_ROOT)/flow/common/setup.tcl
set ::clock_tree_built 1
source $flow_root/flow/common/scenes.tcl

# Time the finished level on a copy of its own extraction
file copy -force $::env(HOLD_GAP_SPEF) $results/$design.spef
read_corner_wires $results/$design.spef
read_modes

# List each fast scene's endpoints with their worst hold slack
foreach scene {fast shift_fast} {
    puts "hold-gap: scene $scene"
    report_checks -path_delay min -scenes $scene -format end -group_path_count 100000 -digits 4
}
puts "hold-gap: done"
