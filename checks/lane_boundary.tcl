# Lane clock lag and control input timing as the routed top delivers them, at one corner and mode

source [file join [file dirname [info script]] kit_views.tcl]

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set lane_sdc $::env(LANE_SDC)
set_thread_count $::env(THREADS)
need_files $lane_sdc

# What the lane's constraints assume
# The lane's constraints run in a scratch interpreter in which every timing
# command only records its arguments: the clk_h source latency (the lag window)
# and the smallest minimum input delay of the control ports.
set file [open $lane_sdc]
set text [read $file]
close $file
set scratch [interp create]
$scratch eval {
    set recorded {}
    proc record {args} { lappend ::recorded $args; return {} }
    foreach command {create_clock set_clock_uncertainty set_driving_cell set_load set_timing_derate
        set_case_analysis set_output_delay set_false_path} {
        proc $command {args} { return {} }
    }
    proc get_ports {pattern} { return [list ports $pattern] }
    proc all_inputs {} { return {ports *} }
    proc all_outputs {} { return {ports *} }
    proc get_clocks {pattern} { return [list clocks $pattern] }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc set_clock_latency {args} { record latency {*}$args }
    proc set_input_delay {args} { record input {*}$args }
}
$scratch eval [list set ::SIGNOFF_MODE $mode]
$scratch eval [list set ::SIGNOFF_CORNER $corner]
# The helper file that the constraints source belongs to the sign-off tool; its
# commands are stubbed above.
regsub -all -line {^\s*source\s.*$} $text {} text
if {[catch {$scratch eval $text} message]} {
    check_fail "lane constraints $lane_sdc do not evaluate: $message"
}
set window_early {}
set window_late {}
set control_min {}
foreach entry [$scratch eval {set recorded}] {
    set args [lrange $entry 1 end]
    if {[lindex $entry 0] eq "latency" && [lindex $args end] eq {clocks clk_h}} {
        if {"-early" in $args} { set window_early [lindex $args end-1] }
        if {"-late" in $args} { set window_late [lindex $args end-1] }
    }
    if {[lindex $entry 0] eq "input" && "-min" in $args} {
        set ports [lindex [lindex $args end] 1]
        if {[lsearch -glob $ports ctl_arm] >= 0 || [lsearch -glob $ports rst_h_n] >= 0} {
            set control_min [lindex $args [expr {[lsearch $args -min] + 1}]]
        }
    }
}
interp delete $scratch
if {$window_early eq "" || $window_late eq ""} {
    check_fail "no clk_h source latency in $lane_sdc at $corner $mode"
}
if {$control_min eq ""} {
    check_fail "no minimum input delay for the control ports in $lane_sdc at $corner $mode"
}
puts [format "LANE SDC %s %s: lag window %.1f to %.1f ps, control minimum input delay %.1f ps" \
    $corner $mode $window_early $window_late $control_min]

# Routed top and lanes, flat
foreach file [corner_liberty_files $platform $corner] {
    read_liberty $file
}
link_level marne $::env(TOP_NETLIST) $::env(LANE_NETLIST)
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
read_clean_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_level_parasitics marne $::env(TOP_SPEF) $::env(LANE_SPEF)

# Early and late arrival of the rising edge, or of either edge for data
proc arrival {pin {edges r}} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set early {}
    set late {}
    foreach {match edge low high} [regexp -all -inline {\) ([rf]) (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text] {
        if {$edge in $edges} {
            lappend early $low
            lappend late $high
        }
    }
    if {![llength $early]} {
        check_fail "no arrival at [get_full_name $pin]"
    }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Leaf input pins that a lane port drives inside the lane
proc port_loads {lane port} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/$port]] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
            lappend loads $pin
        }
    }
    if {![llength $loads]} {
        check_fail "$lane/$port drives no cell"
    }
    return $loads
}

# The lanes' clk_s and clk_h part at the trunk, which also clocks the divider's counter
set common [lindex [get_pins -quiet u_crg.u_divider.phase_h*/CLK] 0]
if {$common eq ""} {
    check_fail "no divider counter flop"
}
lassign [arrival $common] common_early common_late

