# Cells of one layout stage

set lefs $::env(CLASSES_LEFS)
set def $::env(CLASSES_DEF)
set out $::env(CLASSES_OUT)

proc say {text} {
    puts "cell-classes: $::env(CLASSES_LEVEL) $::env(CLASSES_STAGE): $text"
}

# Read the views and the stage's DEF
foreach file [concat $lefs [list $def]] {
    if {![file exists $file]} {
        say "FAIL no $file"
        exit 1
    }
}
foreach lef $lefs {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]

# Rename one added cell for the failing run
# A hold cell, a rebuffer or a tie of the clock stage is taken, so that the
# name matches no rule of the report.
# CLASSES_FAULT=spare instead drops one spare cell from the routed stages,
# which must fail the report's spare count.
if {[info exists ::env(CLASSES_FAULT)] && $::env(CLASSES_FAULT) eq "spare"} {
    if {[regexp {^[67]_} $::env(CLASSES_STAGE)]} {
        foreach inst [$block getInsts] {
            if {[string match spare_* [$inst getName]]} {
                say "removed [$inst getName] for the failing run"
                odb::dbInst_destroy $inst
                break
            }
        }
    }
} elseif {[info exists ::env(CLASSES_FAULT)] && $::env(CLASSES_FAULT) ne ""} {
    foreach inst [$block getInsts] {
        if {[regexp {^(hold|rebuffer|tie_split_)[0-9]+$} [$inst getName]]} {
            say "renamed [$inst getName] to stray_cell for the failing run"
            $inst rename stray_cell
            break
        }
    }
}

# Find the core from the rows
set rows [$block getRows]
if {![llength $rows]} {
    say "FAIL no rows in $def"
    exit 1
}
set x1 {}
foreach row $rows {
    set box [$row getBBox]
    if {$x1 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
}

# Write the core, each master's area and every instance
set microns [expr {double([$block getDbUnitsPerMicron])}]
set file [open $out.part w]
puts $file [join [list core [expr {$x1 / $microns}] [expr {$y1 / $microns}] [expr {$x2 / $microns}] [expr {$y2 / $microns}]] \t]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set area [expr {[$master getWidth] / $microns * [$master getHeight] / $microns}]
        puts $file [join [list master [$master getName] [$master getType] [format %.4f $area]] \t]
    }
}
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    set area [expr {[$master getWidth] / $microns * [$master getHeight] / $microns}]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2}]
    puts $file [join [list cell [$inst getName] [$master getName] [$master getType] $signal $inside [format %.4f $area]] \t]
    incr count
}
close $file
file rename -force $out.part $out
say "$count instances written to [file tail $out]"
