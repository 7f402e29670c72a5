# Top level clock trees

# Buffer the input ports that meet logic
# Sign-off asks for a buffer at every port that switches, and the ring's
# inputs went straight into the decoding of ring node 0. Returns the count.
proc buffer_bare_ports {names prefix} {
    set count 0
    foreach name $names {
        set bterm [$::block findBTerm $name]
        set net [$bterm getNet]
        set bare 0
        foreach iterm [$net getITerms] {
            if {![regexp {^sg13g2_(buf|antenna)} [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {!$bare} continue
        lassign [$bterm getFirstPinLocation] ok x y
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name ${prefix}_$count \
            -net_name ${prefix}_net_$count -location [list [um $x] [um $y]]
        incr count
    }
    return $count
}

# Keep the port buffers through the repairs
# The router's own option for it comes from tools/.
if {[info exists ::env(FLOW_TOP_OPT_OPTIONS)]} {
    set_opt_config {*}$::env(FLOW_TOP_OPT_OPTIONS)
}

# Buffer the data inputs
# The clocks get theirs once their trees stand, and the test controls held
# by case analysis never switch.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set data_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && $name ni [concat $clock_ports {scan_mode scan_en}]} {
        lappend data_ports $name
    }
}
set buffered [buffer_bare_ports $data_ports port_buffer]
detailed_placement
progress "$buffered input ports buffered"

# Find the roots behind the clock controllers
# Each controller at the southwest corner ends in a clock multiplexer,
# whose output net is the root of its tree.
set smp_mux [$block findInst u_clock_reset.u_smp_control.u_mux.u_cell]
set smp_root [output_net $smp_mux]
set ring_root [output_net [$block findInst u_clock_reset.u_ring_control.u_mux.u_cell]]
lassign [$smp_mux getLocation] x y
set root_place [list [um $x] [um $y]]
progress "clk_smp root [$smp_root getName] at $root_place, clk_ring root [$ring_root getName]"

# Take the delay-line RAMs off clk_smp
# The tree builder would balance them with the registers. They are hung
# on an early branch once the registers' tree stands.
set ram_clocks [detach_macro_clocks [$smp_root getName] {A_CLK B_CLK}]
progress "[llength $ram_clocks] RAM clock pins detached"

# Build the trees of clk_smp and clk_ring
# The partitions stay on their trees. The builder counts the insertion
# that their timing models give, so their clock pins come out early by
# about the 2 ns that each partition's own tree takes.
progress "clock tree"
set clock_options [expr {[info exists ::env(FLOW_TOP_CLOCK_OPTIONS)] ? $::env(FLOW_TOP_CLOCK_OPTIONS) : ""}]
clock_tree_synthesis -sink_clustering_size 8 {*}$clock_options
set_propagated_clock [all_clocks]

# Buffer each clock port that meets logic
set buffered [buffer_bare_ports $clock_ports clock_port_buffer]
detailed_placement
progress "$buffered clock ports buffered"
estimate_parasitics -placement
set registers [register_clock_pins clk_smp]
set ring_registers [register_clock_pins clk_ring]
progress [format "clk_smp registers at %.3f ns, clk_ring registers at %.3f ns" \
    [mean_arrival $registers] [mean_arrival $ring_registers]]
foreach pin [get_pins u_lane*/clk_smp] {
    progress [format "%s at %.3f ns" [get_full_name $pin] [mean_arrival [list $pin]]]
}

# Hang the RAMs on an early branch from the root
# The RAMs' inputs then meet their hold without buffers, and the read data
# gains the same time.
set ram_offset 1.0
set branch [hang_branch delay_clock $ram_clocks [list [$smp_root getName]] $registers $ram_offset $root_place]
set ram_pins [lmap iterm $ram_clocks { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
progress [format "RAMs at %.3f ns on a branch of %d cells, %.3f ns ahead" \
    [mean_arrival $ram_pins] [llength $branch] [expr {[mean_arrival $registers] - [mean_arrival $ram_pins]}]]

# Legalize the new cells
detailed_placement
estimate_parasitics -placement
set ram_ahead [expr {[mean_arrival $registers] - [mean_arrival $ram_pins]}]
progress [format "after legalizing: registers at %.3f ns, RAMs %.3f ns ahead" [mean_arrival $registers] $ram_ahead]
if {abs($ram_ahead - $ram_offset) > 0.15} {
    fail [format "RAMs %.3f ns ahead of the registers, planned %.1f" $ram_ahead $ram_offset]
}
