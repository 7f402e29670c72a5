# Metal-only change

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $flow_root/flow/common/backend_report.tcl
set ::clock_tree_built 1
source $flow_root/flow/common/scenes.tcl
set change_file $::env(FLOW_CHANGE)
progress "change $change_file"

# Add the change's own constraints to the functional mode
proc read_change_constraints {} {
    if {![info exists ::env(FLOW_CHANGE_SDC)] || $::env(FLOW_CHANGE_SDC) eq ""} {
        return
    }
    set func_sdc $::env(FLOW_SDC)
    set_mode func
    set ::env(FLOW_SDC) $::env(FLOW_CHANGE_SDC)
    read_constraints
    set ::env(FLOW_SDC) $func_sdc
    progress "constraints of the change from $::env(FLOW_CHANGE_SDC)"
}

# Time the base on its extracted wires
extract_wires $results/before.spef
read_corner_wires $results/before.spef
read_modes
read_change_constraints
report_backend_stage before

# Note every cell's master and place, fill included
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
    }
    return $places
}
set base_places [cell_places]

# Worst setup and hold slack at a net's driver
proc net_slack {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {![llength $pin]} break
        return [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    foreach bterm [$net getBTerms] {
        set port [get_ports -quiet [$bterm getName]]
        if {[llength $port]} {
            return [list [get_property $port slack_max] [get_property $port slack_min]]
        }
    }
    return {- -}
}

# Driver of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_tie {inst} {
    string match sg13g2_tie* [[$inst getMaster] getName]
}

# Edit one pin with its cell's and nets' dont_touch lifted
# Spare gates, their ties and tie nets are dont_touch, and the database
# refuses to change their connections while the flag is set.
proc edit_pin {iterm script} {
    set inst [$iterm getInst]
    set held {}
    foreach object [list $inst [$iterm getNet]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    uplevel 1 $script
    foreach object $held {
        if {![catch {$object getName}]} {
            $object setDoNotTouch 1
        }
    }
}

# Read the change
# Each line is one of:
#   net NAME                   a new net
#   cut INSTANCE PIN           the pin leaves its tie
#   disconnect INSTANCE PIN    the pin leaves its net, which is no tie's
#   connect INSTANCE PIN NET   a free pin joins the net
#   move NET NEW_NET           every load of the net but scan data inputs
#                              moves to the new net
set lines {}
set file [open $change_file]
set number 0
foreach line [split [read $file] \n] {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
    if {[llength $words]} {
        lappend lines [list $number {*}$words]
    }
}
close $file
if {![llength $lines]} {
    fail "$change_file holds no change"
}

# Note the timing of every named net before the change
set named_nets {}
foreach line $lines {
    if {[lindex $line 1] eq "connect"} {
        set net [$block findNet [lindex $line 4]]
        if {$net ne "NULL" && [lsearch -exact $named_nets [$net getName]] < 0} {
            lappend named_nets [$net getName]
            set slack_before([$net getName]) [net_slack $net]
        }
    }
}

# Apply the change
# The router follows every edit from here on, so that only the touched
# nets are routed again.
if {[info exists ::env(FLOW_CHANGE_TOP_LAYER)] && $::env(FLOW_CHANGE_TOP_LAYER) ne ""} {
    set change_top_layer $::env(FLOW_CHANGE_TOP_LAYER)
    set_routing_layers -signal $min_routing_layer-$change_top_layer -clock $min_routing_layer-$change_top_layer
    progress "guides on $min_routing_layer to $change_top_layer"
}
global_route -start_incremental
set touched [dict create]
set emptied {}
foreach line $lines {
    set arguments [lassign $line number verb]
    set where "$change_file:$number"
    if {$verb eq "net"} {
        if {[llength $arguments] != 1} {
            fail "$where: net takes one name"
        }
        if {[$block findNet $arguments] ne "NULL"} {
            fail "$where: net $arguments exists"
        }
        odb::dbNet_create $block $arguments
        continue
    }
    if {$verb eq "move"} {
        if {[llength $arguments] != 2} {
            fail "$where: move takes a net and a new net"
        }
        lassign $arguments from_name to_name
        set from [$block findNet $from_name]
        set to [$block findNet $to_name]
        if {$from eq "NULL" || $to eq "NULL"} {
            fail "$where: no net $from_name or $to_name"
        }
        if {[llength [$to getITerms]] || [llength [$to getBTerms]]} {
            fail "$where: $to_name is not empty"
        }
        set moved 0
        foreach iterm [$from getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
            edit_pin $iterm {
                $iterm disconnect
                $iterm connect $to
            }
            incr moved
        }
        if {!$moved} {
            fail "$where: $from_name has no load to move"
        }
        dict set touched $from_name $from
        dict set touched $to_name $to
        progress "move $from_name to $to_name, $moved loads"
        continue
    }
    if {$verb ni {cut disconnect connect}} {
        fail "$where: unknown verb $verb"
    }
    lassign $arguments name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$where: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
        fail "$where: $name has no signal or clock pin $pin"
    }
    set old [$iterm getNet]
    switch $verb {
        cut {
            if {$old eq "NULL"} {
                fail "$where: $name/$pin is on no net"
            }
            set driver [net_driver $old]
            if {$driver eq "NULL" || ![is_tie [$driver getInst]]} {
                fail "$where: $name/$pin is on [$old getName], which no tie drives"
            }
            dict set touched [$old getName] $old
            edit_pin $iterm { $iterm disconnect }
        }
        disconnect {
            if {$old eq "NULL"} {
                fail "$where: $name/$pin is on no net"
            }
            set driver [net_driver $old]
            if {$driver ne "NULL" && [is_tie [$driver getInst]]} {
                fail "$where: $name/$pin is on the tie net [$old getName], so cut it"
            }
            dict set touched [$old getName] $old
            edit_pin $iterm { $iterm disconnect }
        }
        connect {
            if {[llength $arguments] != 3} {
                fail "$where: connect takes an instance, a pin and a net"
            }
            if {$old ne "NULL"} {
                fail "$where: $name/$pin is still on [$old getName]"
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                fail "$where: no net $net_name"
            }
            if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
                fail "$where: $net_name is no signal or clock net"
            }
            if {([$net getSigType] eq "CLOCK") != ([$iterm getSigType] eq "CLOCK")} {
                fail "$where: a clock net and a clock pin only join each other"
            }
            dict set touched [$net getName] $net
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            edit_pin $iterm { $iterm connect $net }
            $net setDoNotTouch $held
        }
    }
    progress "$verb [join $arguments]"
}

