# Partition rehearsal

# Groups spare_02 (register kinds) and spare_03 (gate kinds) stand side by
# side beside the spare pins. Every input of both moves off its tie, and
# every output stays unloaded. The nets are outputs of registers of
# u_lane_input and of the buffers before the ring output ports, within
# 60 um of the groups, with at least 5.5 ns of setup slack at the slow
# corner and at most three loads after the change, taken nearest first
# from make change-candidates-lane on release 2.0's partition.

# Take the spare input from its port buffer
cut spare_03_buf4 A
connect spare_03_buf4 A port_buffer_out_0

# Register group
# The flip-flop's D takes a clk_smp register, so that no clock crossing
# is added
cut spare_02_dff D
connect spare_02_dff D u_lane_input.bank_carry\[3\]

cut spare_02_inv0 A
connect spare_02_inv0 A net2908

cut spare_02_inv1 A
connect spare_02_inv1 A net2907

cut spare_02_nand2 A
cut spare_02_nand2 B
connect spare_02_nand2 A net2957
connect spare_02_nand2 B net2959

cut spare_02_nor2 A
cut spare_02_nor2 B
connect spare_02_nor2 A net2962
connect spare_02_nor2 B net2958

cut spare_02_buf1 A
connect spare_02_buf1 A net2901

# Gate group
cut spare_03_and2 A
cut spare_03_and2 B
connect spare_03_and2 A u_lane_input.window_b\[21\]
connect spare_03_and2 B u_lane_input.window_b\[15\]

cut spare_03_or2 A
cut spare_03_or2 B
connect spare_03_or2 A u_lane_input.window_b\[26\]
connect spare_03_or2 B u_lane_input.window_b\[9\]

cut spare_03_xor2 A
cut spare_03_xor2 B
connect spare_03_xor2 A u_lane_input.window_b\[18\]
connect spare_03_xor2 B u_lane_input.window_b\[10\]

cut spare_03_xnor2 A
cut spare_03_xnor2 B
connect spare_03_xnor2 A u_lane_input.window_b\[29\]
connect spare_03_xnor2 B u_lane_input.window_b\[14\]

cut spare_03_mux2 A0
cut spare_03_mux2 A1
cut spare_03_mux2 S
connect spare_03_mux2 A0 u_lane_input.window_b\[33\]
connect spare_03_mux2 A1 u_lane_input.window_b\[8\]
connect spare_03_mux2 S u_lane_input.window_b\[32\]

cut spare_03_aoi21 A1
cut spare_03_aoi21 A2
cut spare_03_aoi21 B1
connect spare_03_aoi21 A1 u_lane_input.window_b\[0\]
connect spare_03_aoi21 A2 u_lane_input.window_b\[23\]
connect spare_03_aoi21 B1 u_lane_input.window_b\[19\]

cut spare_03_oai21 A1
cut spare_03_oai21 A2
cut spare_03_oai21 B1
connect spare_03_oai21 A1 u_lane_input.window_b\[16\]
connect spare_03_oai21 A2 u_lane_input.window_b\[20\]
connect spare_03_oai21 B1 u_lane_input.window_b\[37\]

cut spare_03_delay A
connect spare_03_delay A read_window_b\[15\]
