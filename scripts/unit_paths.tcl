# Worst setup path into each unit

source $::env(FLOW_ROOT)/flow/common/setup.tcl
set out $::env(UNIT_PATHS_OUT)

# Propagate the clocks once the tree stands
# The port budgets then count from the tree's mean arrival, as after the
# clock stage of the flow.
set source_stage [file tail [file dirname $::env(FLOW_PREVIOUS)]]
if {[scan $source_stage %d] >= 5} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    progress "clocks propagated in $source_stage"
}

# Endpoints by unit and pipeline stage, in the order of the data flow
# Each entry is a label and the cells or pins whose inputs end its paths.
set groups(trg_lane) {
    "lane_input, stage 7"                   {cells u_lane_input.*}
    "bank address compare, stage 7"         {cells g_bank*.u_coef_bank.enable*}
    "bank read register, stage 9"           {cells g_bank*.u_coef_bank.coefficients*}
    "carry register, stage 9"               {cells carry*}
    "interpolator products, stage 10"       {cells u_interpolator_*.product*}
    "interpolator sum and rounding, stage 11" {cells u_interpolator_*.value*}
    "math unit, stage 12"                   {cells g_position*.u_math_unit.*}
    "threshold compare, stage 13"           {cells g_position*.u_threshold_compare.*}
    "south outputs, lane budget"            {ports lane_*}
    "coefficient loader"                    {cells u_coef_loader.*}
    "rst_smp_n into the in-reset flag"      {pins u_in_reset_sync.stage*/RESET_B}
    "ring node"                             {cells u_ring_node.*}
}
set groups(lluta_trg) {
    "smp_input, stage 1"                    {cells u_smp_input.*}
    "delay-line write, stage 2"             {cells {u_delay_a.u_*.u_macro u_delay_b.u_*.u_macro}}
    "delay-line read data, stage 4"         {cells {u_delay_a.read_data* u_delay_b.read_data*}}
    "valid history"                         {cells *u_valid_history.*}
    "rotators, stage 5"                     {cells u_rotator_*}
    "window fan-out, stage 6"               {cells u_window_fanout.*}
    "partition inputs, top budget"          {pins {u_lane*/win_* u_lane*/cfg_*}}
    "hysteresis, stage 14"                  {cells u_hysteresis.*}
    "edge qualifier, stage 15"              {cells u_edge_qualifier.*}
    "trigger locator, stages 16 to 18"      {cells u_trigger_locator.*}
    "math_output, stage 19"                 {cells u_math_output.*}
    "east outputs"                          {ports {math_* trig_*}}
    "configuration shadow"                  {cells u_config_shadow.*}
    "configuration registers"               {cells u_config_registers.*}
    "reset synchronized to the partitions"  {pins u_lane*/rst_smp_n}
}
# The deep-delay top has the same units and stages, and its write data
# runs farthest to the east end of the RAM row
set groups(lluta_trg_deep) [concat $groups(lluta_trg) {
    "write data to the farthest RAM"        {pins u_delay_b.u_high.u_macro/A_DIN*}
}]

# Data and enable inputs of the cells, or the pins and ports themselves
proc endpoints {kind patterns} {
    set found {}
    foreach pattern $patterns {
        switch $kind {
            cells {
                foreach cell [get_cells -quiet $pattern] {
                    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                        set name [get_full_name $pin]
                        if {[regexp {/(CLK|A_CLK|B_CLK|GATE|SCE|SCD|RESET_B)$} $name]} continue
                        lappend found $pin
                    }
                }
            }
            pins { lappend found {*}[get_pins -quiet $pattern] }
            ports { lappend found {*}[get_ports -quiet $pattern] }
        }
    }
    return $found
}

# Time on placed or routed wires
if {[llength [[ord::get_db_block] getNets]] && [catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
}
set file [open $out w]
puts $file "group\tslack\tstartpoint\tendpoint"
foreach {label spec} $groups($level) {
    lassign $spec kind patterns
    set pins [endpoints $kind $patterns]
    if {![llength $pins]} {
        fail "no endpoints for $label"
    }
    set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1]
    if {![llength $paths]} {
        puts $file "$label\t-\t-\t-"
        progress "$label: no timed path"
        continue
    }
    set path [lindex $paths 0]
    foreach other $paths {
        if {[get_property $other slack] < [get_property $path slack]} {
            set path $other
        }
    }
    set slack [format %.3f [get_property $path slack]]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $file "$label\t$slack\t$start\t$end"
    progress "$label: $slack from $start to $end"
}
close $file

# List the level's worst endpoints with their units
# The unit is the instance name's first part, or the port itself.
set worst_out [file rootname $out].worst.tsv
set file [open $worst_out w]
puts $file "slack\tunit\tstartpoint\tendpoint"
# Each clock group gives its own 20, and the worst 20 of all are kept.
set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    fail "no timed path in the level"
}
set paths [lrange [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $paths] 0 19]
foreach path $paths {
    set slack [format %.3f [get_property $path slack]]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set unit [lindex [split $end ./] 0]
    if {[string match _* $unit]} {
        set unit "top glue"
    }
    puts $file "$slack\t$unit\t$start\t$end"
}
close $file
progress "[llength $paths] worst endpoints in $worst_out"
