# Partition rehearsal

# Groups spare_02 (register kinds) and spare_03 (gate kinds) stand side by
# side beside the spare pins. Every input of both moves off its tie, and
# every output stays unloaded. The nets are outputs of the input registers
# and port buffers within 60 um of the groups, with at least 4 ns of setup
# slack at the slow corner and at most five loads after the change.

# Take the spare input from its port buffer
cut spare_03_buf4 A
connect spare_03_buf4 A port_buffer_out_0

# Register group
# The flip-flop's D takes a clk_smp register, so that no clock crossing
# is added
cut spare_02_dff D
connect spare_02_dff D u_lane_input.window_b\[0\]

cut spare_02_inv0 A
connect spare_02_inv0 A net2983

cut spare_02_inv1 A
connect spare_02_inv1 A net2982

cut spare_02_nand2 A
cut spare_02_nand2 B
connect spare_02_nand2 A net2980
connect spare_02_nand2 B net3041

cut spare_02_nor2 A
cut spare_02_nor2 B
connect spare_02_nor2 A net2981
connect spare_02_nor2 B net2991

cut spare_02_buf1 A
connect spare_02_buf1 A net2992

# Gate group
cut spare_03_and2 A
cut spare_03_and2 B
connect spare_03_and2 A u_lane_input.lower\[15\]
connect spare_03_and2 B u_lane_input.lower\[14\]

cut spare_03_or2 A
cut spare_03_or2 B
connect spare_03_or2 A u_lane_input.lower\[13\]
connect spare_03_or2 B u_lane_input.lower\[12\]

cut spare_03_xor2 A
cut spare_03_xor2 B
connect spare_03_xor2 A u_lane_input.lower\[11\]
connect spare_03_xor2 B u_lane_input.lower\[10\]

cut spare_03_xnor2 A
cut spare_03_xnor2 B
connect spare_03_xnor2 A u_lane_input.lower\[9\]
connect spare_03_xnor2 B u_lane_input.lower\[8\]

cut spare_03_mux2 A0
cut spare_03_mux2 A1
cut spare_03_mux2 S
connect spare_03_mux2 A0 u_lane_input.lower\[7\]
connect spare_03_mux2 A1 u_lane_input.lower\[6\]
connect spare_03_mux2 S u_lane_input.lower\[5\]

cut spare_03_aoi21 A1
cut spare_03_aoi21 A2
cut spare_03_aoi21 B1
connect spare_03_aoi21 A1 u_lane_input.lower\[4\]
connect spare_03_aoi21 A2 u_lane_input.lower\[3\]
connect spare_03_aoi21 B1 u_lane_input.lower\[2\]

cut spare_03_oai21 A1
cut spare_03_oai21 A2
cut spare_03_oai21 B1
connect spare_03_oai21 A1 u_lane_input.lower\[1\]
connect spare_03_oai21 A2 u_lane_input.lower\[0\]
connect spare_03_oai21 B1 read_window_b\[42\]

cut spare_03_delay A
connect spare_03_delay A net3046
