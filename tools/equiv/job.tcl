# Equivalence job from a template
#
# tclsh job.tcl TEMPLATE TOP NETLIST LIBS THREADS

lassign $argv template top netlist libs threads
set channel [open $template]
set text [read $channel]
close $channel

# Fill in the design and the libraries
set quoted [join [lmap lib $libs { format '%s' $lib }] ", "]
puts -nonewline [string map [list @TOP@ $top @NETLIST@ $netlist @LIBS@ $quoted @THREADS@ $threads] $text]
