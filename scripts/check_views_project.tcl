# Project constraints on the routed netlist

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
source $::env(CHECK_ROOT)/scripts/check_views_probe.tcl

proc say {text} {
    puts "views: $::level $::corner [file tail $::sdc]: $text"
}

# Read the routed netlist and its parasitics
read_routed_netlist
read_spef $::env(CHECK_SPEF)

# Read the constraints against the built tree, as sign-off does
# The parasitics are read again because the timer misjudges a load that is
# set after them.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [get_clocks -filter is_virtual==false *]
read_spef $::env(CHECK_SPEF)

# Time each port
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
say [format "worst setup slack %.3f ns, hold %.3f ns" $setup $hold]
port_slacks $::env(CHECK_OUT)/project.[lindex [split [file tail $sdc] .] 1].tsv
