# Delay of the scan_en tree, and the data pins that shift leaves untimed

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

# Read one level's layout with the slow libraries
proc read_level {def lefs libs} {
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
}

# Time one level from its DEF at the slow corner on placement estimates
# scan_en is the only start point, so every arrival is its own.
proc time_level {} {
    source $::platform/setRC.tcl
    create_clock -name scan_reference -period 40
    set_input_delay 0 -clock scan_reference [get_ports scan_en]
    if {[llength [get_ports -quiet scan_clk]]} {
        set_driving_cell -lib_cell sg13g2_buf_4 [get_ports scan_en]
    }
    estimate_parasitics -placement
}

# Cells that pass a signal on, with the inversion of each
proc passing_cell {inst} {
    set lib_cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
    if {![llength $lib_cell]} {
        return ""
    }
    if {[get_property $lib_cell is_buffer]} {
        return 0
    }
    if {[get_property $lib_cell is_inverter]} {
        return 1
    }
    return ""
}

# Name of an instance as the timer gives it, without the DEF's escapes
proc timer_name {inst} {
    string map {\\ {}} [$inst getName]
}

# Input pins reached from a net through buffers and inverters
# Gives {iterm inverted} for each pin on another cell, and the cells passed.
proc through_buffers {net} {
    set found {}
    set passed {}
    set nets [list $net 0]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] $inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set inversion [passing_cell $inst]
            if {$inversion eq ""} {
                lappend found [list $iterm $inverted]
                continue
            }
            lappend passed $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet] [expr {$inverted ^ $inversion}]
                }
            }
        }
    }
    list $found $passed
}

set level $::env(CHECK_LEVEL)
source $::env(CHECK_ROOT)/scripts/level_macros.tcl
set lefs {}
set libs {}
foreach macro [level_macros $::env(CHECK_ROOT) $level] {
    lappend lefs $sram/lef/$macro.lef
    lappend libs $sram/lib/${macro}_slow_1p08V_125C.lib
}
if {$level ne "trg_lane"} {
    set views [file dirname $::env(CHECK_LANE_LEF)]
    lappend lefs $::env(CHECK_LANE_LEF)
    lappend libs $views/trg_lane_slow.lib
}

