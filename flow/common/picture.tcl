# Layout picture

set flow_root $::env(FLOW_ROOT)
set level $::env(FLOW_LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source $flow_root/flow/$level/setup.tcl

# Read the views and the placed DEF
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
    read_lef $sram_dir/lef/$macro.lef
}
foreach block $block_masters {
    read_lef $flow_root/build/$block/views/$block.lef
}
read_def $::env(FLOW_DEF)

# Draw the whole die
puts "picture: $::env(FLOW_PICTURE)"
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]
save_image -area $area -width 1600 $::env(FLOW_PICTURE)
