# Top level floorplan

source $::env(FLOW_ROOT)/flow/common/setup.tcl

# Size the outline
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
make_cell_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set die [$block getDieArea]

# Place the partitions in a row along the north
# All four keep one orientation, so that each holds the same clock offsets
# and its ring and scan pins face its neighbours'.
foreach {name origin} $lane_origins {
    place_macro -macro_name $name -location $origin -orientation R0
    progress "$name at $origin"
}

# Keep the top's cells in the strip
set row_bottom [tcl::mathfunc::min {*}[lmap {name origin} $lane_origins {lindex $origin 1}]]
create_blockage -region [list [um [$die xMin]] [expr {$row_bottom - $lane_halo}] [um [$die xMax]] [um [$die yMax]]]

# Stand the delay-line pairs on the south edge
set master [[ord::get_db] findMaster $delay_master]
set ram_height [um [$master getHeight]]
set upper_y [expr {0.42 * ceil(($delay_south + $ram_height + $delay_pin_channel) / 0.42)}]
foreach {x wrappers} $delay_pairs {
    lassign $wrappers lower upper
    foreach {wrapper y orientation} [list $lower $delay_south MX $upper $upper_y R0] {
        set found [lsearch -inline -glob [lmap inst [macros_of $delay_master] {$inst getName}] $wrapper.*]
        if {$found eq ""} {
            fail "no RAM in $wrapper"
        }
        place_macro -macro_name $found -location [list $x $y] -orientation $orientation
        progress [format "%s at %.2f %.2f %s" $found $x $y $orientation]
    }
}

# Keep cells out of the halos
block_macro_halos $delay_master $macro_halo
check_macros

# Bring the samples in level with channel A's pin channel
# The RAMs' write-data registers sit in that channel.
set channel_middle [expr {($delay_south + $ram_height + $upper_y) / 2}]
set samples {smp_data smp_valid}
set start [expr {0.42 * round(($channel_middle - [count_bits $samples] * $pin_pitch_west / 2) / 0.42)}]
place_pin_row west $start $pin_pitch_west $pin_layer_side $samples

# Send the math waveform and trigger out on the east edge
place_pin_row east 60.06 $pin_pitch_east $pin_layer_side {math_valid math_data trig_valid trig_hit trig_position}

# Put the clocks and test inputs at the southwest corner
place_pin_row south 10.08 $pin_pitch_south $pin_layer_south {clk_smp scan_clk scan_mode scan_en scan_in}

# Put the ring, its clock and the resets east of the delay lines
# The ring's way back leaves at the east end, below the last partition.
set east_end [expr {[um [$die xMax]] - 20.16}]
place_pin_row south 1560.0 $pin_pitch_south $pin_layer_south {clk_ring rst_smp_n rst_ring_n ring_in_valid ring_in_command ring_in_node ring_in_address ring_in_data ring_in_status}
set tail {ring_out_valid ring_out_command ring_out_node ring_out_address ring_out_data ring_out_status scan_out}
place_pin_row south [expr {0.48 * round(($east_end - [count_bits $tail] * $pin_pitch_south) / 0.48)}] $pin_pitch_south $pin_layer_south $tail

# Swap in scan flip-flops
# This must come before the power grid, because the swap fails on IHP once
# the grid is built.
source $flow_root/flow/common/scan_swap.tcl
read_constraints

save_stage