# Remove the tie nets that lost their last load
# The tie cell stays where it stands, with its output open.
dict for {name net} $touched {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_tie [$driver getInst]]} continue
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads == 0} {
        edit_pin $driver { $driver disconnect }
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
        dict unset touched $name
        lappend emptied $name
    }
}
if {[llength $emptied]} {
    progress "[llength $emptied] tie nets removed: [join $emptied {, }]"
}

# Check that every touched net has one driver
dict for {name net} $touched {
    set drivers [llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - $drivers}]
    if {$drivers != 1 && $loads > 0} {
        fail "net $name has $drivers drivers and $loads loads"
    }
}

# Unroute the touched nets
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
progress "[dict size $touched] nets to route"

# Route the touched nets on the metal and via layers
# A change may keep its routing below the level's top layer
# (FLOW_CHANGE_TOP_LAYER) through the global route's guides alone. The
# detailed router keeps the level's top layer, because below it every
# untouched net with wires above would be routed anew.
proc route_changes {name} {
    global results max_routing_layer
    detailed_route -output_drc $results/reports/drc_$name.rpt -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer
    set markers [routing_markers $results/reports/drc_$name.rpt]
    progress "$markers routing markers"
    if {$markers} {
        fail "$markers routing markers, see $results/reports/drc_$name.rpt"
    }
}
route_changes change

# Touched nets that break the antenna rule
proc antenna_nets {nets} {
    set found {}
    foreach name $nets {
        if {[check_antennas -net $name] > 0} {
            lappend found $name
        }
    }
    return $found
}

# Free spare diodes, nearest first from a point
proc free_diodes {x y} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_*_diode* [$inst getName]]} continue
        if {[[$inst findITerm A] getNet] ne "NULL"} continue
        lassign [$inst getLocation] dx dy
        lappend found [list [expr {abs($dx - $x) + abs($dy - $y)}] $inst]
    }
    lmap item [lsort -integer -index 0 $found] { lindex $item 1 }
}

# Meet the antenna rule with the spare diodes
# No new cell may be placed, so each net that breaks the rule takes the
# free spare diode nearest its driver and is routed again, for up to three
# rounds.
for {set round 1} {1} {incr round} {
    set report $results/reports/antenna_$round.rpt
    set antennas [check_antennas -report_file $report]
    progress "$antennas antenna violations, round $round"
    if {!$antennas} break
    if {$round > 3} {
        fail "$antennas antenna violations after three rounds of spare diodes"
    }
    set violating [antenna_nets [dict keys $touched]]
    if {![llength $violating]} {
        fail "$antennas antenna violations on nets that the change did not touch, see $report"
    }
    global_route -start_incremental
    foreach name $violating {
        set net [$block findNet $name]
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            fail "antenna on $name, which has no driving cell"
        }
        lassign [$driver getAvgXY] ok x y
        set diode [lindex [free_diodes $x $y] 0]
        if {$diode eq ""} {
            fail "no free spare diode for $name"
        }
        edit_pin [$diode findITerm A] { [$diode findITerm A] connect $net }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set touched $name $net
        progress "diode [$diode getName] on $name"
    }
    global_route -end_incremental
    route_changes antenna_$round
}

# Move a cell by one site where the fault is asked for
# The check below must then fail (make change-lane CHANGE_FAULT=INSTANCE).
if {[info exists ::env(FLOW_CHANGE_FAULT)] && $::env(FLOW_CHANGE_FAULT) ne ""} {
    set inst [$block findInst $::env(FLOW_CHANGE_FAULT)]
    if {$inst eq "NULL"} {
        fail "no instance $::env(FLOW_CHANGE_FAULT) to move"
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [dbu 0.48]}] $y
    progress "fault: [$inst getName] moved by one site"
}

# Check that every cell kept its master and place
set moved {}
set after_places [cell_places]
dict for {name place} $base_places {
    if {![dict exists $after_places $name] || [dict get $after_places $name] ne $place} {
        lappend moved $name
    }
}
dict for {name place} $after_places {
    if {![dict exists $base_places $name]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    fail "[llength $moved] cells added, moved or changed, first [lindex $moved 0]"
}
progress "[dict size $base_places] cells as in the base"
check_supply_pins
save_stage

# Time the changed level
extract_wires $results/after.spef
read_corner_wires $results/after.spef
read_modes
read_change_constraints
report_backend_stage after

# Report the named nets' slack before and after
set file [open $results/reports/named_nets.rpt w]
puts $file [format "%-40s %10s %10s %10s %10s" net setup_before setup_after hold_before hold_after]
foreach name $named_nets {
    lassign $slack_before($name) setup_before hold_before
    lassign [net_slack [$block findNet $name]] setup_after hold_after
    puts $file [format "%-40s %10s %10s %10s %10s" $name $setup_before $setup_after $hold_before $hold_after]
}
close $file
progress "slack of [llength $named_nets] named nets in $results/reports/named_nets.rpt"
