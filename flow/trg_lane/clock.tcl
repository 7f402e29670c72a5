# Lane partition clock trees

# Take the banks off clk_smp
# The tree builder would balance them with the registers. They are hung on
# an early branch once the registers' tree stands.
set bank_clocks [detach_macro_clocks clk_smp {A_CLK}]
progress "[llength $bank_clocks] bank clock pins detached"

# Build the trees of clk_smp and clk_ring
# Leaves take at most eight sinks, the kit's fanout limit. The router's
# own options, which bound the skew, come from tools/.
progress "clock tree"
set clock_options [expr {[info exists ::env(FLOW_CLOCK_OPTIONS)] ? $::env(FLOW_CLOCK_OPTIONS) : ""}]
clock_tree_synthesis -sink_clustering_size 8 {*}$clock_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set registers [register_clock_pins clk_smp]
progress [format "registers at %.3f ns from the tree alone" [mean_arrival $registers]]

# Delay the registers to their planned arrival
# The chain stands beside the tree's root, which the builder put near the
# middle of the registers.
set register_arrival 2.0
lassign [port_loads clk_smp] roots chain_place
set chain [pad_clock_pins $roots $registers $register_arrival $chain_place clk_smp_delay]
progress [format "registers at %.3f ns behind %d delay cells" [mean_arrival $registers] [llength $chain]]

# Hang the banks on an early branch
# The banks' read data then has about 2 ns of slack instead of 1, and their
# inputs need no hold cells.
set bank_offset 1.0
set branch [hang_branch bank_clock $bank_clocks [chain_nets clk_smp $chain] $registers $bank_offset $chain_place]
set bank_pins [lmap iterm $bank_clocks { get_pins [[$iterm getInst] getName]/A_CLK }]
progress [format "banks at %.3f ns on a branch of %d cells, %.3f ns ahead" \
    [mean_arrival $bank_pins] [llength $branch] [expr {[mean_arrival $registers] - [mean_arrival $bank_pins]}]]

# Delay clk_ring to the same arrival
# In scan shift the tester's clock enters at both clock pins, and sign-off
# holds every register on a port path near their mean arrival.
set ring_registers [register_clock_pins clk_ring]
lassign [port_loads clk_ring] ring_roots ring_place
set ring_chain [pad_clock_pins $ring_roots $ring_registers [mean_arrival $registers] $ring_place clk_ring_delay]
progress [format "clk_ring registers at %.3f ns behind %d delay cells" [mean_arrival $ring_registers] [llength $ring_chain]]

# Legalize the new cells
detailed_placement
estimate_parasitics -placement
set bank_ahead [expr {[mean_arrival $registers] - [mean_arrival $bank_pins]}]
progress [format "after legalizing: registers at %.3f ns, banks %.3f ns ahead" [mean_arrival $registers] $bank_ahead]
if {abs($bank_ahead - $bank_offset) > 0.15} {
    fail [format "banks %.3f ns ahead of the registers, planned %.1f" $bank_ahead $bank_offset]
}
