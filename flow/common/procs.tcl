# Flow procedures

proc progress {text} {
    puts "flow: $::level $::stage: $text"
}

proc fail {text} {
    puts "flow: $::level $::stage: FAIL $text"
    exit 1
}

proc um {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {um} {
    expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Read the functional constraints
# Each query of the SDC is watched, so that a constraint that names nothing
# stops the stage instead of leaving a warning in the log.
proc read_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    set ::unmatched {}
    foreach query $queries {
        rename ::$query ::flow_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                lappend ::unmatched "QUERY $args"
            }
            return $found
        }]
    }
    read_sdc $::env(FLOW_SDC)
    foreach query $queries {
        rename ::$query {}
        rename ::flow_$query ::$query
    }
    foreach miss $::unmatched {
        puts "flow: constraint matches nothing: $miss"
    }
    if {[llength $::unmatched]} {
        fail "[llength $::unmatched] constraints match nothing"
    }
}

# Lay routing tracks on the cells' grid
# The kit's own tracks miss the 0.48 um sites and 0.42 um pin rows, so
# Metal1 to Metal5 take both pitches.
proc make_cell_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# List the bits of a port, lowest first
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            return [list $port]
        }
        if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $port -> index]} {
            lappend bits [list $index $port]
        }
    }
    if {![llength $bits]} {
        fail "no port $name"
    }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# Place a row of pins along one edge
# Positions run west to east on the south and north edges and south to north
# on the west and east edges, starting at start um with pitch um between pins.
proc place_pin_row {edge start pitch layer ports} {
    set die [[ord::get_db_block] getDieArea]
    set position $start
    foreach port $ports {
        foreach bit [port_bits $port] {
            switch $edge {
                south { set location [list $position [um [$die yMin]]] }
                north { set location [list $position [um [$die yMax]]] }
                west { set location [list [um [$die xMin]] $position] }
                east { set location [list [um [$die xMax]] $position] }
            }
            place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
            set position [expr {$position + $pitch}]
        }
    }
    return $position
}

# Count the bits of a list of ports
proc count_bits {ports} {
    set count 0
    foreach port $ports {
        incr count [llength [port_bits $port]]
    }
    return $count
}

# Find the macros of a master
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Keep cells out of a macro's halo
# The halo is given as {west south east north} in um around the macro as
# placed, and becomes a hard placement blockage.
proc block_halo {inst halo} {
    set box [$inst getBBox]
    set die [[ord::get_db_block] getDieArea]
    lassign $halo west south east north
    set x1 [expr {max([um [$die xMin]], [um [$box xMin]] - $west)}]
    set y1 [expr {max([um [$die yMin]], [um [$box yMin]] - $south)}]
    set x2 [expr {min([um [$die xMax]], [um [$box xMax]] + $east)}]
    set y2 [expr {min([um [$die yMax]], [um [$box yMax]] + $north)}]
    create_blockage -region [list $x1 $y1 $x2 $y2] -inst [$inst getName]
}

# Keep cells out of the halos of a master's macros
# The halo is given as {outer side, pin side, west and east}. An unflipped
# macro has its pins down and a mirrored one up. The rows are cut with the
# flank and pin side halos.
proc block_macro_halos {master halo} {
    lassign $halo outer pin_side flank
    foreach inst [macros_of $master] {
        if {[$inst getOrient] eq "R0"} {
            block_halo $inst [list $flank $pin_side $flank $outer]
        } else {
            block_halo $inst [list $flank $outer $flank $pin_side]
        }
    }
    cut_rows -halo_width_x $flank -halo_width_y $pin_side
}

# Check the macros
# Every macro must be placed and fixed inside the core, on the manufacturing
# grid, unrotated and clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend faults "$name is rotated ([$inst getOrient])"
        }
        foreach other [$block getInsts] {
            if {$other eq $inst || ![[$other getMaster] isBlock] || [string compare [$other getName] $name] < 0} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    foreach fault $faults {
        puts "flow: illegal macro: $fault"
    }
    if {[llength $faults]} {
        fail "[llength $faults] macro faults"
    }
    progress "macros legal"
}

# Check that every supply pin is on its net
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 20} {
                    puts "flow: unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open} {
        fail "$open supply pins unconnected"
    }
}

# Check the grid of each supply net
proc check_grid {args} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$args -error_file $::results/reports/grid_$net.rpt} message]} {
            fail "supply $net: $message"
        }
    }
    progress "grid of VDD and VSS connected"
}

# Check that every endpoint is constrained
# check_setup also lists pins that only a path delay bounds, so each pin
# that it names must show no timed path either.
proc check_constrained {} {
    with_output_to_variable listed { check_setup -verbose -unconstrained_endpoints }
    set open {}
    foreach line [split $listed "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        with_output_to_variable paths { report_checks -to $pin -format end }
        if {[string match "*No paths found*" $paths]} {
            lappend open $name
        }
    }
    set file [open $::results/reports/unconstrained.rpt w]
    puts $file [join $open "\n"]
    close $file
    foreach name $open {
        puts "flow: unconstrained endpoint: $name"
    }
    if {[llength $open]} {
        fail "[llength $open] unconstrained endpoints"
    }
    progress "every endpoint constrained"
}

