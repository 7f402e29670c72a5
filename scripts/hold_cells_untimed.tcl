# Hold cells that one mode still needs

set flow_root $::env(HOLD_ROOT)
set level $::env(HOLD_LEVEL)
set stage hold_cells
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source $flow_root/flow/common/procs.tcl
source $flow_root/flow/$level/setup.tcl
if {![info exists block_views]} {
    set block_views final/views
}
set cell_corners {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}

# Read the routed level with the slow libraries
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
    read_lef $sram_dir/lef/$macro.lef
}
foreach block $block_masters {
    read_lef $flow_root/build/$block/$block_views/$block.lef
}
read_liberty $platform_dir/lib/[dict get $cell_corners slow].lib
foreach macro $macro_masters {
    read_liberty $sram_dir/lib/${macro}_[dict get $sram_corners slow].lib
}
foreach block $block_masters {
    read_liberty $flow_root/build/$block/$block_views/${block}_slow.lib
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]

# Time one mode at the flow's slow and fast corners
# With both modes in one session, as flow/common/scenes.tcl reads them,
# OpenROAD's timer dropped the registers that port delays count from, or
# crashed on them, so each mode has a session of its own. The scenes and
# parasitics come before the constraints, so that those delays find the mean
# clock arrival at each corner.
proc corner_files {corner} {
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
foreach file [corner_files fast] {
    read_liberty $file
}
define_scene slow -liberty [corner_files slow]
define_scene fast -liberty [corner_files fast]
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
set ::env(FLOW_SDC) $::env(HOLD_SDC)
read_constraints
set_propagated_clock [get_clocks -quiet -filter is_virtual==false *]
progress "constraints $::env(HOLD_SDC), parasitics $::env(HOLD_SPEF)"

# Delay of the hold cells on a path
proc hold_delay {path} {
    set total 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [regexp {^hold[0-9]+/} [get_full_name $pin]] && [get_property $pin direction] eq "output"} {
            set total [expr {$total + $arrival - $previous}]
        }
        set previous $arrival
    }
    return $total
}

# Write the worst hold path through each hold cell
# A cell is spare where that path keeps the flow's hold margin with every
# hold cell on it taken out. Removing a cell also changes its net, so this
# is an estimate.
set counts [dict create untimed 0 needed 0 spare 0]
set file [open $::env(HOLD_OUT) w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} continue
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set path ""
    foreach end [find_timing_paths -path_delay min -through $output] {
        if {$path eq "" || [get_property $end slack] < [get_property $path slack]} {
            set path $end
        }
    }
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {$path eq ""} {
        dict incr counts untimed
        puts $file [join [list $name [$master getName] [format %.3f $area] untimed - -] \t]
        continue
    }
    set slack [get_property $path slack]
    set spare [expr {$slack - [hold_delay $path]}]
    set state [expr {$spare >= $eco_hold_margin ? "spare" : "needed"}]
    dict incr counts $state
    puts $file [join [list $name [$master getName] [format %.3f $area] $state [format %.4f $slack] [format %.4f $spare]] \t]
}
close $file
progress "[dict get $counts needed] hold cells needed, [dict get $counts spare] spare, [dict get $counts untimed] on no timed path"
