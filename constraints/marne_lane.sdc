# Lane partition constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Mode and corner
set marne_mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set marne_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set marne_mode $::SIGNOFF_MODE }
if {$marne_mode ni {func shift}} { error "marne_lane.sdc: unknown mode $marne_mode" }

set marne_corner SS
if {[info exists ::env(SIGNOFF_CORNER)]} { set marne_corner $::env(SIGNOFF_CORNER) }
if {[info exists ::SIGNOFF_CORNER]} { set marne_corner $::SIGNOFF_CORNER }

# Timing views are written without the input drivers and the clk_h source latency below, which
# the top supplies with its own drivers and its real divider.
set marne_views 0
if {[info exists ::env(TIMING_VIEWS)]} { set marne_views $::env(TIMING_VIEWS) }
if {[info exists ::TIMING_VIEWS]} { set marne_views $::TIMING_VIEWS }

# Grade
# The 1.2 GHz grade and the 1.4 GHz grade share these constraints. Setup uncertainty is 3% of
# each period, rounded up.
set marne_grade 1200
if {[info exists ::env(MARNE_GRADE)]} { set marne_grade $::env(MARNE_GRADE) }
if {[info exists ::MARNE_GRADE]} { set marne_grade $::MARNE_GRADE }
if {$marne_grade ni {1200 1400}} { error "marne_lane.sdc: unknown grade $marne_grade" }

switch $marne_grade {
    1200 { set grade_periods {833.333 1666.667}; set grade_setup {25 50} }
    1400 { set grade_periods {714.286 1428.572}; set grade_setup {21.43 42.86} }
}

if {$marne_mode eq "func"} {
    lassign $grade_periods period_s period_h
    lassign $grade_setup setup_s setup_h
} else {
    set period_s 10000
    set period_h 10000
    set setup_s 300
    set setup_h 300
}

# clk_s
create_clock -name clk_s -period $period_s [get_ports clk_s]
set_clock_uncertainty -setup $setup_s [get_clocks clk_s]
set_clock_uncertainty -hold 10 [get_clocks clk_s]

# clk_h
create_clock -name clk_h -period $period_h [get_ports clk_h]
set_clock_uncertainty -setup $setup_h [get_clocks clk_h]
set_clock_uncertainty -hold 10 [get_clocks clk_h]

# clk_h leaves the divider behind its flop and output cell, and clk_s behind a replica of that
# path, so clk_h may lag or lead clk_s at the lane pins by a few tens of ps. Each window holds
# the lag ranges that flat timing of the routed tops gave over all eight lanes at that corner
# and mode (make check-lane-boundary), early against late arrivals from the trunk's end with
# the derate on both paths: the top trims each lane's lag on estimated wires, and routing
# moved the lags by 2 to 13 ps. Hold repair works at FF, where every ps of the late end costs
# hold cells on the clk_s to clk_h paths, and every ps of width on the ports, so the FF window
# is -33 to 20 ps, 3 and 6 ps outside the lags of a routed release 1.2 top with the lanes
# trimmed to the middle (-29.7 to 14.3 ps).
# The slow corners keep their windows: a lane whose FF lag needs a trim moves 13 ps at SS,
# past a narrower SS window. In shift mode the divider flop is bypassed while the replica
# stays, so clk_h leads by the replica's delay.
#
# The control ports come from the top's boundary registers and reset stages beside the lane.
# Flat timing of the routed top gave their earliest data at FF 7.9 ps after the lane's mean
# clk_h arrival; less 15 ps, every corner assumes data from 10 ps before that mean. The lane's
# own analysis shifts the reference early and the capture late by the window, while the top
# launches these ports on clk_h itself, so the minimum input delay is the window's width less
# those 10 ps.
#
# At the 1.4 GHz grade the FF window is -26 to 30 ps. Routing of the 1.4 GHz top moved the FF
# lags of the lanes in the third column 9 to 10 ps later than their trims saw, to 23.4 and
# 27.2 ps, where no threshold voltage swap of their clock pins' buffers reached, while every
# lane's lag stayed above -22.3 ps. The window keeps about 3 ps outside both ends.
switch -glob -- $marne_grade,$marne_mode,$marne_corner {
    1400,func,FF* - 1400,func,BC* { set lag {-26 30};  set control_min 46 }
    *,func,FF* - *,func,BC*   { set lag {-33 20};  set control_min 43 }
    *,func,TT* - *,func,TC*   { set lag {-39 37};  set control_min 65 }
    *,func,*                { set lag {-47 43};  set control_min 80 }
    *,shift,FF* - *,shift,BC* { set lag {-71 -9};  set control_min 50 }
    *,shift,TT* - *,shift,TC* { set lag {-83 -17}; set control_min 55 }
    *,shift,*               { set lag {-109 -32}; set control_min 65 }
}
if {!$marne_views} {
    set_clock_latency -source -early [lindex $lag 0] [get_clocks clk_h]
    set_clock_latency -source -late [lindex $lag 1] [get_clocks clk_h]
}

