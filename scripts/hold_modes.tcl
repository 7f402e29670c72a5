# Hold cells by the mode they serve

set root $::env(HOLD_ROOT)
set level $::env(HOLD_LEVEL)
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set run $::env(HOLD_RUN)
set out $::env(HOLD_OUT)

proc say {text} {
    puts "hold-modes: $::level $::mode $::corner: $text"
}

# Read the routed level in this mode and corner
source $root/scripts/routed_session.tcl

# Arrival at a pin of a path
proc arrival {path pin} {
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $pin} {
            return [get_property $point arrival]
        }
    }
    return ""
}

# Write each hold cell's worst hold path and own delay
set file [open $out w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} continue
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} { set input $name/[[$iterm getMTerm] getName] }
        if {[$iterm isOutputSignal]} { set output $name/[[$iterm getMTerm] getName] }
    }
    set path [find_timing_paths -path_delay min -through [get_pins $output]]
    if {$path eq ""} {
        puts $file [join [list $name [$master getName] [format %.3f $area] untimed - - -] \t]
        incr count
        continue
    }
    set delay [expr {[arrival $path $output] - [arrival $path $input]}]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $file [join [list $name [$master getName] [format %.3f $area] timed \
        [format %.4f [get_property $path slack]] [format %.4f $delay] $endpoint] \t]
    incr count
}
close $file
say "$count hold cells written to [file tail $out]"
