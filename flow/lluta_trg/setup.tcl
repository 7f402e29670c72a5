# Top level settings

set design lluta_trg
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist}
set block_masters {trg_lane}

# The partitions are read from their routed hand-off views
set block_views final/views
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_*}

# Floorplan
# The die is twice as wide as it is tall. Four partitions fill the north
# with channels and end gutters of 20.16 um, and the strip below them holds
# the top's own logic and the delay lines.
set die_area {0 0 3282.24 1641.36}
set core_area {5.28 7.56 3276.96 1633.80}
set lane_master trg_lane
set lane_origins {
    u_lane0 {20.16 490.98}
    u_lane1 {835.68 490.98}
    u_lane2 {1651.20 490.98}
    u_lane3 {2466.72 490.98}
}

# Keep the top's cells out of the partitions' row and a band below it
set lane_halo 10.08

# Delay lines
# Each channel's pair stands on the south edge, the lower RAM mirrored with
# its pins up and the upper one unflipped with its pins down, facing one pin
# channel. Channel A is the western pair.
set delay_master RM_IHPSG13_2P_256x32_c2_bm_bist
set delay_pairs {
    80.16 {u_delay_a.u_low u_delay_a.u_high}
    823.20 {u_delay_b.u_low u_delay_b.u_high}
}
set delay_south 20.16
set delay_pin_channel 80.0

# Halos around each RAM, {outer side, pin side, west and east}
set macro_halo {20.0 5.0 20.0}

# Pins
set pin_pitch_south 2.4
set pin_pitch_east 2.52
set pin_pitch_west 0.84
set pin_layer_south Metal4
set pin_layer_side Metal3

# Routing
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set supply_pin_layer TopMetal2

# Repairs after routing
# On OpenROAD's extraction, as sign-off's, with the port delays counted
# from the extracted clock arrivals, the flow's fast hold slack came out at
# most 0.001 ns above sign-off's over sign-off's 300 worst endpoints of each
# mode at both levels (make report-hold-gap). Global routing read up to
# 0.02 ns more than the extracted wires, which the ECO makes up. As in the
# partition, scan_en's hold is lifted for repair, because sign-off holds
# its tree to the slew limit: with the spare flip-flops on it, seven SCE
# pins beside the ring node reached 1.30 ns against 1.0 ns.
set lifted_ports scan_en
set route_hold_margin 0.03
set eco_hold_margin 0.02

# Power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set bank_strap_width 1.8
set bank_strap_pitch 10.0

# Scan
# The clock controllers' own registers run on the free functional clock and
# stay off the chains.
set lockup_master sg13g2_dllrq_1
set scan_chains 8
set scan_exclude {^u_clock_reset\.u_(smp|ring)_control\.}
set scan_exit_block u_lane0
set scan_order return
set sync_first_stage {(_sync|_reset)\.stage1\$}

# Placement
set place_density 0.60

# Spare cells
# A group's middle lies within spare_reach um of every placed cell, which
# leaves 15 um of the 200 um reach for the group's width and legalizing.
# The register groups nearest the ring's flip-flops take clk_ring.
set spare_reach 185
set spare_ring_groups 2

# Ties
# The clock stage gives every tied pin a tie of its own. The ECO then lets
# up to tie_loads loads within a square of tie_reach um share one, which
# keeps the fanout limit of 8 (1 gives every load its own tie).
set tie_loads 8
set tie_reach 40.0

# Port buffers
# The clock stage buffers the top's bare input ports instead.
set port_buffers 0
