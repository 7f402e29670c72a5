# Top level, functional mode

# Port delays count from the mean clock arrival once clock_tree_built is 1,
# so read this file again after the clock tree is built.
source /opt/signoff/sdc.tcl

# Sample clock period at 150 MHz, rounded down. The deep-delay top sets
# its own period before it reads this file.
if {![info exists smp_period]} {
    set smp_period 6.666
}

# Clocks
# clk_smp and clk_ring pass the clock gate and multiplexer of their clock
# controller in clock_reset. Case analysis below opens the gate and selects
# the functional clock, so both clocks reach their registers through these
# cells and need no generated clocks. scan_clk stops at the multiplexers.
create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Variation on cells and wires
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold the test controls off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Set sdc_without_drivers to 1 when writing timing views, which would
# otherwise count the driving cells into every arc.
set clock_ports [get_ports {clk_smp clk_ring scan_clk}]
set data_inputs [delete_from_list [all_inputs] [concat $clock_ports [get_ports {scan_mode scan_en}]]]
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Sample bus and math waveform on clk_smp
set smp_clock [at_mean_arrival clk_smp]
set_input_delay {*}$smp_clock -max 3.4 [get_ports {smp_data* smp_valid}]
set_input_delay {*}$smp_clock -min 0.4 [get_ports {smp_data* smp_valid}]
set_output_delay {*}$smp_clock -max 3.0 [get_ports {math_* trig_*}]
set_output_delay {*}$smp_clock -min -0.3 [get_ports {math_* trig_*}]

# Configuration ring on clk_ring
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max 20.0 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out_*]

# Asynchronous resets
# Both resets assert at once and are released through reset synchronizers,
# rst_smp_n also into the in-reset flag of ring node 0 on clk_ring. Bound
# them to one sample period so that the release settles before the first
# stage samples, and drop hold, which has no edge to refer to.
set_max_delay $smp_period -ignore_clock_latency -from [get_ports {rst_smp_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_smp_n rst_ring_n}]

# The synchronized clk_smp reset also sets each partition's in-reset flag,
# which two clk_ring registers release inside the partition, so its path
# from the last synchronizer stage to the partitions' rst_smp_n is a
# crossing into clk_ring. Bound it like the other crossings, and drop hold
# because the edges are unrelated.
set smp_reset [get_cells u_clock_reset.u_smp_reset.stage2*]
set_max_delay $smp_period -ignore_clock_latency -from $smp_reset -to [get_clocks clk_ring]
set_false_path -hold -from $smp_reset -to [get_clocks clk_ring]

# Scan ports
# scan_in[7] selects the capture domain and is held by the tester while the
# clock controllers sample it. The other bits and scan_out only reach the
# chains, which carry no data in this mode. Bound all to one sample period
# with no hold check.
set_max_delay $smp_period -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay $smp_period -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Crossings between clk_smp and clk_ring
# The apply request enters a two-stage synchronizer on clk_smp. Bound it to
# one sample period so that the synchronizer gets its full settling time,
# and drop hold because the edges are unrelated.
set request_from [get_cells u_config_registers.request*]
set request_to [get_cells u_config_shadow.u_request_sync.stage1*]
set_max_delay $smp_period -ignore_clock_latency -from $request_from -to $request_to
set_false_path -hold -from $request_from -to $request_to

# The transfer register has no synchronizer. It holds still while the
# synchronized request is high, and the shadow and the blanking count read
# it only then. Bound it to one sample period so that it settles first.
set transfer [get_cells u_config_registers.transfer*]
set_max_delay $smp_period -ignore_clock_latency -from $transfer -to [get_clocks clk_smp]
set_false_path -hold -from $transfer -to [get_clocks clk_smp]

# The acknowledge returns through a two-stage synchronizer on clk_ring.
set acknowledge_from [get_cells u_config_shadow.acknowledge*]
set acknowledge_to [get_cells u_config_registers.u_acknowledge_sync.stage1*]
set_max_delay $smp_period -ignore_clock_latency -from $acknowledge_from -to $acknowledge_to
set_false_path -hold -from $acknowledge_from -to $acknowledge_to

# The loaded flag is read on clk_ring through a two-stage synchronizer.
set loaded_from [get_cells u_config_shadow.loaded*]
set loaded_to [get_cells u_config_registers.u_loaded_sync.stage1*]
set_max_delay $smp_period -ignore_clock_latency -from $loaded_from -to $loaded_to
set_false_path -hold -from $loaded_from -to $loaded_to
