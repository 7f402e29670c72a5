# Paths beside each scheduled clock offset

set root $::env(OFFSET_ROOT)
set level $::env(OFFSET_LEVEL)
set corner $::env(OFFSET_CORNER)
set run $::env(OFFSET_RUN)
set out $::env(OFFSET_OUT)

proc say {text} {
    puts "offset-paths: $::level $::corner: $text"
}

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

# Read the routed level in its functional mode
read_db $run/layout/final.odb
read_spef $run/parasitics/$cell_corner.spef
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
source $root/constraints/$level.func.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# Worst slack of the paths from or to a set of pins
proc worst {side direction pins} {
    if {![llength $pins]} {
        return -
    }
    set paths [find_timing_paths -path_delay $side -$direction $pins -group_path_count 1]
    if {![llength $paths]} {
        return -
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

# Write each SRAM's read and input slacks
set file [open $out w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
    set name [$inst getName]
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
        if {![llength $pin]} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $pin
        } elseif {[$iterm isInputSignal] && ![string match *CLK [[$iterm getMTerm] getName]]} {
            lappend inputs $pin
        }
    }
    puts $file [join [list $name [worst max through $outputs] [worst min through $outputs] \
        [worst max to $inputs] [worst min to $inputs]] \t]
    incr count
}
close $file
say "$count SRAMs written to [file tail $out]"
