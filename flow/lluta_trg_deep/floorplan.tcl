# Deep-delay top level floorplan

source $::env(FLOW_ROOT)/flow/common/setup.tcl

# Size the outline as lluta_trg's
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
make_cell_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set die [$block getDieArea]

# Place the partitions in a row along the north
foreach {name origin} $lane_origins {
    place_macro -macro_name $name -location $origin -orientation R0
    progress "$name at $origin"
}

# Keep the top's cells in the strip
set row_bottom [tcl::mathfunc::min {*}[lmap {name origin} $lane_origins {lindex $origin 1}]]
create_blockage -region [list [um [$die xMin]] [expr {$row_bottom - $lane_halo}] [um [$die xMax]] [um [$die yMax]]]

# Stand the RAMs in one row on the south edge, pins facing north
# Each place is rounded up to the placement grid, so the gaps come out a
# little wider than delay_gap.
set master [[ord::get_db] findMaster $delay_master]
set ram_width [um [$master getWidth]]
set x $delay_west
foreach wrapper $delay_row {
    set found [lsearch -inline -glob [lmap inst [macros_of $delay_master] {$inst getName}] $wrapper.*]
    if {$found eq ""} {
        fail "no RAM in $wrapper"
    }
    place_macro -macro_name $found -location [list $x $delay_south] -orientation MX
    progress [format "%s at %.2f %.2f MX" $found $x $delay_south]
    set x [expr {0.48 * ceil(($x + $ram_width + $delay_gap) / 0.48)}]
}

# Keep cells out of the halos
block_macro_halos $delay_master $macro_halo
check_macros

# Pins, as lluta_trg has them
set samples {smp_data smp_valid}
place_pin_row west $sample_pin_start $pin_pitch_west $pin_layer_side $samples
place_pin_row east 60.06 $pin_pitch_east $pin_layer_side {math_valid math_data trig_valid trig_hit trig_position}
place_pin_row south 10.08 $pin_pitch_south $pin_layer_south {clk_smp scan_clk scan_mode scan_en scan_in}
set east_end [expr {[um [$die xMax]] - 20.16}]
place_pin_row south 1560.0 $pin_pitch_south $pin_layer_south {clk_ring rst_smp_n rst_ring_n ring_in_valid ring_in_command ring_in_node ring_in_address ring_in_data ring_in_status}
set tail {ring_out_valid ring_out_command ring_out_node ring_out_address ring_out_data ring_out_status scan_out}
place_pin_row south [expr {0.48 * round(($east_end - [count_bits $tail] * $pin_pitch_south) / 0.48)}] $pin_pitch_south $pin_layer_south $tail

# Swap in scan flip-flops before the power grid
source $flow_root/flow/common/scan_swap.tcl
read_constraints

save_stage
