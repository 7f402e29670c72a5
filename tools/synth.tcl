# Synthesis of one level
#
# gatesyn tools/synth.tcl TOP OUT SDC BOXES THREADS FILE..
# BOXES lists modules kept as instances; a Liberty file among the words
# after them gives such a module its timing.

lassign $argv top out sdc boxes threads
set words [lrange $argv 5 end]
set sources [lsearch -all -inline -not -glob $words *.lib]
set views [lsearch -all -inline -glob $words *.lib]
puts "synthesis: $top from [llength $sources] files into $out"

set libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $threads

# Read the slow corner, macros last
read_liberty $libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $libs/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $libs/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $libs/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
foreach view $views {
    read_liberty $view
}

# Read the technology so that wires come from its layers
read_lef -tech $libs/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $libs/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Leave scan, latches, three-state, fill and clock gates to the flow
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_fill* sg13g2_decap*
    sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Read the design
set blackboxes {}
foreach box $boxes {
    lappend blackboxes -blackbox $box
}
read_rtl -top $top {*}$blackboxes -ignore_assertions {*}$sources

# Keep every register under its source name, values and complements apart,
# so that the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc

# Keep the clock gates and clock multiplexers of the wrappers, which the
# constraints name by their pins
set clock_cells [get_cells -quiet -hierarchical *u_cell]
puts "synthesis: [llength $clock_cells] clock gates and multiplexers kept"
if {[llength $clock_cells]} {
    set_dont_touch $clock_cells
}

# Build, with the stages for equivalence
file delete -force $out/stages
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv

# Write the reference for equivalence
write_reference -findings $out/ref.findings $out/ref.v
puts "synthesis: done"
