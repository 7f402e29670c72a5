# Top rehearsal

# Groups spare_61 (gate kinds) and spare_62 (register kinds) stand side by
# side below u_lane1. Every input of both moves off its tie, and every
# output but the AND2's stays unloaded. The nets are outputs within 60 um
# of the groups, with at least 3.5 ns of setup slack at the slow corner and
# at most four loads after the change, taken nearest first from
# make change-candidates-top on release 2.0's top. Net names are those of
# that build.

# Drive u_lane1's cfg_spare[0] low from the AND2 in place of its tie
# Input A stays on its tie, so the output stays low. A spare diode guards
# the net into the partition.
cut u_lane1 cfg_spare[0]
cut spare_61_and2 B
connect spare_61_and2 B net5229
net spare_61_cfg0
connect spare_61_and2 X spare_61_cfg0
connect u_lane1 cfg_spare[0] spare_61_cfg0
connect spare_61_diode0 A spare_61_cfg0

# Gate group
cut spare_61_or2 A
cut spare_61_or2 B
connect spare_61_or2 A net3661
connect spare_61_or2 B net4830

cut spare_61_xor2 A
cut spare_61_xor2 B
connect spare_61_xor2 A net3413
connect spare_61_xor2 B net3659

cut spare_61_xnor2 A
cut spare_61_xnor2 B
connect spare_61_xnor2 A net3662
connect spare_61_xnor2 B u_window_fanout.current_b\[21\]

cut spare_61_mux2 A0
cut spare_61_mux2 A1
cut spare_61_mux2 S
connect spare_61_mux2 A0 net8114
connect spare_61_mux2 A1 net3666
connect spare_61_mux2 S net7498

cut spare_61_aoi21 A1
cut spare_61_aoi21 A2
cut spare_61_aoi21 B1
connect spare_61_aoi21 A1 net4763
connect spare_61_aoi21 A2 net3358
connect spare_61_aoi21 B1 net3626

cut spare_61_oai21 A1
cut spare_61_oai21 A2
cut spare_61_oai21 B1
connect spare_61_oai21 A1 net7500
connect spare_61_oai21 A2 net3360
connect spare_61_oai21 B1 net3430

cut spare_61_buf4 A
connect spare_61_buf4 A u_window_fanout.current_b\[0\]

cut spare_61_delay A
connect spare_61_delay A u_rotator_b.rotated\[25\]

# Register group
# The flip-flop's D takes a clk_smp register, so that no clock crossing
# is added
cut spare_62_dff D
connect spare_62_dff D u_rotator_b.rotated\[30\]

cut spare_62_inv0 A
connect spare_62_inv0 A net3675

cut spare_62_inv1 A
connect spare_62_inv1 A net3670

cut spare_62_nand2 A
cut spare_62_nand2 B
connect spare_62_nand2 A net3380
connect spare_62_nand2 B net3678

cut spare_62_nor2 A
cut spare_62_nor2 B
connect spare_62_nor2 A net6485
connect spare_62_nor2 B net3416

cut spare_62_buf1 A
connect spare_62_buf1 A net3667

# Load u_lane0's lane_spare[0] with the XOR2 of group spare_48, whose
# output stays open, and a spare diode beside the gate
cut spare_48_xor2 B
connect spare_48_xor2 B _00407_
connect spare_48_diode0 A _00407_
