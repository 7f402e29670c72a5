# Lane partition, functional mode

# Port delays count from the mean clock arrival once clock_tree_built is 1,
# so read this file again after the clock tree is built.
source /opt/signoff/sdc.tcl

# Sample clock period at 150 MHz, rounded down
set smp_period 6.666

# Clocks
create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]

# The tester clock has no source in this mode. It is declared so that both
# modes know the same three clocks.
create_clock -name scan_clk -period 40.0

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Variation on cells and wires
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Set sdc_without_drivers to 1 when writing timing views, which would
# otherwise count the driving cells into every arc.
set clock_ports [get_ports {clk_smp clk_ring}]
set data_inputs [delete_from_list [all_inputs] [concat $clock_ports [get_ports scan_en]]]
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# South pins on clk_smp
# The top launches windows and settings from the window fan-out registers at
# the centre of the south strip, up to 1.5 mm from the pin, so it keeps 4.5 ns
# of the period and the lane 1.941 ns after uncertainty. The flags and math
# values are registers at the pins and feed the hysteresis prefix in the top,
# so the top keeps 5.5 ns and the lane 0.941 ns. The top's clock-to-output is
# the whole hold budget at the inputs.
set south_inputs [get_ports {win_* cfg_*}]
set smp_clock [at_mean_arrival clk_smp]
set_input_delay {*}$smp_clock -max 4.5 $south_inputs
set_input_delay {*}$smp_clock -min 0.1 $south_inputs

# The synchronized sample reset leaves the top's reset synchronizer at the
# west end of the strip and reaches all four partitions. Its one-period
# bound into the in-reset flag below counts from the mean clock arrival
# here, so the top keeps 3.8 ns and the lane's path with its recovery time
# has the rest.
set_input_delay {*}$smp_clock -max 3.8 [get_ports rst_smp_n]
set_input_delay {*}$smp_clock -min 0.1 [get_ports rst_smp_n]
set south_outputs [get_ports {lane_valid lane_math* lane_hi* lane_lo* lane_spare*}]
set_output_delay {*}$smp_clock -max 5.5 $south_outputs
set_output_delay {*}$smp_clock -min 0.0 $south_outputs

# Ring and lane position on clk_ring
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_* lane_id* rst_ring_n}]
set_input_delay {*}$ring_clock -max 20.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out_*]

# Scan ports
# The chains carry no data in this mode, but scan_in still reaches the scan
# inputs of the first flip-flops. Bound both ends to one sample period with no
# hold check. The chains are stitched in the flow, and only then do the ports
# have paths.
if {[llength [get_fanout -from [get_ports scan_in*] -endpoints_only]]} {
    set_max_delay $smp_period -ignore_clock_latency -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
    set_max_delay $smp_period -ignore_clock_latency -to [get_ports scan_out*]
    set_false_path -hold -to [get_ports scan_out*]
}

# Crossings between clk_smp and clk_ring
# The coefficient request enters a two-stage synchronizer on clk_smp. Bound
# it to one sample period so that the synchronizer gets its full settling
# time, and drop hold because the edges are unrelated.
set request_from [get_cells u_coef_request.request*]
set request_to [get_cells u_coef_loader.u_request_sync.stage1*]
set_max_delay $smp_period -ignore_clock_latency -from $request_from -to $request_to
set_false_path -hold -from $request_from -to $request_to

# The held bank, entry and data are stable while the synchronized request is
# high, so they are read on clk_smp without synchronizers. Bound them to one
# sample period so that they settle before the request arrives.
set held [get_cells {u_coef_request.hold_bank* u_coef_request.hold_entry* u_coef_request.hold_data*}]
set_max_delay $smp_period -ignore_clock_latency -from $held -to [get_clocks clk_smp]
set_false_path -hold -from $held -to [get_clocks clk_smp]

# The acknowledge returns through a two-stage synchronizer on clk_ring.
set acknowledge_from [get_cells u_coef_loader.acknowledge*]
set acknowledge_to [get_cells u_coef_request.u_acknowledge_sync.stage1*]
set_max_delay $smp_period -ignore_clock_latency -from $acknowledge_from -to $acknowledge_to
set_false_path -hold -from $acknowledge_from -to $acknowledge_to

# The sample side's reset sets the in-reset flag at once through the
# asynchronous clear of a reset synchronizer on clk_ring.
set in_reset_sync [get_cells u_in_reset_sync.stage*]
set_max_delay $smp_period -ignore_clock_latency -from [get_ports rst_smp_n] -to $in_reset_sync
set_false_path -hold -from [get_ports rst_smp_n] -to $in_reset_sync
