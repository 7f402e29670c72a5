# Netlist copy with a pin held at a constant
#
# tclsh hold_pins.tcl NETLIST INSTANCES PIN VALUE
# INSTANCES is a glob on instance names. Instances without PIN are skipped.

lassign $argv netlist instances pin value
if {$value ni {0 1}} {
    error "hold_pins: value $value is neither 0 nor 1"
}
set channel [open $netlist]
set text [read $channel]
close $channel

# Turn the glob into a pattern for the name after the cell
set name [string map {\\* {[^\s(]*} \\? {[^\s(]}} [regsub -all {[][\\.+^$(){}|*?]} $instances {\\&}]]
set pattern "\\n\\s*(\\S+)\\s+($name)\\s*\\("

# Replace the pin's net in each statement that matches
set held {}
set start 0
while {[regexp -indices -start $start $pattern $text match cell instance]} {
    set first [lindex $match 0]
    if {![regexp -indices -start $first {\)\s*;} $text close]} {
        error "hold_pins: no end to [string range $text {*}$instance] in $netlist"
    }
    set last [lindex $close 1]
    set statement [string range $text $first $last]
    set count [regsub -all "\\.$pin\\s*\\(\[^()\]*\\)" $statement ".$pin\(1'b$value\)" statement]
    if {$count > 1} {
        error "hold_pins: $pin is connected $count times on [string range $text {*}$instance]"
    }
    if {$count} {
        set text [string replace $text $first $last $statement]
        lappend held "[string range $text {*}$instance] ([string range $text {*}$cell])"
        set last [expr {$first + [string length $statement] - 1}]
    }
    set start [expr {$last + 1}]
}

# Refuse a copy in which nothing was held
if {![llength $held]} {
    error "hold_pins: no instance $instances with pin $pin in $netlist"
}
puts stderr "hold_pins: $pin held at $value on [llength $held] instances"
foreach instance $held {
    puts stderr "hold_pins:   $instance"
}
puts -nonewline $text
