# Hand-off netlist and abstract

source $::env(FLOW_ROOT)/flow/common/setup.tcl
set views $::env(FLOW_HANDOFF)
file mkdir $views

# Write the netlist with supply pins for chip-level LVS
write_verilog -include_pwr_gnd $views/$design.pg.v
progress "netlist with supplies $views/$design.pg.v"

# Write a top's abstract
# Every layer that the top uses, its supply layer included, is closed over
# the whole outline except at the pins, as the partition's is.
if {$level ne "trg_lane"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    progress "abstract $views/$design.lef"
}
