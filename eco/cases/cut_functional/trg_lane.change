# Deliberate fault: cuts a register's data pin, which no tie drives
# The stage must stop at the cut (make change-lane CHANGE=cases/cut_functional).
cut u_lane_input.window_b\[14\]$_DFF_P_ D
connect u_lane_input.window_b\[14\]$_DFF_P_ D spare_03_low0
