# Hold slack of the flow's timing at every endpoint

source $::env(FLOW_ROOT)/flow/common/setup.tcl
set ::clock_tree_built 1
source $flow_root/flow/common/scenes.tcl

# Time the finished level on a copy of its own extraction
file copy -force $::env(HOLD_GAP_SPEF) $results/$design.spef
read_corner_wires $results/$design.spef
read_modes

# Add the constraints that a change brings to each mode
# EXTRA_SDC_func or EXTRA_SDC_shift name them, as the change stage reads them.
set level_sdc $::env(FLOW_SDC)
foreach mode {func shift} {
    if {![info exists ::env(EXTRA_SDC_$mode)]} continue
    set_mode $mode
    foreach sdc $::env(EXTRA_SDC_$mode) {
        set ::env(FLOW_SDC) $sdc
        read_constraints
        puts "hold-gap: $mode constraints with $sdc"
    }
}
set ::env(FLOW_SDC) $level_sdc
set_mode func

# List each fast scene's endpoints with their worst hold slack
foreach scene {fast shift_fast} {
    puts "hold-gap: scene $scene"
    report_checks -path_delay min -scenes $scene -format end -group_path_count 100000 -digits 4
}
puts "hold-gap: done"
