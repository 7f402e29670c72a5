# width_outside on release 1.2's top

# Net names are those of release 1.2's top as make builds it from the
# committed files. The cuts and their spares follow
# build/lluta_trg/change/width_outside/cuts.rpt (make change-cuts-top
# CHANGE=width_outside).

# MODE[5] register
# Both spare flip-flops of clk_ring stand on the transfer register's gated
# clock, which ticks only when an apply is taken. MODE[5] must take every
# write, so spare_22_dff moves to the free clk_ring leaf of copy_pending,
# and a spare mux loads it on a write of MODE: the AND of _00797_ and
# _00782_, the write term of the MODE clock gate's enable (_00798_), which
# also opens the gate in reset.
disconnect spare_22_dff CLK
connect spare_22_dff CLK clknet_leaf_32__00665_
net width_outside_mode_write
cut spare_05_and2 A
cut spare_05_and2 B
connect spare_05_and2 A _00797_
connect spare_05_and2 B _00782_
connect spare_05_and2 X width_outside_mode_write
net width_outside_mode_next
cut spare_05_mux2 S
cut spare_05_mux2 A0
cut spare_05_mux2 A1
connect spare_05_mux2 S width_outside_mode_write
connect spare_05_mux2 A0 spare_22_q
connect spare_05_mux2 A1 net2101
connect spare_05_mux2 X width_outside_mode_next
cut spare_22_dff D
connect spare_22_dff D width_outside_mode_next

# Read-back of MODE[5]
# The ring node's data bit 5 takes MODE[5] where a read of MODE is
# answered (_00797_ and _00736_), when every other register term is 0.
net width_outside_read_select
net width_outside_read_data
cut spare_38_and2 A
cut spare_38_and2 B
connect spare_38_and2 A _00797_
connect spare_38_and2 B _00736_
connect spare_38_and2 X width_outside_read_select
cut spare_38_mux2 S
cut spare_38_mux2 A0
cut spare_38_mux2 A1
connect spare_38_mux2 S width_outside_read_select
connect spare_38_mux2 A1 spare_22_q
move _02954_ width_outside_read_data
connect spare_38_mux2 A0 _02954_
connect spare_38_mux2 X width_outside_read_data

# Transfer copy
# spare_20_dff stays on the transfer register's gated clock, so it loads
# with the rest of the register. Its reset moves to a tie-high net, since
# the transfer register has no reset.
cut spare_20_dff D
connect spare_20_dff D spare_22_q
disconnect spare_20_dff RESET_B
connect spare_20_dff RESET_B tie_split_net_1429

# Shadow copy on clk_smp, loaded with the shadow and reset with clk_smp
net width_outside_shadow_next
cut spare_32_mux2 S
cut spare_32_mux2 A0
cut spare_32_mux2 A1
connect spare_32_mux2 S net4116
connect spare_32_mux2 A0 spare_40_q
connect spare_32_mux2 A1 spare_20_q
connect spare_32_mux2 X width_outside_shadow_next
cut spare_40_dff D
connect spare_40_dff D width_outside_shadow_next

# width_outside and its inverse
# Each side of the qualifier takes its own buffer of each polarity, and
# each inverted buffer its own inverter.
net width_outside_north
net width_outside_south
net width_outside_inverted
net width_outside_inverted_south
net width_outside_north_inverted
net width_outside_south_inverted
cut spare_52_buf4 A
connect spare_52_buf4 A spare_40_q
connect spare_52_buf4 X width_outside_north
cut spare_23_buf4 A
connect spare_23_buf4 A spare_40_q
connect spare_23_buf4 X width_outside_south
cut spare_40_inv0 A
connect spare_40_inv0 A spare_40_q
connect spare_40_inv0 Y width_outside_inverted
cut spare_53_buf4 A
connect spare_53_buf4 A width_outside_inverted
connect spare_53_buf4 X width_outside_north_inverted
cut spare_40_inv1 A
connect spare_40_inv1 A spare_40_q
connect spare_40_inv1 Y width_outside_inverted_south
cut spare_35_buf4 A
connect spare_35_buf4 A width_outside_inverted_south
connect spare_35_buf4 X width_outside_south_inverted

# In-word compares, on the nearest groups
# The compare's loads move to the spare's output. A mux inverts with its
# select on the compare and its data on both polarities.
net width_outside_fits_1
cut spare_23_xor2 A
cut spare_23_xor2 B
move _03270_ width_outside_fits_1
connect spare_23_xor2 A _03270_
connect spare_23_xor2 B width_outside_south
connect spare_23_xor2 X width_outside_fits_1

net width_outside_fits_3
cut spare_23_mux2 S
cut spare_23_mux2 A0
cut spare_23_mux2 A1
move _03318_ width_outside_fits_3
connect spare_23_mux2 S _03318_
connect spare_23_mux2 A0 width_outside_south
connect spare_23_mux2 A1 width_outside_south_inverted
connect spare_23_mux2 X width_outside_fits_3

# The compare of width 2 stands inverted in the netlist, and inverting it
# again gives the inverse of the new compare, which is what its loads take.
net width_outside_fits_2_inverted
cut spare_53_xor2 A
cut spare_53_xor2 B
move _03304_ width_outside_fits_2_inverted
connect spare_53_xor2 A _03304_
connect spare_53_xor2 B width_outside_north
connect spare_53_xor2 X width_outside_fits_2_inverted