# Drivers and loads
if {!$marne_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
if {$marne_mode eq "func"} {
    # scan_en is low outside shift. It reaches only the scan selects and the clock gates' test enables.
    set_case_analysis 0 [get_ports scan_en]
}

# Mean clock arrivals
# Each is taken once here and reused, because after the clock tree every call walks the
# arrival of every register of the clock.
foreach clock {clk_s clk_h} {
    set mean_arrival($clock) [at_mean_arrival $clock]
}

# Digitizer interface
# The lane keeps 10 ps of hold margin at these inputs: flat timing of the routed top read their
# hold 10 ps worse than the top's timing on the lane's view, which meets its own margin without
# buffers of its own on these nets.
set digitizer [get_ports {dig_data[*] dig_valid dig_trig}]
set_input_delay {*}$mean_arrival(clk_s) -min -10 $digitizer
set_input_delay {*}$mean_arrival(clk_s) -max 330 $digitizer

# Control interface
# Registers sit on both sides of every lane port. Of the 1,617 ps that clk_h leaves after
# uncertainty, the top gets 1,000 ps (its clock-to-output and the route from the central
# controller) and the lane 617 ps (port buffer, route to its register, setup). rst_s_n splits
# its 808 ps on clk_s evenly, because its source stage stands beside the lane.
set control [get_ports {ctl_arm ctl_tpl_we ctl_tpl_addr[*] ctl_tpl_data[*] rst_h_n}]
set_input_delay {*}$mean_arrival(clk_h) -min $control_min $control
set_input_delay {*}$mean_arrival(clk_h) -max 1000 $control
set_input_delay {*}$mean_arrival(clk_s) -min 0 [get_ports rst_s_n]
set_input_delay {*}$mean_arrival(clk_s) -max 400 [get_ports rst_s_n]

# Record and estimate interface
# The same split: the lane keeps 617 ps from its register to the pin and the top 1,000 ps to its
# boundary register, which stands beside the lane's inner edge.
# The top's boundary registers sample these ports on clk_h itself, clocked with the lane's
# registers, and the top times their hold on the lane's timing view. The lane's own analysis
# moves the launch early and the reference late by the lag window, so the window's width is
# given back here as the minimum output delay.
set results [get_ports {rec_valid rec_data[*] rec_last rec_bad est_valid est_offset[*] est_flags[*]}]
set_output_delay {*}$mean_arrival(clk_h) -min [expr {[lindex $lag 1] - [lindex $lag 0]}] $results
set_output_delay {*}$mean_arrival(clk_h) -max 1000 $results

# Scan interface
# The layout stitches chains 0 to 2 on clk_h and chain 3 on clk_s, so each chain's ports are
# timed on its own clock. The top times the scan outputs' hold on the lane's view, so the clk_h
# chains get the window's width back as the result ports do. scan_mode is unread in the lane
# and has a delay only so that no input is left without one.
set chain_clocks {clk_h clk_h clk_h clk_s}
set chain_output_min [dict create clk_h [expr {[lindex $lag 1] - [lindex $lag 0]}] clk_s 0]
set_input_delay {*}$mean_arrival(clk_s) -min 0 [get_ports scan_mode]
set_input_delay {*}$mean_arrival(clk_s) -max 3000 [get_ports scan_mode]
for {set chain 0} {$chain < 4} {incr chain} {
    set chain_clock [lindex $chain_clocks $chain]
    set_input_delay {*}$mean_arrival($chain_clock) -min 0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$mean_arrival($chain_clock) -max 3000 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$mean_arrival($chain_clock) -min [dict get $chain_output_min $chain_clock] \
        [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$mean_arrival($chain_clock) -max 3000 [get_ports "scan_out\[$chain\]"]
}
if {$marne_mode eq "shift"} {
    set_input_delay {*}$mean_arrival(clk_s) -min 0 [get_ports scan_en]
    set_input_delay {*}$mean_arrival(clk_s) -max 3000 [get_ports scan_en]
} else {
    # Scan data moves only while scan_en is high, in shift mode, which times these ports.
    set_false_path -from [get_ports {scan_in[*]}]
    # The chain ends carry no functional data; shift mode times them.
    set_false_path -to [get_ports {scan_out[*]}]
}
