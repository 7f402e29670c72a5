# Partition rehearsal

# Buffer cfg_spare[0] at its pin with the nearest spare buffer
cut spare_02_buf1 A
connect spare_02_buf1 A cfg_spare[0]
net spare_02_port0
connect spare_02_buf1 X spare_02_port0

# Move every input of group spare_03 off its ties
# The nets are outputs of the input registers and port buffers within
# 60 um of the group, with at least 2 ns of setup slack at the slow corner
# and one to four loads.
cut spare_03_and2 A
cut spare_03_and2 B
connect spare_03_and2 A u_lane_input.window_b\[6\]
connect spare_03_and2 B u_lane_input.window_b\[5\]

cut spare_03_or2 A
cut spare_03_or2 B
connect spare_03_or2 A u_lane_input.window_b\[1\]
connect spare_03_or2 B u_lane_input.window_b\[0\]

cut spare_03_xor2 A
cut spare_03_xor2 B
connect spare_03_xor2 A u_lane_input.window_b\[3\]
connect spare_03_xor2 B u_lane_input.lower\[15\]

cut spare_03_xnor2 A
cut spare_03_xnor2 B
connect spare_03_xnor2 A u_lane_input.lower\[14\]
connect spare_03_xnor2 B u_lane_input.lower\[12\]

cut spare_03_mux2 A0
cut spare_03_mux2 A1
cut spare_03_mux2 S
connect spare_03_mux2 A0 u_lane_input.lower\[13\]
connect spare_03_mux2 A1 net2871
connect spare_03_mux2 S net2870

cut spare_03_aoi21 A1
cut spare_03_aoi21 A2
cut spare_03_aoi21 B1
connect spare_03_aoi21 A1 net2873
connect spare_03_aoi21 A2 net2869
connect spare_03_aoi21 B1 net2874

cut spare_03_oai21 A1
cut spare_03_oai21 A2
cut spare_03_oai21 B1
connect spare_03_oai21 A1 net2868
connect spare_03_oai21 A2 net2875
connect spare_03_oai21 B1 net2876

cut spare_03_delay A
connect spare_03_delay A net2866

# The port's buffer drives the group's buffer
cut spare_03_buf4 A
connect spare_03_buf4 A spare_02_port0
