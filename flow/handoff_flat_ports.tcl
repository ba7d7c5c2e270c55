# Port slacks of the routed top, timed flat with every lane's netlist, at one corner in one mode

source [file join [file dirname [info script]] .. checks kit_views.tcl]

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set sdc $::env(SDC)
set_thread_count $::env(THREADS)

foreach file [corner_liberty_files $platform $corner] {
    read_liberty $file
}
link_level marne $::env(TOP_NETLIST) $::env(LANE_NETLIST)

# Hand-off constraints and parasitics
# The constraints are the plain ones of the hand-off, so the parasitics need
# only be read once before them for the budgets, and again for the loads.
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
read_level_parasitics marne $::env(TOP_SPEF) $::env(LANE_SPEF)
read_clean_constraints $sdc
read_level_parasitics marne $::env(TOP_SPEF) $::env(LANE_SPEF)

# Ports left out
# Clock ports have no data check, and a port bounded by set_max_delay
# -ignore_clock_latency has no clock edge that a timing view could keep.
set file [open $sdc]
set text [read $file]
close $file
set skipped {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skipped [get_full_name $source]
    }
}
foreach command [regexp -all -inline {set_max_delay -ignore_clock_latency(?:\\\n[^\n]*)+} $text] {
    foreach {-> port} [regexp -all -inline {get_ports \{([^\}]+)\}} $command] {
        lappend skipped $port
    }
}

# Clock uncertainty, which the view's session folds into the port delays
set table [open $::env(OUTPUT) w]
foreach {-> check value clock} [regexp -all -inline -line {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $text] {
    puts $table "uncertainty $clock $check $value"
}
foreach clock [all_clocks] {
    puts $table "period [get_name $clock] [get_property $clock period]"
}
set drivers [lsort -unique [regexp -all -inline -line {^set_driving_cell -lib_cell \S+} $text]]
if {[llength $drivers] != 1} {
    check_fail "the inputs of $sdc have [llength $drivers] kinds of driving cell, not one"
}
puts $table "driver [lindex $drivers 0 2]"
foreach {-> side factor} [regexp -all -inline -line {^set_timing_derate -(early|late) (\S+)$} $text] {
    puts $table "derate $side $factor"
}

# Worst setup and hold path of every other port
# Each row keeps the port side of the path, so that the view can be timed
# against the same boundary: the external arrival at an input, ahead of its
# driving cell, or the required time at an output.
set rows 0
foreach {direction ports} [list in [all_inputs] out [all_outputs]] {
    foreach port $ports {
        set name [get_full_name $port]
        if {[lsearch -exact $skipped $name] >= 0} {
            continue
        }
        foreach {check delay} {setup max hold min} {
            if {$direction eq "in"} {
                set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            } else {
                set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            }
            set worst ""
            foreach path $paths {
                if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                    set worst $path
                }
            }
            if {$worst eq ""} {
                continue
            }
            if {$direction eq "in"} {
                set clock [get_name [get_property $worst startpoint_clock]]
                set capture [get_name [get_property $worst endpoint_clock]]
                with_output_to_variable report {report_checks -from $port -path_delay $delay -digits 3}
                if {![regexp -line {^\s*\S+\s+(\S+)\s+[v^]\s+input external delay} $report -> boundary]} {
                    check_fail "no external delay in the path from $name"
                }
            } else {
                set clock [get_name [get_property $worst endpoint_clock]]
                set capture $clock
                set boundary [get_property $worst required]
            }
            puts $table [format "port %s %s %s %s %s %.3f %.3f" $direction $name $check $clock $capture $boundary \
                [get_property $worst slack]]
            incr rows
        }
    }
}
close $table
if {!$rows} {
    check_fail "no port path found"
}
puts "HANDOFF FLAT PORTS: $mode $corner, $rows port checks, [llength $skipped] ports left out ([join $skipped {, }])"
