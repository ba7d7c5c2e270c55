# Clock insertion delay and skew of a level with its clock tree built, at one corner

source [file join [file dirname [info script]] kit_views.tcl]

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)
set insertion_limit $::env(INSERTION_LIMIT_PS)
set skew_limit $::env(SKEW_LIMIT_PS)
set clocks {clk_s clk_h clk_q}
set_thread_count $::env(THREADS)

# Views, netlists and parasitics
# The port budgets do not enter these figures, so the constraints are read as before the tree.
# That spares the search for the mean clock arrival that each port delay starts, which takes
# ten minutes at the top, and the clocks are propagated afterwards.
foreach file [corner_liberty_files $platform $corner] {
    read_liberty $file
}
link_level $level $::env(TOP_NETLIST) $::env(LANE_NETLIST)
set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER $corner
read_clean_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_level_parasitics $level $::env(TOP_SPEF) $::env(LANE_SPEF)

set present {}
foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]]} {
        lappend present $clock
    }
}
if {"clk_s" ni $present} {
    check_fail "no clock clk_s"
}

# Arrival at every register clock pin
# Early and late arrival of each clock's rising edge, derates included. Macros and memories
# are no registers here, because the memories are clocked early on purpose, and neither are
# the divider's counter flops, which clock the divided clocks from the trunk, ahead of the
# tree. Spare flops are no registers either while their clock is tied off: they sit on no
# clock net until a metal change connects one.
set divider_pattern {u_crg.u_divider.*}
set arrivals {}
set register_count 0
set spare_flops 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match fakeram* [get_property [get_lib_cells -of_objects $cell] name]]
        || [string match $divider_pattern [get_full_name $cell]]} {
        continue
    }
    if {[string match spare_* [get_full_name $cell]]} {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] == 1 && [string match TIE* [get_property [get_lib_cells -of_objects [$drivers instance]] name]]} {
            incr spare_flops
            continue
        }
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set found 0
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        dict set arrivals $clock [get_full_name $cell] [list $early $late [expr {($early + $late) / 2.0}]]
        set found 1
    }
    if {!$found} {
        check_fail "no rising clock edge reaches [get_full_name $pin]"
    }
    incr register_count
}
if {$register_count == 0} {
    check_fail "no register clock pins"
}
if {$spare_flops} {
    puts "$spare_flops spare flops with their clock tied off left out"
}

# Insertion delay and skew per clock
# The skew within a domain is the spread of the registers' arrivals, midway between early and
# late, whether or not two registers share a path.
set faults {}
set worst_insertion 0.0
set worst_spread 0.0
foreach clock [dict keys $arrivals] {
    set lates {}
    set mids {}
    dict for {cell values} [dict get $arrivals $clock] {
        lappend lates [lindex $values 1]
        lappend mids [lindex $values 2]
    }
    set insertion [tcl::mathfunc::max {*}$lates]
    set spread [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    puts [format "%s %-6s %6d registers  insertion %7.1f ps  mean %7.1f ps  skew %6.1f ps" \
        $corner $clock [llength $mids] $insertion $mean $spread]
    set worst_spread [expr {max($worst_spread, $spread)}]
    if {$spread > $skew_limit} {
        lappend faults [format "%s skew %.1f ps over %s ps" $clock $spread $skew_limit]
    }

    # The insertion limit counts from the clk_s pin, so it binds clk_s and the divided clocks
    if {$clock ni $clocks} {
        continue
    }
    set worst_insertion [expr {max($worst_insertion, $insertion)}]
    if {$insertion > $insertion_limit} {
        lappend faults [format "%s insertion %.1f ps over %s ps" $clock $insertion $insertion_limit]
    }
}

# Skew between clocks where registers exchange data
# Every endpoint of a path between two clocks counts once, with its worst setup and its worst
# hold path.
set worst_cross 0.0
foreach launch $present {
    foreach capture $present {
        if {$launch eq $capture} {
            continue
        }
        set pairs 0
        set worst 0.0
        set worst_path ""
        foreach delay {max min} {
            foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
                set start [get_property $path startpoint]
                set end [get_property $path endpoint]
                if {[get_property $start is_port] || [get_property $end is_port]} {
                    continue
                }
                set start_cell [get_full_name [$start instance]]
                set end_cell [get_full_name [$end instance]]
                if {![dict exists $arrivals $launch $start_cell] || ![dict exists $arrivals $capture $end_cell]} {
                    continue
                }
                set skew [expr {[lindex [dict get $arrivals $capture $end_cell] 2] - [lindex [dict get $arrivals $launch $start_cell] 2]}]
                incr pairs
                if {abs($skew) > abs($worst)} {
                    set worst $skew
                    set worst_path "$start_cell -> $end_cell"
                }
            }
        }
        if {$pairs == 0} {
            puts [format "%s %s -> %s: no register pairs" $corner $launch $capture]
            continue
        }
        puts [format "%s %s -> %s: %d register pairs, skew %.1f ps (%s)" $corner $launch $capture $pairs $worst $worst_path]
        set worst_cross [expr {max($worst_cross, abs($worst))}]
        if {abs($worst) > $skew_limit} {
            lappend faults [format "%s to %s skew %.1f ps over %s ps" $launch $capture $worst $skew_limit]
        }
    }
}

puts [format "FIGURE clock_insertion_%s_ps %.1f" $corner $worst_insertion]
puts [format "FIGURE clock_skew_domain_%s_ps %.1f" $corner $worst_spread]
puts [format "FIGURE clock_skew_between_%s_ps %.1f" $corner $worst_cross]
foreach fault $faults {
    puts "CHECK FAIL: $fault"
}
if {[llength $faults]} {
    exit 1
}
puts "CHECK PASS: insertion and skew of $level at $corner"
