# Routed level of a sign-off run in one mode and corner

# Read the corner's libraries
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C slow}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast}
}
lassign [dict get $corners $corner] cell_corner sram_corner lane_corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
source $root/scripts/level_macros.tcl
foreach macro [level_macros $root $level] {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
if {$level ne "trg_lane"} {
    read_liberty $root/build/trg_lane/final/views/trg_lane_$lane_corner.lib
}

# Read the routed level and its parasitics
# EXTRA_SDC_func or EXTRA_SDC_shift, where set, add constraint files after
# the level's own, as a change brings them.
read_db $run/layout/final.odb
if {[[ord::get_db_block] getName] ne $level} {
    say "FAIL $run holds [[ord::get_db_block] getName], not $level"
    exit 1
}
read_spef $run/parasitics/$cell_corner.spef
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
source $root/constraints/$level.$mode.sdc
if {[info exists ::env(EXTRA_SDC_$mode)]} {
    foreach sdc $::env(EXTRA_SDC_$mode) {
        source $sdc
        say "constraints added from $sdc"
    }
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
