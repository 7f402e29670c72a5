# Scan flip-flop swap

set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flip-flop
# The new cell takes every net of the old one and its name. Until the chains
# are stitched its scan input shares the data input's net.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[regexp $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        incr kept
        continue
    }
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master]] scan_swap_$swapped]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect [[$inst findITerm D] getNet]
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
progress "swapped $swapped flip-flops for scan flip-flops, kept $kept"
