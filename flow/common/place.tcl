# Placement

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $flow_root/flow/common/tie_trees.tcl

# Put a buffer on each port where the level asks for it
# The buffer command passes over inputs that nothing reads, such as the
# spare inputs, so each of those gets a dont_touch buffer beside its pin
# for a later change to take its signal from.
if {$port_buffers} {
    progress "port buffers"
    buffer_ports
    set unread 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]]} continue
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] port_buffer_$unread]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect [odb::dbNet_create $block port_buffer_out_$unread]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        incr unread
    }
    progress "$unread unread inputs buffered"
}

# Repair slew, load and fanout
# scan_en is held by case analysis in both modes, so it needs -case_ports to
# get its buffer tree.
estimate_parasitics -placement
progress "repair"
repair_design -case_ports

# Legalize, then repair what legalizing stretched
# Cells that global placement left in a halo can move far, so their nets
# are repaired once more.
progress "detailed placement"
detailed_placement
estimate_parasitics -placement
repair_design -case_ports

# Repair setup on estimated wires
# Clocks are still ideal, so hold is left to the clock tree stage.
progress "setup repair"
repair_timing -setup

# Share ties among nearby loads, as the ECO does after the last repair
# Synthesis gives every constant load a tie of its own. The clock stage
# splits them again before its repairs.
if {$tie_loads > 1} {
    set shared [share_ties $tie_loads $tie_reach]
    progress "$shared ties removed, up to $tie_loads loads a tie within $tie_reach um"
}
detailed_placement
check_placement -verbose

global_connect
check_supply_pins
check_grid
report_placement
save_stage
