# Netlist copy without some output ports
#
# tclsh drop_outputs.tcl NETLIST PORT..

set ports [lassign $argv netlist]
set channel [open $netlist]
set text [read $channel]
close $channel

# Take each port out of the header and keep its net as a wire
foreach port $ports {
    set header_found [regexp -indices {module\s+\S+\s*\([^;]*\);} $text header]
    if {!$header_found} {
        error "drop_outputs: no module header in $netlist"
    }
    lassign $header first last
    set head [string range $text $first $last]
    set count [regsub -all "\\s*,\\s*$port\\M|\\m$port\\s*,\\s*" $head "" head]
    if {!$count} {
        error "drop_outputs: $port is not in the header of $netlist"
    }
    set text [string replace $text $first $last $head]
    if {![regsub "output(\\s*\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text]} {
        error "drop_outputs: $port is no output of $netlist"
    }
}
puts -nonewline $text
