# Delay of the scan_en tree

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

proc say {text} {
    puts "scan_en: $text"
}

proc fail {text} {
    say "FAIL $text"
    exit 1
}

# Largest arrival at a list of pins, with the pin
proc latest {pins} {
    set worst 0.0
    set where ""
    foreach pin $pins {
        foreach edge {rise fall} {
            set arrival [get_property $pin arrival_max_$edge]
            if {$arrival ne "" && $arrival > $worst} {
                set worst $arrival
                set where [get_full_name $pin]
            }
        }
    }
    list $worst $where
}

# Sinks of scan_en, sorted by the pin they end on
# The walk passes combinational cells and stops at registers, latches,
# clock gates, the clock multiplexers, macros and partitions.
proc sinks {} {
    set found [dict create SCE {} RESET_B {} clock_select {} block {} other {}]
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm scan_en] getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[string match *u_mux.u_cell [$inst getName]]} {
                dict lappend found clock_select $pin
            } elseif {[$master isBlock]} {
                set kind [expr {[string match RM_* [$master getName]] ? "other" : "block"}]
                dict lappend found $kind $pin
            } elseif {[regexp {_s?df|_dl|gcp} [$master getName]]} {
                set name [[$iterm getMTerm] getName]
                dict lappend found [expr {$name in {SCE RESET_B} ? $name : "other"}] $pin
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Time one level from its DEF at the slow corner on placement estimates
# scan_en is the only start point, so every arrival is its own.
proc time_level {def lefs libs} {
    if {![file exists $def]} {
        fail "no layout $def"
    }
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach lef $lefs {
        read_lef $lef
    }
    read_liberty $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach lib $libs {
        read_liberty $lib
    }
    read_def $def
    source $::platform/setRC.tcl
    create_clock -name scan_reference -period 40
    set_input_delay 0 -clock scan_reference [get_ports scan_en]
    if {[llength [get_ports -quiet scan_clk]]} {
        set_driving_cell -lib_cell sg13g2_buf_4 [get_ports scan_en]
    }
    estimate_parasitics -placement
}

set level $::env(CHECK_LEVEL)
if {$level eq "trg_lane"} {
    time_level $::env(CHECK_LANE_DEF) [list $sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef] \
        [list $sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib]
} else {
    set views [file dirname $::env(CHECK_LANE_LEF)]
    time_level $::env(CHECK_TOP_DEF) [list $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $::env(CHECK_LANE_LEF)] \
        [list $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib $views/trg_lane_slow.lib]
}

# Report the latest sink of each kind
set found [sinks]
set total 0
foreach kind {SCE RESET_B clock_select block other} {
    set pins [dict get $found $kind]
    incr total [llength $pins]
    if {![llength $pins]} continue
    lassign [latest $pins] arrival where
    say [format "%s %s: %d sinks, latest %.3f ns at %s" $level $kind [llength $pins] $arrival $where]
}
if {![llength [dict get $found SCE]]} {
    fail "$level: scan_en reaches no scan enable"
}
lassign [latest [concat {*}[dict values $found]]] arrival where
say [format "%s: %.3f ns" $level $arrival]
