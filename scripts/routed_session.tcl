# Routed level of a sign-off run in one mode and corner

# Read the corner's libraries
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C slow}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast}
}
lassign [dict get $corners $corner] cell_corner sram_corner lane_corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
if {$level eq "lluta_trg"} {
    read_liberty $root/build/trg_lane/final/views/trg_lane_$lane_corner.lib
}

# Read the routed level and its parasitics
# EXTRA_SDC_func or EXTRA_SDC_shift, where set, add constraint files after
# the level's own, as a change brings them.
read_db $run/layout/final.odb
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
