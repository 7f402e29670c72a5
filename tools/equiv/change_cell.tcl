# Netlist copy with one cell of another function
#
# tclsh change_cell.tcl NETLIST FROM TO [INSTANCE]
# The instance named, or else the first instance of FROM, becomes a TO,
# which must have the same pins.

lassign $argv netlist from to instance
set channel [open $netlist]
set text [read $channel]
close $channel

# Find the instance
if {$instance eq ""} {
    set name {\S+}
} else {
    set name [regsub -all {[][\\.+^$(){}|*?]} $instance {\\&}]
}
if {![regexp -indices "\\n\\s*($from)\\s+($name)\\s*\\(" $text match cell found]} {
    error "change_cell: no instance $instance of $from in $netlist"
}

# Swap its cell
set found [string range $text {*}$found]
set text [string replace $text {*}$cell $to]
puts stderr "change_cell: $found is now a $to instead of a $from"
puts -nonewline $text
