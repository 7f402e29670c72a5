# Paths beside each scheduled clock offset

set root $::env(OFFSET_ROOT)
set level $::env(OFFSET_LEVEL)
set corner $::env(OFFSET_CORNER)
set run $::env(OFFSET_RUN)
set out $::env(OFFSET_OUT)

proc say {text} {
    puts "offset-paths: $::level $::corner: $text"
}

# Read the routed level in its functional mode
set mode func
source $root/scripts/routed_session.tcl

# Worst slack of the paths from or to a set of pins
proc worst {side direction pins} {
    if {![llength $pins]} {
        return -
    }
    set paths [find_timing_paths -path_delay $side -$direction $pins -group_path_count 1]
    if {![llength $paths]} {
        return -
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

# Write the read and input slacks of each SRAM of the level's own masters
set srams [level_macros $root $level]
set file [open $out w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ni $srams} continue
    set name [$inst getName]
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
        if {![llength $pin]} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $pin
        } elseif {[$iterm isInputSignal] && ![string match *CLK [[$iterm getMTerm] getName]]} {
            lappend inputs $pin
        }
    }
    puts $file [join [list $name [worst max through $outputs] [worst min through $outputs] \
        [worst max to $inputs] [worst min to $inputs]] \t]
    incr count
}
close $file
say "$count SRAMs of $srams written to [file tail $out]"
