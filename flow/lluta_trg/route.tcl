# Top level routing settings and steps

# Put a diode beside each partition pin that a top wire reaches
# The partitions' abstracts state only their own side of each pin, so a
# long top wire into a partition input, or from a partition output to a
# top gate, can break the antenna rule in the GDS while the check passes.
# Each partition input driven from the top gets a diode just below the row,
# as close to its pin as cells may stand, and each top gate that a
# partition drives gets one beside it. Nets between neighbours only cross
# a channel and get none, nor do nets of tie cells.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_bottom [tcl::mathfunc::min {*}[lmap {name origin} $lane_origins {lindex $origin 1}]]
set diode_y [expr {$row_bottom - $lane_halo - 4.0}]
set diodes 0
proc add_diode {net x y} {
    set diode [odb::dbInst_create $::block $::diode_master lane_diode_$::diodes]
    [$diode findITerm A] connect $net
    $diode setLocation [dbu $x] [dbu $y]
    $diode setPlacementStatus PLACED
    incr ::diodes
}
foreach lane [macros_of $lane_master] {
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[$other getInst] getMaster]
            }
        }
        if {$driver ne "" && [string match sg13g2_tie* [$driver getName]]} continue
        if {[$iterm isInputSignal]} {
            if {$driver ne "" && [$driver isBlock]} continue
            lassign [$iterm getAvgXY] ok x y
            add_diode $net [um $x] $diode_y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                lassign [$load getAvgXY] ok x y
                add_diode $net [um $x] [um $y]
            }
        }
    }
}
global_connect
detailed_placement
progress "$diodes diodes beside the partitions' pins"

# Space the TopMetal1 tracks by its width and spacing
# The kit's pitch of 2.28 um is closer than TopMetal1's 1.64 um width and
# 1.64 um spacing allow. Over the RAMs, where TopMetal1 is the only free
# vertical layer, wires on neighbouring tracks then broke the spacing rule.
odb::dbTrackGrid_destroy [$block findTrackGrid [[[ord::get_db] getTech] findLayer TopMetal1]]
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Share of each layer kept from global routing
# Metal2 and Metal3 keep a small share of their tracks for pin access. The
# gutters at the ends of the row carry the 75 ring and scan wires of the
# end partitions on about 80 tracks, and larger shares overflowed there:
# with the spare cells, a Metal2 share of 0.1 left the gutters' lower ends
# one track over on 20 gcell edges. The route must end without overflow.
set_global_routing_layer_adjustment Metal2 0.05
set_global_routing_layer_adjustment Metal3 0.05
