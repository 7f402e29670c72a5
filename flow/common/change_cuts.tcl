# Candidate cuts of a change

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $flow_root/flow/common/backend_report.tcl
set ::clock_tree_built 1
source $flow_root/flow/common/scenes.tcl
set cuts_file $::env(FLOW_CUTS)

# Time the base on its extracted wires
extract_wires $results/cuts.spef
read_corner_wires $results/cuts.spef
read_modes

# Read the cuts
# Each line is a label, a net and the kinds of spare that the cut needs.
set cuts {}
set file [open $cuts_file]
foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
    if {[llength $words] < 3} {
        if {[llength $words]} {
            fail "$cuts_file: '$line' needs a label, a net and a kind"
        }
        continue
    }
    set net [$block findNet [lindex $words 1]]
    if {$net eq "NULL"} {
        fail "$cuts_file: no net [lindex $words 1]"
    }
    lappend cuts [list [lindex $words 0] $net [lrange $words 2 end]]
}
close $file
if {![llength $cuts]} {
    fail "$cuts_file lists no cut"
}

# Free spares by kind
# A spare is free while every signal input is on a tie net. Its kind is
# the suffix of its name without the digit (inv0 and inv1 are inv).
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK RESET_B SCD SCE}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            return 0
        }
    }
    return 1
}
set spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_([a-z0-9]+)$} [$inst getName] -> kind]} continue
    regsub {^(inv|diode|tie)\d+$} $kind {\1} kind
    if {$kind in {tie diode}} continue
    if {![is_free $inst]} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$kind eq "dff"} {
        set kind dff_[join [lsort -unique [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]] _]
    }
    dict lappend spares $kind [list [$inst getName] $x $y]
}

# Middle of a set of pins
proc pins_middle {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        set sum_x [expr {$sum_x + [um $x]}]
        set sum_y [expr {$sum_y + [um $y]}]
    }
    set count [llength $iterms]
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Write each cut's slack, loads and nearest free spares
# Distances are Manhattan, from the net's driver to the spare and from the
# spare to the middle of the net's loads.
set report [open $results/cuts.rpt w]
puts $report [format "%-18s %-36s %8s %8s %8s %8s %5s  %s" cut net setup_drv hold_drv setup_end hold_end loads "nearest free spares: name (um from driver + um to loads)"]
foreach cut $cuts {
    lassign $cut label net kinds
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        fail "cut $label: net [$net getName] needs a driving cell and a load"
    }
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set setup_driver [get_property $driver_pin slack_max]
    set hold_driver [get_property $driver_pin slack_min]
    set setup_end INF
    set hold_end INF
    foreach load $loads {
        set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        set setup_end [expr {min($setup_end, [get_property $pin slack_max])}]
        set hold_end [expr {min($hold_end, [get_property $pin slack_min])}]
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set driver_x [um $driver_x]
    set driver_y [um $driver_y]
    lassign [pins_middle $loads] loads_x loads_y
    set nearest {}
    foreach kind $kinds {
        if {![dict exists $spares $kind]} {
            lappend nearest "$kind: none free"
            continue
        }
        set ranked {}
        foreach spare [dict get $spares $kind] {
            lassign $spare name x y
            set to_driver [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            set to_loads [expr {abs($x - $loads_x) + abs($y - $loads_y)}]
            lappend ranked [list [expr {$to_driver + $to_loads}] $name $to_driver $to_loads]
        }
        set best {}
        foreach item [lrange [lsort -real -index 0 $ranked] 0 2] {
            lassign $item total name to_driver to_loads
            lappend best [format "%s (%.0f + %.0f)" $name $to_driver $to_loads]
        }
        lappend nearest "$kind: [join $best {, }]"
    }
    puts $report [format "%-18s %-36s %8.3f %8.3f %8.3f %8.3f %5d  %s" $label [$net getName] \
        $setup_driver $hold_driver $setup_end $hold_end [llength $loads] [join $nearest {; }]]
}

# List every free spare
puts $report ""
puts $report "# free spares by kind: name x y (um)"
foreach kind [lsort [dict keys $spares]] {
    puts $report "# $kind [llength [dict get $spares $kind]]: [join [lmap spare [dict get $spares $kind] { format {%s %.0f %.0f} {*}$spare }] {, }]"
}
close $report
progress "[llength $cuts] cuts in $results/cuts.rpt"
