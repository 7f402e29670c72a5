# Flat timing of the top and its partitions

set root $::env(CHECK_ROOT)
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

proc say {text} {
    puts "flat: $::mode $::corner: $text"
}

# Corner libraries
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $corner] cell_corner sram_corner
read_liberty $cells/$cell_corner.lib
source $root/scripts/level_macros.tcl
foreach macro [concat [level_macros $root trg_lane] [level_macros $root $level]] {
    read_liberty $srams/${macro}_$sram_corner.lib
}

# Link both netlists into one flat design
read_verilog $::env(CHECK_LANE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design $level
set lanes [lsort [lmap cell [get_cells -filter "ref_name == trg_lane" *] { get_full_name $cell }]]
if {[llength $lanes] != 4} {
    say "FAIL [llength $lanes] partitions linked, not 4"
    exit 1
}
say "linked $level with [join $lanes { }]"

# Parasitics of the top, then of each copy of the partition
proc read_parasitics {} {
    read_spef $::env(CHECK_TOP_SPEF)
    foreach lane $::lanes {
        read_spef -path $lane $::env(CHECK_LANE_SPEF)
    }
}
read_parasitics
say "parasitics read for the top and [llength $lanes] partitions"

# Constraints of the top in this mode, against the built tree
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
foreach sdc $::env(CHECK_TOP_SDC) {
    source $sdc
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# Apply the partition's path exceptions to each copy
# The partition's constraints run in an interpreter of their own, in which
# queries name the copy's cells and pins, and a port stands for the copy's
# pin, which its paths pass through. Clocks, port delays, drivers and limits
# are the top's. Any other command stops the check.
set ignored {
    create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell
    set_load set_max_fanout set_max_transition set_input_delay set_output_delay current_design
    at_mean_arrival all_inputs all_outputs all_clocks delete_from_list get_fanout source
}
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path}

proc ignore {args} {
    return {}
}

proc copy_query {copy query args} {
    set flags [lsearch -all -inline $args -*]
    set patterns {}
    foreach arg [lsearch -all -inline -not $args -*] {
        foreach pattern $arg {
            lappend patterns $copy/$pattern
        }
    }
    $query {*}$flags $patterns
}

proc copy_ports {copy args} {
    list ports {*}[copy_query $copy get_pins {*}$args]
}

proc copy_exception {copy command args} {
    set translated {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set arg [lindex $args $i]
        set value [lindex $args [expr {$i + 1}]]
        if {$arg in {-from -to} && [lindex $value 0] eq "ports"} {
            lappend translated -through [lrange $value 1 end]
            incr i
        } else {
            lappend translated $arg
        }
    }
    # The timer reads the calling command back as a list, which {*} breaks
    incr ::applied
    eval [linsert $translated 0 $command]
}

set applied 0
set partition_sdc $root/constraints/trg_lane.$mode.sdc
set file [open $partition_sdc]
set text [read $file]
close $file
foreach lane $lanes {
    set child [interp create]
    foreach command $ignored {
        interp alias $child $command {} ignore
    }
    foreach query {get_cells get_pins} {
        interp alias $child $query {} copy_query $lane $query
    }
    interp alias $child get_ports {} copy_ports $lane
    interp alias $child get_clocks {} get_clocks
    foreach command $exceptions {
        interp alias $child $command {} copy_exception $lane $command
    }
    if {[catch {$child eval $text} message]} {
        say "FAIL [file tail $partition_sdc] for $lane: $message"
        exit 1
    }
    interp delete $child
}
say "$applied path exceptions of [file tail $partition_sdc] applied to [llength $lanes] copies"

# Read the parasitics again
# The constraints ask for arrivals while they are read, and the timer keeps
# each net's reduced model from that moment.
read_parasitics

# Count the drivers left without parasitics
# Tie cells' nets are constant and outputs that drive nothing (the delay
# lines' write ports) have no wire, so neither needs any.
proc loaded {name} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    expr {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1}
}

set annotation $out/$mode.$corner.annotation
report_parasitic_annotation -report_unannotated > $annotation
set file [open $annotation]
set section ""
set bare {}
set partial 0
foreach line [split [read $file] "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section bare
    } elseif {[regexp {^Found (\d+) partially} $line -> partial]} {
        set section partial
    } elseif {$section eq "bare" && [string trim $line] ne "" && ![regexp {/L_(HI|LO)$} [string trim $line]]} {
        if {[loaded [string trim $line]]} {
            lappend bare [string trim $line]
        }
    }
}
close $file
say "[llength $bare] drivers without parasitics, $partial partly without"
foreach driver [lrange $bare 0 4] {
    say "  no parasitics: $driver"
}

# Report the worst paths and slacks
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set file [open $out/$mode.$corner.rpt w]
puts $file "Flat timing of $level, mode $mode, corner $corner\n"
close $file
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {slew cap fanout} >> $out/$mode.$corner.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $out/$mode.$corner.rpt
report_check_types -violators >> $out/$mode.$corner.rpt
say [format "setup %.3f ns, hold %.3f ns" $setup $hold]
if {[llength $bare]} {
    say "FAIL [llength $bare] drivers have no parasitics"
    exit 1
}
