# Timing view of the routed top, with the hand-off drivers changing each port's slack as on the top

set stage_corners [list $::env(CORNER)]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] handoff_header.tcl]
source [file join [file dirname [info script]] handoff_tables.tcl]
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set stem $::env(WORK)/[file rootname [file tail $output]]
foreach path [list $stem.slew.lib $stem.drivers $::env(TOP_NETLIST)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
set file [open $stem.drivers]
set top [read $file]
close $file
set ports [dict get $top ports]

# The view at its ports, as the chip times it
read_liberty $stem.slew.lib
set wrapper [view_wrapper $::env(TOP_NETLIST) marne_view_boundary]
if {$wrapper eq ""} {
    fail "no module marne in $::env(TOP_NETLIST)"
}
set file [open $stem.wrapper.v w]
puts $file $wrapper
close $file
read_verilog $stem.wrapper.v
link_design marne_view_boundary

# Same clocks, port delays and settings as the top's session, on the view's clock pins
set roots {}
dict for {port period} [dict get $top periods] {
    create_clock -name $port -period $period [get_ports $port]
    dict set roots $port $port
}
set_propagated_clock [all_clocks]
dict for {pin clocks} [dict get $top clocks] {
    set direction [dict get $ports $pin]
    foreach clock [lsort -unique $clocks] {
        set_${direction}put_delay 0 -clock [get_clocks $clock] -add_delay [get_ports $pin]
    }
}
foreach line [dict get $top settings] {
    eval $line
}
set plain [view_slacks $ports $roots]
foreach line [dict get $top drivers] {
    eval $line
}
set driven [view_slacks $ports $roots]

# Change in slack that the drivers bring, on the view less on the top. An arc whose port
# the top does not time in this mode, such as the scan outputs in the functional mode,
# gains nothing.
set untimed 0
proc driver_gain {pin check rf clock} {
    global top plain driven untimed
    if {![dict exists $top plain $pin $check $rf $clock] && ![dict exists $top driven $pin $check $rf $clock]} {
        incr untimed
        return 0.0
    }
    set gains {}
    foreach {before after} [list [dict get $top plain] [dict get $top driven] $plain $driven] {
        foreach slacks [list $before $after] {
            if {![dict exists $slacks $pin $check $rf $clock]} {
                fail "$pin has a $check arc on $clock ($rf) with no path to time it"
            }
        }
        lappend gains [expr {[dict get $after $pin $check $rf $clock] - [dict get $before $pin $check $rf $clock]}]
    }
    return [expr {[lindex $gains 1] - [lindex $gains 0]}]
}

# Arcs corrected by the difference
# Where the view gains slack, an input's setup or hold arc takes that much more, and an
# output's late clock-to-output arcs that much more delay for setup, the early ones that
# much less for hold. The forwarded clock's combinational arc in shift mode stays as
# written, as no check compares it.
set report [open $stem.boundary.rpt w]
puts $report [format "%-20s %-15s %-5s %-6s %-6s %9s" pin arc edge check clock gain_ps]
set gains {}
proc correct_table {pin timing kind template rows} {
    global report gains
    set type [dict get $timing timing_type]
    set clock [dict get $timing related_pin]
    set rf [expr {$kind in {rise_constraint cell_rise} ? "rise" : "fall"}]
    switch -- $type {
        setup_rising - hold_rising {
            set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
            set offset [driver_gain $pin $check $rf $clock]
        }
        rising_edge {
            if {$kind ni {cell_rise cell_fall}} {
                return {}
            }
            set check [expr {[dict get $timing sdf_cond] ? "hold" : "setup"}]
            set gain [driver_gain $pin $check $rf $clock]
            set offset [expr {$check eq "setup" ? $gain : -$gain}]
        }
        combinational {
            if {[dict exists [dict get $::top periods] $clock]} {
                return {}
            }
            fail "$pin has a combinational arc from $clock"
        }
        min_pulse_width - minimum_period - min_clock_tree_path - max_clock_tree_path {
            return {}
        }
        default {
            fail "$pin has a $type arc"
        }
    }
    set gain [expr {$type eq "rising_edge" && $check eq "hold" ? -$offset : $offset}]
    puts $report [format "%-20s %-15s %-5s %-6s %-6s %9.3f" $pin $type $rf $check $clock $gain]
    lappend gains $gain
    return [view_shift_rows $rows 1 [list $offset]]
}
set file [open $stem.slew.lib]
set text [view_rewrite [read $file] correct_table]
close $file
close $report

set file [open $output w]
puts -nonewline $file $text
close $file
head_handoff_file $output c "Timing view of $level, mode $mode, corner $corner" \
    "flow/handoff_view.tcl, flow/handoff_boundary.tcl"
puts [format "HANDOFF BOUNDARY: %s %s, %d arcs corrected (%d not timed on the top), the drivers gained the view %+.1f to %+.1f ps over the top" \
    $mode $corner [llength $gains] $untimed [tcl::mathfunc::min {*}$gains] [tcl::mathfunc::max {*}$gains]]
