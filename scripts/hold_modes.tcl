# Hold cells by the mode they serve

set root $::env(HOLD_ROOT)
set level $::env(HOLD_LEVEL)
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set run $::env(HOLD_RUN)
set out $::env(HOLD_OUT)

proc say {text} {
    puts "hold-modes: $::level $::mode $::corner: $text"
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

# Read the routed level and its parasitics
read_db $run/layout/final.odb
read_spef $run/parasitics/$cell_corner.spef
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
source $root/constraints/$level.$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# Arrival at a pin of a path
proc arrival {path pin} {
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $pin} {
            return [get_property $point arrival]
        }
    }
    return ""
}

# Write each hold cell's worst hold path and own delay
set file [open $out w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} continue
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} { set input $name/[[$iterm getMTerm] getName] }
        if {[$iterm isOutputSignal]} { set output $name/[[$iterm getMTerm] getName] }
    }
    set path [find_timing_paths -path_delay min -through [get_pins $output]]
    if {$path eq ""} {
        puts $file [join [list $name [$master getName] [format %.3f $area] untimed - - -] \t]
        incr count
        continue
    }
    set delay [expr {[arrival $path $output] - [arrival $path $input]}]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $file [join [list $name [$master getName] [format %.3f $area] timed \
        [format %.4f [get_property $path slack]] [format %.4f $delay] $endpoint] \t]
    incr count
}
close $file
say "$count hold cells written to [file tail $out]"
