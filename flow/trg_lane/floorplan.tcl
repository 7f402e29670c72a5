# Lane partition floorplan

source $::env(FLOW_ROOT)/flow/common/setup.tcl

# Size the outline
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
make_cell_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Stack the banks against the north edge
# Walking down from the north edge, each unflipped bank starts a pair and
# each mirrored bank closes it across the pin channel.
set master [[ord::get_db] findMaster $bank_master]
set bank_width [um [$master getWidth]]
set bank_height [um [$master getHeight]]
set die [$block getDieArea]
set bank_x [expr {0.48 * round(([um [$die xMax]] - $bank_width) / 2 / 0.48)}]
set top [expr {[um [$die yMax]] - $bank_north_gap}]
foreach {index orientation} $bank_stack {
    set name ""
    foreach inst [macros_of $bank_master] {
        if {[regexp $bank_pattern [$inst getName] -> found] && $found == $index} {
            set name [$inst getName]
        }
    }
    if {$name eq ""} {
        fail "no bank $index"
    }
    set y [expr {0.42 * floor(($top - $bank_height) / 0.42)}]
    place_macro -macro_name $name -location [list $bank_x $y] -orientation $orientation
    progress [format "bank %d at %.2f %.2f %s" $index $bank_x $y $orientation]
    if {$orientation eq "R0"} {
        set top [expr {$y - $bank_pin_channel}]
    } else {
        set top [expr {$y - $bank_pair_gap}]
    }
}

# Keep cells out of the halos
# The pin side keeps only a narrow halo, because the pin channel holds the
# banks' input and read-data registers.
block_macro_halos $bank_master $macro_halo
check_macros

# Place the south pins around clk_smp
# Windows of channel A, bank addresses and the upper threshold lie west of
# the clock, the math values, the spare pins, the lower threshold and the
# windows of channel B east of it.
set south_west {win_a cfg_upper cfg_bank_phase lane_valid lane_hi lane_lo clk_ring rst_ring_n rst_smp_n}
set south_east {scan_en lane_id win_valid cfg_math_mode cfg_bank_carry lane_math lane_spare cfg_spare cfg_lower win_b}
set centre [expr {0.48 * round([um [$die xMax]] / 2 / 0.48)}]
set start [expr {$centre - ([count_bits $south_west] + 1) * $pin_pitch_south}]
place_pin_row south $start $pin_pitch_south $pin_layer_south $south_west
place_pin_row south $centre $pin_pitch_south $pin_layer_south clk_smp
place_pin_row south [expr {$centre + 2 * $pin_pitch_south}] $pin_pitch_south $pin_layer_south $south_east

# Place the ring and scan pins low on the west and east edges
# Each output sits level with its input, so that neighbours join straight
# across the channel.
set ring_in {ring_in_valid ring_in_command ring_in_node ring_in_address ring_in_data ring_in_status scan_in}
set ring_out {ring_out_valid ring_out_command ring_out_node ring_out_address ring_out_data ring_out_status scan_out}
place_pin_row west $pin_side_start $pin_pitch_side $pin_layer_side $ring_in
place_pin_row east $pin_side_start $pin_pitch_side $pin_layer_side $ring_out

# Swap in scan flip-flops
# This must come before the power grid, because the swap fails on IHP once
# the grid is built.
source $flow_root/flow/common/scan_swap.tcl
read_constraints

save_stage
