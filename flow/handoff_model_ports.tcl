# Port slacks of the top's timing view, against those of flat timing at the same corner and mode

source [file join [file dirname [info script]] .. checks kit_views.tcl]
source [file join [file dirname [info script]] handoff_tables.tcl]

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set tolerance $::env(TOLERANCE_PS)
set pessimism $::env(PESSIMISM_PS)
set work $::env(WORK)
need_files $::env(LIBERTY) $::env(FLAT_PORTS) $::env(TOP_NETLIST)
set_thread_count $::env(THREADS)

# Flat results
set file [open $::env(FLAT_PORTS)]
set flat_rows [split [string trim [read $file]] "\n"]
close $file
set uncertainty {}
set periods {}
set derates {}
set rows {}
foreach row $flat_rows {
    switch -- [lindex $row 0] {
        uncertainty { dict set uncertainty [lindex $row 1] [lindex $row 2] [lindex $row 3] }
        period { dict set periods [lindex $row 1] [lindex $row 2] }
        driver { set driver [lindex $row 1] }
        derate { lappend derates [lindex $row 1] [lindex $row 2] }
        port { lappend rows [lrange $row 1 end] }
        default { check_fail "unread line in $::env(FLAT_PORTS): $row" }
    }
}
if {![llength $rows]} {
    check_fail "no port rows in $::env(FLAT_PORTS)"
}

# One instance of the view
# The wrapper's ports are the top's, taken from the header of its netlist.
set wrapper [view_wrapper $::env(TOP_NETLIST) marne_view_check]
if {$wrapper eq ""} {
    check_fail "no module marne in $::env(TOP_NETLIST)"
}
set file [open $work/marne_view_check.v w]
puts $file $wrapper
close $file

foreach file [corner_liberty_files $::env(PLATFORM_DIR) $corner] {
    read_liberty $file
}
read_liberty $::env(LIBERTY)
read_verilog $work/marne_view_check.v
link_design marne_view_check

# Boundary of the flat run
# The view's arcs hold its clock tree, so its clocks are propagated, as they
# would be at the chip, with no tree ahead of its pins. The inputs get the
# flat run's driving cell, and its delay arcs the flat run's derates, as any
# cell at the chip does; its check arcs already hold the block's own. Each port
# is timed on the pin clock that its flat clock comes from, over as many cycles
# as the flat clock's period, and gets the flat external arrival or required
# time, with the flat capture clock's uncertainty folded in.
create_clock -name clk_s -period [dict get $periods clk_s] [get_ports clk_s]
create_clock -name pclk -period [dict get $periods pclk] [get_ports pclk]
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]
set_driving_cell -lib_cell $driver -pin Y [all_inputs]
foreach {side factor} $derates {
    set_timing_derate -$side $factor -cell_delay
}
proc pin_clock {clock} {
    return [expr {$clock eq "pclk" ? "pclk" : "clk_s"}]
}
foreach row $rows {
    lassign $row direction name check clock capture boundary slack
    set pin_clock [pin_clock $clock]
    set cycles [expr {[dict get $periods $clock] / [dict get $periods $pin_clock]}]
    if {abs($cycles - round($cycles)) > 1e-3} {
        check_fail "$clock is no whole multiple of $pin_clock"
    }
    set cycles [expr {round($cycles)}]
    set port [get_ports $name]
    set side [expr {$check eq "setup" ? "-max" : "-min"}]
    if {$direction eq "in"} {
        set margin [dict get $uncertainty $capture $check]
        set delay [expr {$check eq "setup" ? $boundary + $margin : $boundary - $margin}]
        set_input_delay -clock $pin_clock $side -add_delay $delay $port
        set_multicycle_path -setup $cycles -from $port
        set_multicycle_path -hold [expr {$cycles - 1}] -from $port
    } else {
        set edge [expr {$check eq "setup" ? $cycles * [dict get $periods $pin_clock] : 0.0}]
        set_output_delay -clock $pin_clock $side -add_delay [expr {$edge - $boundary}] $port
        set_multicycle_path -setup $cycles -to $port
        set_multicycle_path -hold [expr {$cycles - 1}] -to $port
    }
}

# Comparison
set report [open $::env(OUTPUT) w]
puts $report [format "%-4s %-20s %-6s %10s %10s %8s" dir port check flat_ps view_ps diff_ps]
set best {0.0 -}
set worst {0.0 -}
set missing 0
set over {}
foreach row $rows {
    lassign $row direction name check clock capture boundary flat_slack
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set port [get_ports $name]
    if {$direction eq "in"} {
        set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }
    set view_slack ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$view_slack eq "" || $slack < $view_slack} {
            set view_slack $slack
        }
    }
    if {$view_slack eq "" || abs($view_slack) > 1e20} {
        puts $report [format "%-4s %-20s %-6s %10.1f %10s %8s" $direction $name $check $flat_slack none -]
        puts "CHECK FAIL: $mode $corner $name $check has no path in the view"
        incr missing
        continue
    }
    set diff [expr {$view_slack - $flat_slack}]
    puts $report [format "%-4s %-20s %-6s %10.1f %10.1f %8.1f" $direction $name $check $flat_slack $view_slack $diff]
    # A view that reads a port better than flat timing misleads integration; one that reads
    # it worse costs the chip margin. Both have a bound.
    if {$diff > $tolerance || $diff < -$pessimism} {
        lappend over [list [expr {abs($diff)}] $diff "$name $check"]
    }
    if {$diff > [lindex $best 0]} {
        set best [list $diff "$name $check"]
    }
    if {$diff < [lindex $worst 0]} {
        set worst [list $diff "$name $check"]
    }
}
close $report

puts [format "HANDOFF MODEL %s %s: %d port checks, from %.1f ps worse (%s) to %.1f ps better (%s) than flat timing, bounds %s worse and %s better" \
    $mode $corner [llength $rows] [expr {-[lindex $worst 0]}] [lindex $worst 1] [lindex $best 0] [lindex $best 1] \
    $pessimism $tolerance]
set over [lsort -real -decreasing -index 0 $over]
foreach item [lrange $over 0 9] {
    lassign $item size diff what
    set side [expr {$diff > 0 ? "better" : "worse"}]
    set bound [expr {$diff > 0 ? $tolerance : $pessimism}]
    puts [format "CHECK FAIL: %s %s %s reads %.1f ps %s than flat timing, at most %s" $mode $corner $what $size $side $bound]
}
if {[llength $over] > 10} {
    puts "CHECK FAIL: $mode $corner [llength $over] port checks over the tolerance"
}
if {$missing || [llength $over]} {
    exit 1
}
