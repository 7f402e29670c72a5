# Stand-alone constraints of one mode and corner

source $::env(FLOW_ROOT)/flow/common/setup.tcl
set views $::env(FLOW_HANDOFF)
set mode [lindex [split [file tail $::env(FLOW_SDC)] .] end-1]

# Read the constraints again against the built tree at this corner
# The port budgets then count from a register near the mean clock arrival.
set ::clock_tree_built 1
read_spef $views/${design}_$corner.spef
read_constraints
set_propagated_clock [get_clocks -filter is_virtual==false *]
read_spef $views/${design}_$corner.spef
set written $results/${design}_$corner.$mode.written.sdc
write_sdc $written

# Early and late arrival of a clock's rising edge at a register
proc clock_arrival {clock pin} {
    with_output_to_variable text { report_arrival -digits 6 [get_pins $pin] }
    set number {(-?[0-9.]+)}
    if {![regexp "\\([string map {. \\.} $clock] \\^\\) r $number:$number" $text -> early late]} {
        fail "no arrival of $clock at $pin"
    }
    list $early $late
}

# Collect the port delays that count from a register
set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] (\[get_ports .+\])$}
set kept {}
set groups {}
set first -1
set file [open $written]
foreach line [split [read $file] "\n"] {
    if {![string match "*-reference_pin*" $line]} {
        lappend kept $line
        continue
    }
    if {![regexp $pattern $line -> command value clock side reference ports]} {
        fail "can't resolve: $line"
    }
    if {$first < 0} {
        set first [llength $kept]
    }
    dict lappend groups [list $command $clock $reference] [list $value $side $ports]
}
close $file

# Resolve each delay against the clock's edge at the port
# An input's -max adds the late arrival and its -min the early one, and an
# output's -max takes off the early arrival and its -min the late one, as the
# timer does with a reference pin. Only the credit for the clock path that
# an output's register shares with the reference register is lost.
set resolved {}
dict for {key delays} $groups {
    lassign $key command clock reference
    lassign [clock_arrival $clock $reference] early late
    set mean [mean_clock_arrival $clock]
    if {$command eq "set_input_delay"} {
        lappend resolved "" "# Inputs on $clock" \
            [format "# The budgets count from the mean %s arrival at its registers, %.4f ns here." $clock $mean] \
            "# Each -max adds the late arrival at $reference," \
            [format "# the register nearest that mean, %.4f ns, and each -min the early one, %.4f ns." $late $early]
    } else {
        lappend resolved "" "# Outputs on $clock" \
            [format "# The budgets count from the mean %s arrival at its registers, %.4f ns here." $clock $mean] \
            "# Each -max takes off the early arrival at $reference," \
            [format "# the register nearest that mean, %.4f ns, and each -min the late one, %.4f ns." $early $late] \
            "# Timed alone, the outputs lose the credit for the clock path that their" \
            "# registers share with that register."
    }
    foreach delay $delays {
        lassign $delay value side ports
        if {$command eq "set_input_delay"} {
            set shift [expr {$side eq "max" ? $late : $early}]
        } else {
            set shift [expr {$side eq "max" ? -$early : -$late}]
        }
        lappend resolved [format "%s %.4f -clock \[get_clocks {%s}\] -%s -add_delay %s" \
            $command [expr {$value + $shift}] $clock $side $ports]
    }
    progress [format "%s on %s: %d delays resolved, mean arrival %.4f ns" $command $clock [llength $delays] $mean]
}
if {$first >= 0} {
    set kept [lreplace $kept $first $first-1 {*}$resolved]
}

# Write the constraints with a title
set out $views/${design}_$corner.$mode.sdc
set file [open $out w]
puts $file "# $design, $mode mode, $corner corner"
puts $file [join $kept "\n"]
close $file
progress "constraints $out"