net width_outside_fits_5
cut spare_53_xnor2 A
cut spare_53_xnor2 B
move _03342_ width_outside_fits_5
connect spare_53_xnor2 A _03342_
connect spare_53_xnor2 B width_outside_north_inverted
connect spare_53_xnor2 Y width_outside_fits_5

net width_outside_fits_6
cut spare_53_mux2 S
cut spare_53_mux2 A0
cut spare_53_mux2 A1
move _03392_ width_outside_fits_6
connect spare_53_mux2 S _03392_
connect spare_53_mux2 A0 width_outside_north
connect spare_53_mux2 A1 width_outside_north_inverted
connect spare_53_mux2 X width_outside_fits_6

net width_outside_fits_4
cut spare_52_xor2 A
cut spare_52_xor2 B
move _03330_ width_outside_fits_4
connect spare_52_xor2 A _03330_
connect spare_52_xor2 B width_outside_north
connect spare_52_xor2 X width_outside_fits_4

# Width 7 has no net of its own: min <= 7 and 7 <= max meet in the NAND3
# _10325_. A spare AND2 joins them, and the inverted result drives both
# of the NAND3's inputs.
net width_outside_fits_7_range
net width_outside_fits_7
cut spare_23_and2 A
cut spare_23_and2 B
disconnect _10325_ A
disconnect _10325_ B
connect spare_23_and2 A _03266_
connect spare_23_and2 B _03394_
connect spare_23_and2 X width_outside_fits_7_range
cut spare_23_xnor2 A
cut spare_23_xnor2 B
connect spare_23_xnor2 A width_outside_fits_7_range
connect spare_23_xnor2 B width_outside_south_inverted
connect spare_23_xnor2 Y width_outside_fits_7
connect _10325_ A width_outside_fits_7
connect _10325_ B width_outside_fits_7

# Carried compares, at the registers' outputs
# The scan data input keeps the register's own output.
net width_outside_carried_0
cut spare_52_xnor2 A
cut spare_52_xnor2 B
move u_edge_qualifier.carried_fits\[0\] width_outside_carried_0
connect spare_52_xnor2 A u_edge_qualifier.carried_fits\[0\]
connect spare_52_xnor2 B width_outside_north_inverted
connect spare_52_xnor2 Y width_outside_carried_0

net width_outside_carried_1
cut spare_52_mux2 S
cut spare_52_mux2 A0
cut spare_52_mux2 A1
move u_edge_qualifier.carried_fits\[1\] width_outside_carried_1
connect spare_52_mux2 S u_edge_qualifier.carried_fits\[1\]
connect spare_52_mux2 A0 width_outside_north
connect spare_52_mux2 A1 width_outside_north_inverted
connect spare_52_mux2 X width_outside_carried_1

net width_outside_carried_2
cut spare_35_xor2 A
cut spare_35_xor2 B
move u_edge_qualifier.carried_fits\[2\] width_outside_carried_2
connect spare_35_xor2 A u_edge_qualifier.carried_fits\[2\]
connect spare_35_xor2 B width_outside_south
connect spare_35_xor2 X width_outside_carried_2

net width_outside_carried_3
cut spare_35_xnor2 A
cut spare_35_xnor2 B
move u_edge_qualifier.carried_fits\[3\] width_outside_carried_3
connect spare_35_xnor2 A u_edge_qualifier.carried_fits\[3\]
connect spare_35_xnor2 B width_outside_south_inverted
connect spare_35_xnor2 Y width_outside_carried_3

net width_outside_carried_4
cut spare_35_mux2 S
cut spare_35_mux2 A0
cut spare_35_mux2 A1
move u_edge_qualifier.carried_fits\[4\] width_outside_carried_4
connect spare_35_mux2 S u_edge_qualifier.carried_fits\[4\]
connect spare_35_mux2 A0 width_outside_south
connect spare_35_mux2 A1 width_outside_south_inverted
connect spare_35_mux2 X width_outside_carried_4

net width_outside_carried_5
cut spare_10_xor2 A
cut spare_10_xor2 B
move u_edge_qualifier.carried_fits\[5\] width_outside_carried_5
connect spare_10_xor2 A u_edge_qualifier.carried_fits\[5\]
connect spare_10_xor2 B width_outside_south
connect spare_10_xor2 X width_outside_carried_5

net width_outside_carried_6
cut spare_10_xnor2 A
cut spare_10_xnor2 B
move u_edge_qualifier.carried_fits\[6\] width_outside_carried_6
connect spare_10_xnor2 A u_edge_qualifier.carried_fits\[6\]
connect spare_10_xnor2 B width_outside_south_inverted
connect spare_10_xnor2 Y width_outside_carried_6

net width_outside_carried_7
cut spare_10_mux2 S
cut spare_10_mux2 A0
cut spare_10_mux2 A1
move u_edge_qualifier.carried_fits\[7\] width_outside_carried_7
connect spare_10_mux2 S u_edge_qualifier.carried_fits\[7\]
connect spare_10_mux2 A0 width_outside_south
connect spare_10_mux2 A1 width_outside_south_inverted
connect spare_10_mux2 X width_outside_carried_7
