# Clock tree report

set root $::env(CLOCK_ROOT)
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set out $::env(CLOCK_OUT)
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)
set max_offset $::env(CLOCK_MAX_OFFSET)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set failures {}

proc note {text} {
    puts "clock: $::level $::corner: $text"
}

# A derivative's settings read its base's through FLOW_ROOT
if {![info exists ::env(FLOW_ROOT)]} {
    set ::env(FLOW_ROOT) $root
}

# Read the level's settings for its macros, blocks and clock controllers
set level_settings [open $root/flow/$level/setup.tcl]
eval [read $level_settings]
close $level_settings

# Read the corner's libraries, the database and the constraints
set cell_libraries {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_libraries {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform_dir/lib/[dict get $cell_libraries $corner].lib
foreach macro $macro_masters {
    read_liberty $sram_dir/lib/${macro}_[dict get $sram_libraries $corner].lib
}
set block_libraries {}
foreach block $block_masters {
    set file $root/build/$block/$block_views/${block}_$corner.lib
    read_liberty $file
    dict set block_libraries $block $file
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    note "parasitics from $::env(CLOCK_SPEF)"
} else {
    estimate_parasitics -placement
    note "parasitics estimated from the placement"
}
set block [ord::get_db_block]

# Insertion inside a partition from its timing model
# Returns {min_table max_table} for a clock pin, each as {slews delays}
# from the rise tables of min_clock_tree_path and max_clock_tree_path. A
# partition's earliest sinks are its banks on their early branch, so only
# the latest path stands for its registers.
proc block_tree_tables {file pin_name} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set templates {}
    foreach {all name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text] {
        dict set templates $name [split [string map {" " ""} $index] ,]
    }
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        return {}
    }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set tables {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
        if {![regexp $pattern $body -> template values]} {
            return {}
        }
        lappend tables [list [dict get $templates $template] [split [string map {" " ""} $values] ,]]
    }
    return $tables
}

# Look a table up at a slew, linearly between its points
proc table_at {table slew} {
    lassign $table slews delays
    set last [expr {[llength $slews] - 1}]
    for {set i 0} {$i < $last - 1 && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $slews $i]
    set x1 [lindex $slews [expr {$i + 1}]]
    set y0 [lindex $delays $i]
    set y1 [lindex $delays [expr {$i + 1}]]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Arrival of a clock's rising edge at a pin, early, late and midway
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $early > $late} {
        return {}
    }
    list $early $late [expr {($early + $late) / 2.0}]
}

