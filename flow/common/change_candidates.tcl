# Candidate nets for a change

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $flow_root/flow/common/backend_report.tcl
set ::clock_tree_built 1
source $flow_root/flow/common/scenes.tcl
set group $::env(FLOW_GROUP)
set reach $::env(FLOW_REACH)

# Time the base on its extracted wires
extract_wires $results/candidates.spef
read_corner_wires $results/candidates.spef
read_modes

# Find the group's middle
set members {}
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
    if {![string match ${group}_* [$inst getName]]} continue
    lappend members $inst
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
}
if {![llength $members]} {
    fail "no spare group $group"
}
set middle_x [expr {$sum_x / [llength $members]}]
set middle_y [expr {$sum_y / [llength $members]}]

# List the group's pins and their nets
set file [open $results/candidates_$group.txt w]
puts $file [format "# %s at %.1f %.1f um" $group $middle_x $middle_y]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        puts $file [format "# %-22s %-6s %s" [$inst getName] [[$iterm getMTerm] getName] \
            [expr {$net eq "NULL" ? "-" : [$net getName]}]]
    }
}

# List the functional nets driven within reach
# Clock, tie and spare nets and the partitions' outputs are left out. The
# slack is the worst at the driver's output over the scenes.
set rows {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_tie* [$master getName]] || [string match spare_* [$inst getName]]} continue
    lassign [$driver getAvgXY] ok x y
    set distance [expr {abs([um $x] - $middle_x) + abs([um $y] - $middle_y)}]
    if {$distance > $reach} continue
    set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    if {[llength [get_property $pin clocks]]} continue
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    lappend rows [list [get_property $pin slack_max] [get_property $pin slack_min] $loads $distance [$net getName] [$master getName]]
}
puts $file [format "%-10s %-10s %-6s %-9s %-40s %s" setup hold loads distance net driver]
foreach row [lsort -real -decreasing -index 0 [lsearch -all -inline -not -index 0 $rows INF]] {
    lassign $row setup hold loads distance name master
    puts $file [format "%-10.3f %-10.3f %-6d %-9.1f %-40s %s" $setup $hold $loads $distance $name $master]
}
close $file
progress "[llength $rows] nets within $reach um of $group in $results/candidates_$group.txt"
