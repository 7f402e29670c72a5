# Read-back of a netlist with its parasitics

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
source $::env(CHECK_ROOT)/scripts/check_views_probe.tcl

proc say {text} {
    puts "views: $::level $::corner routed: $text"
}

# Read the netlist and its parasitics
read_routed_netlist
say "linked [llength [get_cells *]] instances from [file tail $::env(CHECK_NETLIST)]"
if {[info exists ::env(CHECK_PROBE)]} {
    read_sdc $::env(CHECK_PROBE)
}
read_spef $::env(CHECK_SPEF)

# Every net with a load must be annotated
# The RAMs' unused read outputs drive no net, so only drivers with loads count.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    say "FAIL unreadable annotation report: [string range [string trim $text] 0 200]"
    exit 1
}
set unannotated 0
set unloaded 0
foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] : 0}]
    if {$loads || ([llength $net] && [llength [get_ports -quiet -of_objects $net -filter "direction==output"]])} {
        incr unannotated
    } else {
        incr unloaded
    }
}
if {$unannotated + $unloaded != $listed} {
    say "FAIL $listed unannotated drivers reported, [expr {$unannotated + $unloaded}] read"
    exit 1
}
set file [open $out/routed.tsv w]
puts $file [join [list annotation $unannotated $partial] "\t"]
foreach port [get_ports *] {
    puts $file [join [list port [get_full_name $port] [get_property $port direction]] "\t"]
}
close $file
say "[file tail $::env(CHECK_SPEF)] read, $unannotated loaded drivers unannotated, $partial partially, $unloaded without loads"

# Time the routed level under the probe's constraints
if {[info exists ::env(CHECK_PROBE)]} {
    set count [probe_ports [lmap clock [all_clocks] { get_name $clock }] $out/routed_ports.tsv]
    say "$count port and clock pairs timed on the routed netlist"
}
