# Clock path report: every cell from a clock port to a sink pin
#
# For each pin in CLOCK_PINS, walks back from the pin through the net
# drivers to the port and prints each cell's input pin with its master, the
# latest rising arrival at that pin, the cell's place and the net's loads.
# At a multiplexer or clock gate the walk follows the functional clock
# input (A0, CLK). A pin that the walk can't reach from a port is an error.

set root $::env(CLOCK_ROOT)
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set out $::env(CLOCK_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Read the level's settings, the corner's libraries, the database, the
# constraints and the parasitics, as the clock tree report does
set level_settings [open $root/flow/$level/setup.tcl]
eval [read $level_settings]
close $level_settings
set cell_libraries {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_libraries {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform_dir/lib/[dict get $cell_libraries $corner].lib
foreach macro $macro_masters {
    read_liberty $sram_dir/lib/${macro}_[dict get $sram_libraries $corner].lib
}
foreach master $block_masters {
    read_liberty $root/build/$master/$block_views/${master}_$corner.lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $::env(CLOCK_SPEF)
set ::block [ord::get_db_block]

# Walk back from one pin; returns the rows from the port to the pin
proc clock_path {pin_name} {
    set iterm [$::block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "clock-path: no pin $pin_name"
    }
    set rows {}
    while {1} {
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival eq ""} {
            error "clock-path: no clock arrival at $name"
        }
        lassign [$inst getLocation] x y
        set net [$iterm getNet]
        lappend rows [format "%-56s %-16s %7.3f %8.1f %7.1f %5d" $name \
            [[$inst getMaster] getName] $arrival [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
            [llength [$net getITerms]]]
        if {[llength $rows] > 64} {
            error "clock-path: $pin_name lies over 64 cells from a port"
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]] == 0} {
                error "clock-path: net [$net getName] has neither a driver nor a port"
            }
            lappend rows "port [[lindex [$net getBTerms] 0] getName]"
            break
        }
        set next ""
        foreach input [[$driver getInst] getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            set pin [[$input getMTerm] getName]
            if {$next eq "" || $pin in {A0 CLK}} {
                set next $input
            }
        }
        if {$next eq ""} {
            error "clock-path: [[$driver getInst] getName] has no input to follow"
        }
        set iterm $next
    }
    return [lreverse $rows]
}

set report [open $out w]
puts $report "Clock paths of $level at the $corner corner"
puts $report "Columns: input pin, master, latest rising arrival (ns), place x and y (um), loads on the pin's net"
foreach pin $::env(CLOCK_PINS) {
    puts $report ""
    puts $report "to $pin"
    foreach row [clock_path $pin] {
        puts $report "  $row"
    }
}
close $report
puts "clock-path: $level $corner: [llength $::env(CLOCK_PINS)] paths in $out"
