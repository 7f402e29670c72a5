# Read-back of an abstract with its timing model

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
source $::env(CHECK_ROOT)/scripts/check_views_probe.tcl

proc say {text} {
    puts "views: $::level $::corner abstract: $text"
}

# Read the kit's layers, the abstract and the model
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $::env(CHECK_LEF)
read_liberty $::env(CHECK_LIB)
say "read [file tail $::env(CHECK_LEF)] and [file tail $::env(CHECK_LIB)]"

# Dump the abstract's pins and obstructions
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    say "FAIL no macro $level in [file tail $::env(CHECK_LEF)]"
    exit 1
}
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc rect {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::micron)} }
}
set file [open $out/abstract.tsv w]
puts $file [join [list macro $level [$master getType] 0 0 \
    [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]] "\t"]
foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            puts $file [join [list pin [$term getName] [$term getIoType] [$term getSigType] \
                [[$box getTechLayer] getName] {*}[rect $box]] "\t"]
        }
    }
}
foreach box [$master getObstructions] {
    puts $file [join [list obstruction [[$box getTechLayer] getName] {*}[rect $box]] "\t"]
}

# Dump the model's ports
set cell [get_lib_cells */$level]
if {![llength $cell]} {
    say "FAIL no cell $level in [file tail $::env(CHECK_LIB)]"
    exit 1
}
foreach port [get_lib_pins -of_objects $cell] {
    puts $file [join [list model [get_full_name $port] [get_property $port direction]] "\t"]
}
close $file
say "[llength [$master getMTerms]] pins in the abstract, [llength [get_lib_pins -of_objects $cell]] in the model"

# Time the model alone under the probe's constraints
if {[info exists ::env(CHECK_PROBE)]} {
    read_verilog $::env(CHECK_WRAPPER)
    link_design ${level}_probe
    read_sdc $::env(CHECK_PROBE)
    set count [probe_ports [lmap clock [all_clocks] { get_name $clock }] $out/model_ports.tsv]
    say "$count port and clock pairs timed on the model"
}