# Untimed data pins in shift, on the routed level
# The shift constraints may leave untimed only the D pins of scan
# flip-flops whose SCE follows scan_en through buffers and inverter pairs,
# which sit on a chain and shift on scan_clk. Every such flip-flop must be
# among them.
if {[info exists ::env(CHECK_SHIFT_SDC)]} {
    set sdc $::env(CHECK_SHIFT_SDC)
    read_level $::env(CHECK_ROUTED_DEF) $lefs $libs
    read_sdc $sdc
    say "$level: [file tail $::env(CHECK_ROUTED_DEF)] read with [file tail [file dirname $sdc]]/[file tail $sdc]"
    set block [ord::get_db_block]

    # Collect the D pins that the written constraints name in exceptions
    set written $::env(CHECK_OUT)/$level.shift.written.sdc
    write_sdc $written
    set file [open $written]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    # A false path names the pins, a disabled check arc the cells.
    set excepted {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*set_disable_timing .*-to \{D\} \[get_cells \{([^\}]+)\}\]} $line -> name]} {
            dict set excepted $name 1
        }
        if {![regexp {^\s*(set_false_path|set_multicycle_path)\s} $line]} continue
        foreach {match name} [regexp -all -inline {get_pins \{([^\}]+)\}} $line] {
            if {[get_property [get_pins $name] lib_pin_name] eq "D"} {
                dict set excepted [regsub {/D$} $name {}] 1
            }
        }
    }
    say "$level: exceptions name the D pins of [dict size $excepted] cells"

    # Find every untimed data pin that is not held constant
    set data_pins [all_registers -data_pins]
    set clock_gates {}
    foreach inst [$block getInsts] {
        if {[string match *gcp* [[$inst getMaster] getName]]} {
            dict set clock_gates [timer_name $inst] 1
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
                if {![llength [get_property $pin clocks]]} {
                    lappend data_pins $pin
                }
            }
        }
    }
    set untimed {}
    set constant {}
    foreach pin $data_pins {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            dict set constant [get_full_name $pin] 1
        } elseif {[get_property $pin slack_min] eq "INF" && [get_property $pin slack_max] eq "INF"} {
            dict set untimed [get_full_name $pin] 1
        }
    }
    say "$level: [llength $data_pins] data and enable pins, [dict size $constant] held constant, [dict size $untimed] untimed"

    # Trace scan_en to the scan enables
    lassign [through_buffers [[$block findBTerm scan_en] getNet]] reached passed
    set enabled {}
    set inverted_enables 0
    foreach item $reached {
        lassign $item iterm inverted
        if {[[$iterm getMTerm] getName] ne "SCE"} continue
        set inst [$iterm getInst]
        if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm D] eq "NULL"} continue
        if {$inverted} {
            incr inverted_enables
        } else {
            dict set enabled [timer_name $inst] 1
        }
    }
    set inverters [llength [lmap inst $passed { if {[passing_cell $inst] != 1} continue; set inst }]]
    say "$level: scan_en reaches SCE of [dict size $enabled] scan flip-flops high and $inverted_enables low, through [llength $passed] buffers and inverters ($inverters inverters)"

    # Trace each chain from its scan input through SCD pins
    set on_chain {}
    foreach bterm [$block getBTerms] {
        if {![string match {scan_in*} [$bterm getName]]} continue
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach item [lindex [through_buffers $net] 0] {
                set iterm [lindex $item 0]
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] ne "SCD" || [dict exists $on_chain [timer_name $inst]]} continue
                dict set on_chain [timer_name $inst] 1
                lappend nets [[$inst findITerm Q] getNet]
            }
        }
    }
    say "$level: [dict size $on_chain] flip-flops on the chains"

    # Sort the registers by the clocks that reach them in shift
    set on_scan_clock {}
    set free_clocks {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name [get_cells -of_objects $pin]]
        foreach clock [get_property $pin clocks] {
            if {[get_name $clock] eq "scan_clk"} {
                dict set on_scan_clock $name 1
            } else {
                dict lappend free_clocks $name [get_name $clock]
            }
        }
    }
    set latches [lmap cell [all_registers -level_sensitive] { get_full_name $cell }]
    say "$level: [dict size $on_scan_clock] registers on scan_clk, [dict size $free_clocks] on a free functional clock, [llength $latches] latches"

    # Hold each excepted cell to every condition
    set faults {}
    dict for {name value} $excepted {
        set reasons {}
        if {$name in $latches} {
            lappend reasons "is a latch"
        }
        if {[dict exists $clock_gates $name]} {
            lappend reasons "is a clock gate"
        }
        if {![dict exists $enabled $name]} {
            lappend reasons "has no SCE held high by scan_en through buffers and inverters"
        }
        if {![dict exists $on_chain $name]} {
            lappend reasons "is on no chain"
        }
        if {[dict exists $free_clocks $name]} {
            lappend reasons "runs on [join [lsort -unique [dict get $free_clocks $name]] { and }]"
        } elseif {![dict exists $on_scan_clock $name]} {
            lappend reasons "is not on scan_clk"
        }
        if {[llength $reasons]} {
            lappend faults "$name/D: [join $reasons {, }]"
        }
    }

    # Compare the three sets
    set selected {}
    dict for {name value} $enabled {
        if {[dict exists $on_chain $name] && [dict exists $on_scan_clock $name] && ![dict exists $free_clocks $name]} {
            dict set selected $name 1
        }
    }
    dict for {name value} $selected {
        if {![dict exists $excepted $name]} {
            lappend faults "$name/D: a shifting scan flip-flop that the constraints keep timed"
        }
    }
    dict for {pin value} $untimed {
        if {![regexp {^(.*)/D$} $pin -> name] || ![dict exists $excepted $name]} {
            lappend faults "$pin: untimed in shift, and no D pin that the exceptions name"
        }
    }
    dict for {name value} $excepted {
        if {![dict exists $untimed $name/D] && ![dict exists $constant $name/D]} {
            lappend faults "$name/D: named by an exception but still timed"
        }
    }

    foreach fault [lrange $faults 0 19] {
        say "$level: $fault"
    }
    if {[llength $faults]} {
        fail "$level: [llength $faults] faults in the untimed D pins of shift"
    }
    say "$level: PASS [dict size $excepted] D pins untimed in shift, every one of a shifting scan flip-flop, and no other"
    exit 0
}

# Time the placed level
read_level $::env([expr {$level eq "trg_lane" ? "CHECK_LANE_DEF" : "CHECK_TOP_DEF"}]) $lefs $libs
time_level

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
