# Lane partition settings

set design trg_lane
set macro_masters {RM_IHPSG13_1P_256x48_c2_bm_bist}
set block_masters {}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_*}

# Floorplan
# The outline gives 52% utilization of the core by cells and banks.
# The core keeps two rows and eleven sites clear of the edges for the pins.
set die_area {0 0 795.36 1130.22}
set core_area {5.28 7.56 790.08 1122.66}

# Banks
# Two facing pairs stacked against the north edge: in each pair the upper
# bank is unflipped with its pins down and the lower one mirrored with its
# pins up, across one pin channel.
set bank_master RM_IHPSG13_1P_256x48_c2_bm_bist
set bank_pattern {g_bank\\\[(\d)\\\]}
set bank_stack {0 R0 1 MX 2 R0 3 MX}
set bank_north_gap 20.0
set bank_pin_channel 80.0
set bank_pair_gap 40.0

# Halos around each bank, {outer side, pin side, west and east}
set macro_halo {20.0 5.0 20.0}

# Pins
set pin_pitch_south 2.4
set pin_pitch_side 2.52
set pin_layer_south Metal4
set pin_layer_side Metal3
set pin_side_start 30.24

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set supply_pin_layer TopMetal1

# Repairs after routing
# The timer leaves the scan_en tree out of its slews while case analysis
# holds it, but sign-off holds it to the slew limit, so its hold is lifted
# for repair. The hold margins are derived as the top's are.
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
set lockup_master sg13g2_dllrq_1
set scan_chains 8
set scan_exclude {}
set scan_exit_block ""
set scan_order across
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
# A buffer on each port lets a neighbour's output drive one buffer's pin
# across the channel instead of a long wire into the partition.
set port_buffers 1