# Write a report of its own
proc report_to {name script} {
    with_output_to_variable text { uplevel 1 $script }
    set file [open $::results/reports/$name w]
    puts $file $text
    close $file
    return $text
}

# Save the stage
# The database lets the next stage start from here, and the DEF serves
# OpenROAD, which can't read this database, and the sign-off's early run.
proc save_stage {} {
    global results design
    report_to area.rpt { report_design_area }
    write_db $results/$design.odb.part
    write_def $results/$design.def
    write_verilog $results/$design.v
    file rename -force $results/$design.odb.part $results/$design.odb
    progress "saved $results/$design.odb"
}

# Extract the routed wires in OpenROAD
# The layout tool's own extraction gives wires up to seven times less
# resistance than OpenROAD's extractor with the same rules, which sign-off
# uses, and read up to 40 ps more hold slack at the top. So the saved layout
# goes across as DEF, and the nominal result is written to the SPEF.
proc extract_wires {spef} {
    global platform_dir sram_dir flow_root macro_masters block_masters block_views design
    set def [file rootname $spef]_extract.def
    write_def $def
    set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
    foreach macro $macro_masters {
        lappend lefs $sram_dir/lef/$macro.lef
    }
    foreach block $block_masters {
        lappend lefs $flow_root/build/$block/$block_views/$block.lef
    }
    set log [file rootname $spef]_extract.log
    if {[catch {exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
            EXTRACT_RULES=$platform_dir/rcx_patterns.rules \
            openroad -no_init -no_splash -threads 1 -exit $flow_root/flow/common/extract.tcl >& $log}]
        || ![file exists $spef]} {
        fail "extraction of $def failed, see $log"
    }
    file delete $def
    progress "parasitics $spef"
}

# Read each scene's parasitics at its corner's capacitance
# Sign-off scales the nominal capacitance for its slow and fast corners, so
# each scene reads a copy scaled alike. The port delays count from the mean
# clock arrival, so read the constraints again afterwards.
proc read_corner_wires {spef} {
    global flow_root
    foreach corner {slow fast} {
        exec python3 $flow_root/flow/common/scale_spef.py $spef [file rootname $spef]_$corner.spef \
            [dict get $::env(FLOW_EXTRACTION_SCALES) $corner]
    }
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set corner [expr {[string match *fast $scene] ? "fast" : "slow"}]
        read_spef -corner $scene [file rootname $spef]_$corner.spef
    }
}

# Utilization of the core by cells and macros, in percent
# At the top the partitions and the row they stand in are left out, so the
# figure is that of the strip below them.
proc utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set top [um [$core yMax]]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $::block_masters} {
            set top [expr {min($top, [um [[$inst getBBox] yMin]])}]
            continue
        }
        if {[string match *fill* [$master getName]]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    expr {100.0 * $area / ([um [$core dx]] * ($top - [um [$core yMin]]))}
}

# Report timing and size after placement
# The summary line feeds the table of runs.
proc report_placement {} {
    global design
    estimate_parasitics -placement
    report_to timing.rpt {
        report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout input_pin} -digits 3
        report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3
    }
    report_failing_paths -format tsv -bits -max_count 200 -file $::results/reports/failing_paths.tsv
    report_to limits.rpt { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set setup [sta::worst_slack -max]
    set total [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    set cells 0
    set buffers 0
    set ties 0
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} continue
        incr cells
        if {[string match *_buf_* $master] || [string match rebuffer* [$inst getName]]} { incr buffers }
        if {[string match *_tie* $master]} { incr ties }
        if {[string match *sdf* $master]} { incr flops }
    }
    set summary [format "wns %.3f tns %.3f hold %.3f utilization %.1f cells %d buffers %d ties %d scan_flops %d" \
        $setup $total $hold [utilization] $cells $buffers $ties $flops]
    set file [open $::results/reports/summary.txt w]
    puts $file $summary
    close $file
    progress $summary
}

# Trace a clock pin back to its clock ports
# The walk passes buffers, inverters, multiplexers and the clock input of
# clock gates, and never a register.
proc clock_ports {iterm} {
    set found {}
    set nets [list [$iterm getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend found [$bterm getName]
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {_s?df|_dl[lh]} $master]} continue
            foreach input [$inst getITerms] {
                if {![$input isInputSignal]} continue
                if {[string match *gcp* $master] && [[$input getMTerm] getName] ne "CLK"} continue
                lappend nets [$input getNet]
            }
        }
    }
    lsort -unique $found
}
