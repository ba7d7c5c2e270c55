# Flat timing of the top with every lane's netlist linked in, at one corner

source [file join [file dirname [info script]] kit_views.tcl]

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set stage $::env(STAGE)
set top_netlist $::env(TOP_NETLIST)
set lane_netlist $::env(LANE_NETLIST)
set top_spef $::env(TOP_SPEF)
set lane_spef $::env(LANE_SPEF)
set sdc $::env(SDC)
set rows_file $::env(ROWS)
set clocks {clk_s clk_h clk_q}
set_thread_count $::env(THREADS)

# Views and netlists
foreach file [corner_liberty_files $platform $corner] {
    read_liberty $file
}
link_level marne $top_netlist $lane_netlist

# Constraints
# After the tree the constraints take the port budgets from the propagated clock arrival, so
# the parasitics are read before them, and again after them for the loads that they set.
set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER $corner
if {$stage eq "final"} {
    set ::clock_tree_built 1
    read_level_parasitics marne $top_spef $lane_spef
}
read_clean_constraints $sdc
if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
}
read_level_parasitics marne $top_spef $lane_spef
foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        check_fail "no clock $clock"
    }
}

# Worst slack per pair of clocks
set rows [open $rows_file w]
foreach launch $clocks {
    foreach capture $clocks {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                puts $rows "$corner $launch $capture $check none"
                continue
            }
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            puts $rows [format "%s %s %s %s %.1f" $corner $launch $capture $check $slack]
            puts [format "%s %s -> %s %s: %.1f ps, %s -> %s" $corner $launch $capture $check $slack \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $rows
puts "FLAT TIMING DONE: $corner"
