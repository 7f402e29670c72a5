# Top rehearsal

# Groups spare_61 (gate kinds) and spare_62 (register kinds) stand side by
# side below u_lane1. Every input of both moves off its tie, and every
# output but the AND2's stays unloaded. The nets are outputs within 60 um
# of the groups, with at least 4.5 ns of setup slack at the slow corner and
# at most four loads after the change, taken nearest first from
# make change-candidates-top on release 1.2's top. Net names are those of
# that build.

# Drive u_lane1's cfg_spare[0] low from the AND2 in place of its tie
# Input A stays on its tie, so the output stays low. A spare diode guards
# the net into the partition.
cut u_lane1 cfg_spare[0]
cut spare_61_and2 B
connect spare_61_and2 B net3465
net spare_61_cfg0
connect spare_61_and2 X spare_61_cfg0
connect u_lane1 cfg_spare[0] spare_61_cfg0
connect spare_61_diode0 A spare_61_cfg0

# Gate group
cut spare_61_or2 A
cut spare_61_or2 B
connect spare_61_or2 A net5289
connect spare_61_or2 B net2183

cut spare_61_xor2 A
cut spare_61_xor2 B
connect spare_61_xor2 A net3753
connect spare_61_xor2 B net8827

cut spare_61_xnor2 A
cut spare_61_xnor2 B
connect spare_61_xnor2 A net8747
connect spare_61_xnor2 B net3657

cut spare_61_mux2 A0
cut spare_61_mux2 A1
cut spare_61_mux2 S
connect spare_61_mux2 A0 net3754
connect spare_61_mux2 A1 net4992
connect spare_61_mux2 S net5021

cut spare_61_aoi21 A1
cut spare_61_aoi21 A2
cut spare_61_aoi21 B1
connect spare_61_aoi21 A1 net6797
connect spare_61_aoi21 A2 net6988
connect spare_61_aoi21 B1 net9107

cut spare_61_oai21 A1
cut spare_61_oai21 A2
cut spare_61_oai21 B1
connect spare_61_oai21 A1 net8950
connect spare_61_oai21 A2 net9153
connect spare_61_oai21 B1 net9150

cut spare_61_buf4 A
connect spare_61_buf4 A net2165

cut spare_61_delay A
connect spare_61_delay A net8959

# Register group
# The flip-flop's D takes a clk_smp register, so that no clock crossing
# is added
cut spare_62_dff D
connect spare_62_dff D u_rotator_b.rotated\[22\]

cut spare_62_inv0 A
connect spare_62_inv0 A net3766

cut spare_62_inv1 A
connect spare_62_inv1 A net4845

cut spare_62_nand2 A
cut spare_62_nand2 B
connect spare_62_nand2 A net3546
connect spare_62_nand2 B net3043

cut spare_62_nor2 A
cut spare_62_nor2 B
connect spare_62_nor2 A net3549
connect spare_62_nor2 B net3769

cut spare_62_buf1 A
connect spare_62_buf1 A net3044

# Load u_lane0's lane_spare[0] with the XOR2 of group spare_48, whose
# output stays open, and a spare diode beside the gate
cut spare_48_xor2 B
connect spare_48_xor2 B _00407_
connect spare_48_diode0 A _00407_