# Mean clk_h arrival at each lane's registers
set register_pins [all_registers -clock_pins -edge_triggered]
foreach lane $lanes {
    set sum($lane) 0.0
    set count($lane) 0
}
foreach pin $register_pins {
    set name [get_full_name $pin]
    set lane [lindex [split $name /] 0]
    if {![info exists count($lane)]} {
        continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\(clk_h \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
        set sum($lane) [expr {$sum($lane) + ($early + $late) / 2.0}]
        incr count($lane)
    }
}

# Reference of the digitizer ports
# The top's port budgets count from the register nearest the mean clk_s arrival of the top's
# own registers, the divider's counter among them, and the digitizer front ends launch
# against it. Beside it stands the mean arrival at the lanes' digitizer input registers.
if {$mode eq "func"} {
    set top_arrivals {}
    foreach pin $register_pins {
        set name [get_full_name [$pin instance]]
        if {[string first / $name] >= 0} {
            continue
        }
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        if {[regexp {\(clk_s \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
            lappend top_arrivals [list $name [expr {($early + $late) / 2.0}]]
        }
    }
    if {![llength $top_arrivals]} {
        check_fail "no clk_s registers at the top"
    }
    set total 0.0
    foreach item $top_arrivals {
        set total [expr {$total + [lindex $item 1]}]
    }
    set top_mean [expr {$total / [llength $top_arrivals]}]
    set nearest [lindex [lsort -real -index 1 [lmap item $top_arrivals {list [lindex $item 0] [expr {abs([lindex $item 1] - $top_mean)}] [lindex $item 1]}]] 0]
    set input_total 0.0
    set input_count 0
    foreach clock_pin [get_pins -quiet {u_lane*/u_input.beat0_*/CLK}] {
        lassign [arrival $clock_pin] early late
        set input_total [expr {$input_total + ($early + $late) / 2.0}]
        incr input_count
    }
    if {$input_count == 0} {
        check_fail "no digitizer input registers"
    }
    puts [format "REFERENCE %s: clk_s at %s %.1f ps (top registers' mean %.1f ps over %d); lanes' digitizer input registers' mean %.1f ps over %d" \
        $corner [lindex $nearest 0] [lindex $nearest 2] $top_mean [llength $top_arrivals] \
        [expr {$input_total / $input_count}] $input_count]
}

set control_ports {ctl_arm ctl_tpl_we ctl_tpl_addr[*] ctl_tpl_data[*] rst_h_n}
set faults {}
set lag_low {}
set lag_high {}
set seen_min {}
foreach lane $lanes {
    # Lag of clk_h behind clk_s at the lane's clock input cells, from the common point
    lassign [arrival [lindex [port_loads $lane clk_s] 0]] s_early s_late
    lassign [arrival [lindex [port_loads $lane clk_h] 0]] h_early h_late
    set low [expr {($h_early - $common_early) - ($s_late - $common_late)}]
    set high [expr {($h_late - $common_late) - ($s_early - $common_early)}]
    lappend lag_low $low
    lappend lag_high $high

    # Earliest control data at the lane's input cells, after the mean clk_h arrival at its registers
    if {$count($lane) == 0} {
        check_fail "no clk_h registers in $lane"
    }
    set mean [expr {$sum($lane) / $count($lane)}]
    set earliest {}
    set earliest_port {}
    foreach port_pattern $control_ports {
        foreach port [get_pins -quiet $lane/$port_pattern] {
            set port_name [lindex [split [get_full_name $port] /] end]
            foreach load [port_loads $lane $port_name] {
                lassign [arrival $load {r f}] early late
                if {$earliest eq "" || $early < $earliest} {
                    set earliest $early
                    set earliest_port $port_name
                }
            }
        }
    }
    if {$earliest eq ""} {
        check_fail "no control ports found on $lane"
    }
    set seen [expr {$earliest - $mean}]
    lappend seen_min $seen
    puts [format "LANE %s %s %-8s lag %6.1f to %6.1f ps  clk_h mean %6.1f ps  earliest control %6.1f ps after it (%s)" \
        $corner $mode $lane $low $high $mean $seen $earliest_port]
    if {$low < $window_early || $high > $window_late} {
        lappend faults [format "%s lag %.1f to %.1f ps outside the lane window %.1f to %.1f ps at %s %s" \
            $lane $low $high $window_early $window_late $corner $mode]
    }
    # The lane's own analysis moves its reference early and its capture late by the lag
    # window, so its minimum input delay stands for that much less in flat timing.
    set needed [expr {$control_min - ($window_late - $window_early)}]
    if {$seen < $needed} {
        lappend faults [format "%s control data %.1f ps after the clk_h mean, under the %.1f ps that the lane's minimum input delay assumes at %s %s" \
            $lane $seen $needed $corner $mode]
    }
}

puts [format "SPREAD %s %s: lag %.1f to %.1f ps, earliest control %.1f ps" $corner $mode \
    [tcl::mathfunc::min {*}$lag_low] [tcl::mathfunc::max {*}$lag_high] [tcl::mathfunc::min {*}$seen_min]]
foreach fault $faults {
    puts "CHECK FAIL: $fault"
}
if {[llength $faults]} {
    exit 1
}
puts "CHECK PASS: lane boundary at $corner $mode"
