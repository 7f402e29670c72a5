# Deep-delay top level settings

# The derivative keeps lluta_trg's die, partitions, pins, grid, scan and
# repair settings. Only its delay-line RAMs and their row differ.
source $::env(FLOW_ROOT)/flow/lluta_trg/setup.tcl

set design lluta_trg_deep
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist}

# Delay lines
# The 512-word RAMs are 219.77 um tall, so two of them and a pin channel no
# longer fit below the partitions. All four stand in one row on the south
# edge, mirrored with their pins up, channel A's pair at the west next to
# the sample pins. Their write and read registers fill the band above them.
set delay_master RM_IHPSG13_2P_512x32_c2_bm_bist
unset delay_pairs delay_pin_channel
set delay_row {u_delay_a.u_low u_delay_a.u_high u_delay_b.u_low u_delay_b.u_high}
set delay_west 80.16
set delay_gap 40.32

# The sample pins stay where lluta_trg's facing pairs put them.
set sample_pin_start 143.22
