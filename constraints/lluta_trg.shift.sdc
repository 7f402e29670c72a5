# Top level, scan shift

# Port delays count from the mean clock arrival once clock_tree_built is 1,
# so read this file again after the clock tree is built.
source /opt/signoff/sdc.tcl

# Sample clock period at 150 MHz, rounded down. The deep-delay top sets
# its own period before it reads this file.
if {![info exists smp_period]} {
    set smp_period 6.666
}

# Clocks
# Case analysis below selects scan_clk at the clock multiplexers, so it
# clocks every register on a chain, the partitions included. clk_smp and
# clk_ring still clock the clock controllers' own registers, which run on
# the free functional clock.
create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Variation on cells and wires
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan shift on
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Every port on scan_clk
# The tester drives and strobes every pin on scan_clk in shift, the resets
# included, and keeps 10 ns of the 40 ns period at each side.
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 10.0 $data_inputs
set_input_delay {*}$scan_clock -min 0.0 $data_inputs
set_output_delay {*}$scan_clock -max 10.0 [all_outputs]
set_output_delay {*}$scan_clock -min 0.0 [all_outputs]

# Capture select into the clock controllers
# scan_in[7] also reaches a two-stage synchronizer on each free functional
# clock, whose output the controller ignores while scan_en is high. Cut the
# first stages in shift with case analysis on their data pins, and let the
# chain keep the tester's budget on scan_in[7].
set_case_analysis 0 [get_pins u_clock_reset.*.u_select_sync.stage1*/D]

# Scan flip-flops' data pins
# Follow scan_en through buffers and inverters, counting inversions, to the
# scan enables of the mux-scan flip-flops. Before the flip-flops are swapped
# for scan ones the walk finds none.
set scan_flops {}
set loads [list [get_fanout -from [get_ports scan_en] -pin_levels 1 -flat -trace_arcs all] {}]
set seen {}
while {[llength [concat {*}$loads]]} {
    set drivers {{} {}}
    foreach inverted {0 1} pins $loads {
        foreach pin $pins {
            set name [get_full_name $pin]
            if {[dict exists $seen $name] || [get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
            dict set seen $name 1
            set cell [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -quiet -of_objects $cell]
            if {![llength $lib_cell]} continue
            if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                set parity [expr {$inverted ^ [get_property $lib_cell is_inverter]}]
                lset drivers $parity [concat [lindex $drivers $parity] [get_pins -of_objects $cell -filter "direction == output"]]
            } elseif {!$inverted && [get_property $pin lib_pin_name] eq "SCE"
                      && [llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SCD"]]} {
                lappend scan_flops $cell
            }
        }
    }
    set loads {}
    foreach pins $drivers {
        if {[llength $pins]} {
            set pins [get_fanout -from $pins -pin_levels 1 -flat -trace_arcs all]
        }
        lappend loads $pins
    }
}
if {[llength $scan_flops]} {
    # SCE is high on every flip-flop found, so its D pin captures nothing in
    # shift. Capture is timed in func, and the launch comes at least eight
    # functional cycles after the last shift edge.
    set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}
