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

# Read the level's settings for its macros and blocks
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
foreach block $block_masters {
    read_liberty $root/build/$block/views/${block}_$corner.lib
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

# Arrival of a clock's rising edge at a pin, early, late and midway
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        return {}
    }
    list $early $late [expr {($early + $late) / 2.0}]
}

# Walk a clock from its port to the sinks, with the cells on the way
# Returns {sinks cells}, each sink as {pin kind}. Macros are sinks with a
# scheduled offset. The walk passes buffers, inverters and clock gates,
# and stops at flip-flops and latches.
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
                lappend sinks [list $pin $kind [[$iterm getMTerm] getName]]
                continue
            }
            if {[regexp {_s?df|_dl[lh]} [$master getName]]} {
                lappend sinks [list $pin register [[$iterm getMTerm] getName]]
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
set report [open $out w]
set table [open [file rootname $out].tsv w]
puts $table "clock\tsink\tkind\tearly_ns\tlate_ns\tmidway_ns"
puts $report "Clock tree of $level at the $corner corner"
puts $report ""
foreach clock {clk_smp clk_ring} {
    if {[$block findBTerm $clock] eq "NULL"} continue
    lassign [clock_sinks $clock] sinks cells widest
    set registers {}
    set offsets {}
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
        puts $table "$clock\t[get_full_name $pin]\t$kind\t[format %.4f $early]\t[format %.4f $late]\t[format %.4f $midway]"
        set insertion [expr {max($insertion, $late)}]
        switch $kind {
            register { lappend registers $midway }
            offset { lappend offsets [list [get_full_name $pin] $midway] }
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
    puts $report [format "%-9s %5d registers, %3d tree cells, widest net %d loads" $clock [llength $registers] $cells $widest]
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
