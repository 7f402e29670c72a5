# Netlist copy with one cell of another function
#
# tclsh change_cell.tcl NETLIST FROM TO
# The first instance of FROM becomes a TO, which must have the same pins.

lassign $argv netlist from to
set channel [open $netlist]
set text [read $channel]
close $channel

# Swap the cell of the first instance
if {![regexp -indices "\\n\\s*($from)\\s+(\\S+)\\s*\\(" $text match cell instance]} {
    error "change_cell: no instance of $from in $netlist"
}
set name [string range $text {*}$instance]
set text [string replace $text {*}$cell $to]
puts stderr "change_cell: $name is now a $to instead of a $from"
puts -nonewline $text
