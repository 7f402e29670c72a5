# Top rehearsal

# Drive u_lane1's cfg_spare[0] low from the AND2 of group spare_65 in
# place of its tie. Input A stays on its tie, so the output stays low.
cut u_lane1 cfg_spare[0]
cut spare_65_and2 B
connect spare_65_and2 B net8869
net spare_65_cfg0
connect spare_65_and2 X spare_65_cfg0
connect u_lane1 cfg_spare[0] spare_65_cfg0

# Give the net into the partition a spare diode below the pin
connect spare_65_diode0 A spare_65_cfg0

# Move the other inputs of group spare_65 off their ties
# The nets are outputs within 40 um of the group, with at least 3.4 ns of
# setup slack at the slow corner and one to four loads.
cut spare_65_or2 A
cut spare_65_or2 B
connect spare_65_or2 A net3698
connect spare_65_or2 B u_window_fanout.current_b\[19\]

cut spare_65_xor2 A
cut spare_65_xor2 B
connect spare_65_xor2 A net5388
connect spare_65_xor2 B net8047

cut spare_65_xnor2 A
cut spare_65_xnor2 B
connect spare_65_xnor2 A net3479
connect spare_65_xnor2 B net3533

cut spare_65_mux2 A0
cut spare_65_mux2 A1
cut spare_65_mux2 S
connect spare_65_mux2 A0 u_window_fanout.current_b\[26\]
connect spare_65_mux2 A1 net3478
connect spare_65_mux2 S u_window_fanout.current_b\[3\]

cut spare_65_aoi21 A1
cut spare_65_aoi21 A2
cut spare_65_aoi21 B1
connect spare_65_aoi21 A1 net7986
connect spare_65_aoi21 A2 net7630
connect spare_65_aoi21 B1 net7625

cut spare_65_oai21 A1
cut spare_65_oai21 A2
cut spare_65_oai21 B1
connect spare_65_oai21 A1 net8005
connect spare_65_oai21 A2 net7989
connect spare_65_oai21 B1 net7605

cut spare_65_buf4 A
connect spare_65_buf4 A net8295

cut spare_65_delay A
connect spare_65_delay A u_window_fanout.current_b\[0\]

# Load u_lane0's lane_spare[0] with the XOR2 of group spare_50, whose
# output stays open, and a spare diode beside the gate
cut spare_50_xor2 B
connect spare_50_xor2 B _00407_
connect spare_50_diode0 A _00407_