# Walk a clock from its port to the sinks
# Returns {sinks cells widest}, each sink as {pin kind}. The top's clock
# controllers' own registers, those kept off the scan chains, stand before
# their clock gates. Banks and RAMs are sinks with a scheduled offset and
# partitions are blocks. The walk passes buffers, inverters, gates and
# multiplexers, and stops at flip-flops and latches.
proc clock_sinks {port} {
    set sinks {}
    set cells 0
    set widest 0
    set nets [list [[$::block findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$inst getName]
            set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
            if {![llength $pin]} {
                lappend ::failures "no timing pin for $name/[[$iterm getMTerm] getName]"
                continue
            }
            if {[$master isBlock]} {
                set kind [expr {[$master getName] in $::block_masters ? "block" : "offset"}]
                lappend sinks [list $pin $kind]
                continue
            }
            if {[regexp {_s?df|_dl[lh]} [$master getName]]} {
                set kind [expr {$::scan_exclude ne "" && [regexp $::scan_exclude $name] ? "controller" : "register"}]
                lappend sinks [list $pin $kind]
                continue
            }
            if {[string match sg13g2_antenna* [$master getName]]} continue
            incr cells
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    list $sinks $cells $widest
}

# Measure each clock that has a port
set register_label [expr {[llength $block_masters] ? "registers with the partitions'" : "registers"}]
set report [open $out w]
set table [open [file rootname $out].tsv w]
puts $table "clock\tsink\tkind\tearly_ns\tlate_ns\tmidway_ns"
puts $report "Clock tree of $level at the $corner corner"
puts $report ""
foreach clock {clk_smp clk_ring} {
    if {[$block findBTerm $clock] eq "NULL"} continue
    lassign [clock_sinks $clock] sinks cells widest
    set registers {}
    set partitions {}
    set offsets {}
    set controllers {}
    set insertion 0.0
    set missing 0
    foreach sink $sinks {
        lassign $sink pin kind
        set times [arrival $pin]
        if {![llength $times]} {
            incr missing
            continue
        }
        lassign $times early late midway
        set name [get_full_name $pin]

        # A partition's registers come its own tree's insertion later
        if {$kind eq "block"} {
            set master [get_property [$pin instance] ref_name]
            set tables [block_tree_tables [dict get $block_libraries $master] [get_property $pin lib_pin_name]]
            if {![llength $tables]} {
                lappend failures "$name: no clock tree path in the timing model"
                continue
            }
            set slew [get_property $pin slew_max_rise]
            set max_table [lindex $tables 1]
            set early [expr {$early + [table_at $max_table $slew]}]
            set late [expr {$late + [table_at $max_table $slew]}]
            set midway [expr {($early + $late) / 2.0}]
            lappend partitions [list $name [lindex $times 2] $midway]
            set kind partition
        }
        puts $table "$clock\t$name\t$kind\t[format %.4f $early]\t[format %.4f $late]\t[format %.4f $midway]"
        set insertion [expr {max($insertion, $late)}]
        switch $kind {
            register { lappend registers $midway }
            partition { lappend registers $midway }
            offset { lappend offsets [list $name $midway] }
            controller {
                lappend registers $midway
                lappend controllers $midway
            }
        }
    }
    if {![llength $registers]} {
        lappend failures "$clock reaches no register"
        continue
    }
    if {$missing} {
        lappend failures "$clock: $missing sinks have no arrival"
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set earliest [tcl::mathfunc::min {*}$registers]
    set latest [tcl::mathfunc::max {*}$registers]
    set skew [expr {$latest - $earliest}]
    puts $report [format "%-9s %5d %s, %3d tree cells, widest net %d loads" \
        $clock [llength $registers] $register_label $cells $widest]
    puts $report [format "  insertion  %.3f ns (limit %.1f)" $insertion $max_insertion]
    puts $report [format "  registers  %.3f to %.3f ns, mean %.3f ns" $earliest $latest $mean]
    puts $report [format "  skew       %.3f ns (limit %.1f)" $skew $max_skew]
    note [format "%s insertion %.3f skew %.3f mean %.3f over %d registers" $clock $insertion $skew $mean [llength $registers]]
    if {$widest > 8} {
        lappend failures "$clock has a net of $widest loads, so no tree stands on it"
    }
    if {$insertion > $max_insertion} {
        lappend failures [format "%s insertion %.3f ns over %.1f" $clock $insertion $max_insertion]
    }
    if {$skew > $max_skew} {
        lappend failures [format "%s skew %.3f ns over %.1f" $clock $skew $max_skew]
    }

    # Each partition's pin and registers
    foreach item [lsort -index 0 $partitions] {
        lassign $item name pin_midway midway
        puts $report [format "  partition  %s at %.3f ns, its registers at %.3f ns" $name $pin_midway $midway]
        note [format "%s partition %s pin %.3f registers %.3f" $clock $name $pin_midway $midway]
    }

    # Each scheduled offset against the registers' mean
    foreach item [lsort -index 0 $offsets] {
        lassign $item name midway
        set offset [expr {$mean - $midway}]
        puts $report [format "  offset     %.3f ns at %s (%.3f ns)" $offset $name $midway]
        note [format "%s offset %.3f at %s" $clock $offset $name]
        if {$offset <= 0.0 || $offset > $max_offset} {
            lappend failures [format "%s offset %.3f ns at %s outside 0 to %.1f" $clock $offset $name $max_offset]
        }
    }

    # The controller's own registers run before its clock gate
    if {[llength $controllers]} {
        puts $report [format "  controller %d registers ahead of the clock gate, %.3f to %.3f ns" [llength $controllers] \
            [tcl::mathfunc::min {*}$controllers] [tcl::mathfunc::max {*}$controllers]]
    }
}
close $table

# Verdict
puts $report ""
foreach failure $failures {
    puts $report "FAIL $failure"
    note "FAIL $failure"
}
if {![llength $failures]} {
    puts $report "PASS"
    note "PASS"
}
close $report
exit [expr {[llength $failures] ? 1 : 0}]
