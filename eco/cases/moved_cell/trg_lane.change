# Deliberate fault: a valid change, run with a moved cell
# The stage must stop at its check of the base's cells
# (make change-lane CHANGE=cases/moved_cell CHANGE_FAULT=spare_03_and2).
cut spare_03_and2 A
connect spare_03_and2 A u_lane_input.window_b\[6\]
