# Apply crossing of width_outside

# The spare transfer copy of MODE[5] has no synchronizer, like the transfer
# register. It holds still while the synchronized request is high, and
# the shadow copy reads it only then. Bound it to one sample period so that
# it settles first.
set transfer_outside [get_cells spare_20_dff]
set_max_delay 7.5 -ignore_clock_latency -from $transfer_outside -to [get_clocks clk_smp]
set_false_path -hold -from $transfer_outside -to [get_clocks clk_smp]
