# Flow setup

set flow_root $::env(FLOW_ROOT)
set level $::env(FLOW_LEVEL)
set stage $::env(FLOW_STAGE)
set results $::env(FLOW_RESULTS)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

source $flow_root/flow/common/procs.tcl
source $flow_root/flow/$level/setup.tcl
file mkdir $results/reports

# Corner libraries
# The stages time at the slow corner. The partition's views are written once
# for each corner, each in a session of its own.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set cell_corners {
    slow sg13g2_stdcell_slow_1p08V_125C
    fast sg13g2_stdcell_fast_1p32V_m40C
    typ  sg13g2_stdcell_typ_1p20V_25C
}
set sram_corners {
    slow slow_1p08V_125C
    fast fast_1p32V_m55C
    typ  typ_1p20V_25C
}
read_liberty $platform_dir/lib/[dict get $cell_corners $corner].lib
foreach macro $macro_masters {
    read_liberty $sram_dir/lib/${macro}_[dict get $sram_corners $corner].lib
}
foreach block $block_masters {
    read_liberty $flow_root/build/$block/$block_views/${block}_$corner.lib
}

# Scan twin of each flip-flop
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Design
# A stage starts from the database of the stage before it. Only the
# floorplan reads the netlist, with the technology and the macros' LEF.
if {[info exists ::env(FLOW_PREVIOUS)]} {
    progress "reading $::env(FLOW_PREVIOUS)"
    read_db $::env(FLOW_PREVIOUS)
} else {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach macro $macro_masters {
        read_lef $sram_dir/lef/$macro.lef
    }
    foreach block $block_masters {
        read_lef $flow_root/build/$block/$block_views/$block.lef
    }
    progress "reading $::env(FLOW_NETLIST)"
    read_verilog $::env(FLOW_NETLIST)
    link_design $design
}
set block [ord::get_db_block]

# Constraints and wire values
# The floorplan reads its constraints once the scan flip-flops are in.
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
if {[info exists ::env(FLOW_PREVIOUS)]} {
    read_constraints
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
}
