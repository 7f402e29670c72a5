# Timing scenes by mode and corner

# Libraries of one corner, the partitions' from their hand-off views
proc corner_libraries {corner} {
    global platform_dir sram_dir flow_root cell_corners sram_corners macro_masters block_masters block_views
    set files [list $platform_dir/lib/[dict get $cell_corners $corner].lib]
    foreach macro $macro_masters {
        lappend files $sram_dir/lib/${macro}_[dict get $sram_corners $corner].lib
    }
    foreach block $block_masters {
        lappend files $flow_root/build/$block/$block_views/${block}_$corner.lib
    }
    return $files
}

# Read the fast corner beside the slow one
foreach file [corner_libraries fast] {
    read_liberty $file
}

# Read both modes
# The shift constraints hold scan_en at 1, so the chains' own hold paths are
# repaired too. Each file goes through the checked reader of the flow.
proc read_modes {} {
    set func_sdc $::env(FLOW_SDC)
    foreach mode {func shift} {
        set_mode $mode
        set ::env(FLOW_SDC) [string map [list .func.sdc .$mode.sdc] $func_sdc]
        read_constraints
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_propagated_clock [get_clocks -quiet -filter is_virtual==false *]
        }
    }
    set ::env(FLOW_SDC) $func_sdc
    set_mode func
}
read_modes

# Lift the case analysis in both modes
# The timer leaves nets that case analysis holds out of its slews, but
# sign-off still holds them to the limit. A repair with the hold lifted
# reaches them, and read_modes puts it back.
proc lift_case_analysis {ports} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports $ports]
    }
    set_mode func
}

# Time setup at the slow corner and hold at both
define_scene slow -mode func -liberty [corner_libraries slow]
define_scene fast -mode func -liberty [corner_libraries fast]
define_scene shift_slow -mode shift -liberty [corner_libraries slow]
define_scene shift_fast -mode shift -liberty [corner_libraries fast]
progress "scenes [join [lmap scene [sta::scenes] { $scene name }] {, }]"
