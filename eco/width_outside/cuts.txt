# Candidate cuts of width_outside

# In-word compares, min <= w <= max for w = 1 to 6, each one net
fits_1 _03270_ xor2 xnor2 mux2 inv buf1 buf4
fits_2_inverted _03304_ xor2 xnor2 mux2 inv buf1 buf4
fits_3 _03318_ xor2 xnor2 mux2 inv buf1 buf4
fits_4 _03330_ xor2 xnor2 mux2 inv buf1 buf4
fits_5 _03342_ xor2 xnor2 mux2 inv buf1 buf4
fits_6 _03392_ xor2 xnor2 mux2 inv buf1 buf4

# w = 7 has no net of its own: min <= 7 and 7 <= max meet in one NAND3
fits_7_min _03266_ and2 xor2 xnor2 mux2
fits_7_max _03394_ and2 xor2 xnor2 mux2

# Carried compares at the registers' D pins
carried_d_0 _05082_ xor2 xnor2 mux2 inv buf1 buf4
carried_d_1 _05215_ xor2 xnor2 mux2 inv buf1 buf4
carried_d_2 _05330_ xor2 xnor2 mux2 inv buf1 buf4
carried_d_3 _05438_ xor2 xnor2 mux2 inv buf1 buf4
carried_d_4 _05529_ xor2 xnor2 mux2 inv buf1 buf4
carried_d_5 _05632_ xor2 xnor2 mux2 inv buf1 buf4
carried_d_6 _05722_ xor2 xnor2 mux2 inv buf1 buf4
carried_d_7 _05808_ xor2 xnor2 mux2 inv buf1 buf4

# Carried compares at the registers' outputs
carried_q_0 u_edge_qualifier.carried_fits\[0\] xor2 xnor2 mux2
carried_q_1 u_edge_qualifier.carried_fits\[1\] xor2 xnor2 mux2
carried_q_2 u_edge_qualifier.carried_fits\[2\] xor2 xnor2 mux2
carried_q_3 u_edge_qualifier.carried_fits\[3\] xor2 xnor2 mux2
carried_q_4 u_edge_qualifier.carried_fits\[4\] xor2 xnor2 mux2
carried_q_5 u_edge_qualifier.carried_fits\[5\] xor2 xnor2 mux2
carried_q_6 u_edge_qualifier.carried_fits\[6\] xor2 xnor2 mux2
carried_q_7 u_edge_qualifier.carried_fits\[7\] xor2 xnor2 mux2

# MODE[5]: the write term of the MODE clock gate's enable (MODE selected
# and a write), and write data bit 5
mode_write_select _00797_ and2 mux2
mode_write_strobe _00782_ and2 mux2
mode_write_data net2101 mux2

# Read-back: MODE selected, read answered, and the ring node's data bit 5
read_mode_select _00797_ and2 mux2
read_answered _00736_ and2 mux2
read_data_5 _02954_ mux2

# Transfer copy from the transfer register's clock-gate enable
transfer_enable u_config_registers.copy_pending mux2 dff_clk_ring

# Shadow copy: the shadow's load
shadow_load net4116 mux2 dff_clk_smp buf1 buf4 inv
