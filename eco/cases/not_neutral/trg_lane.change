# Deliberate fault: a spare AND2 gates a register's data
# Sign-off's equiv and frozen logic must fail on it (make change-lane
# CHANGE=cases/not_neutral, then signoff run
# signoff/change/trg_lane.rehearsal.toml -D change=cases/not_neutral).
cut spare_03_and2 A
cut spare_03_and2 B
connect spare_03_and2 A net2866
connect spare_03_and2 B u_lane_input.window_b\[6\]
disconnect u_lane_input.window_b\[14\]$_DFF_P_ D
net spare_03_and2_x
connect spare_03_and2 X spare_03_and2_x
connect u_lane_input.window_b\[14\]$_DFF_P_ D spare_03_and2_x
