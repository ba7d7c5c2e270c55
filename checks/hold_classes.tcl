# Hold paths through each hold buffer of a routed level, at one corner and mode

source [file join [file dirname [info script]] kit_views.tcl]

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc $::env(SDC)
set spef $::env(SPEF)
set output $::env(OUTPUT)
set_thread_count $::env(THREADS)
need_files $sdc $spef $::env(NETLIST)

# Lag windows and port budgets of the constraints
# The constraints run in a scratch interpreter in which every timing command only records its
# arguments, once for each corner of this mode.
set file [open $sdc]
set text [read $file]
close $file
regsub -all -line {^\s*source\s.*$} $text {} text
set windows [open $output.windows w]
puts $windows "mode\tcorner\tlag_early_ps\tlag_late_ps\tcontrol_min_ps\tresult_min_ps"
foreach window_corner {SS TT FF} {
    set scratch [interp create]
    $scratch eval {
        set recorded {}
        proc record {args} { lappend ::recorded $args; return {} }
        foreach command {create_clock set_clock_uncertainty set_driving_cell set_load set_timing_derate
            set_case_analysis set_false_path} {
            proc $command {args} { return {} }
        }
        proc get_ports {pattern} { return [list ports $pattern] }
        proc all_inputs {} { return {ports *} }
        proc all_outputs {} { return {ports *} }
        proc get_clocks {pattern} { return [list clocks $pattern] }
        proc at_mean_arrival {clock} { return [list -clock $clock] }
        proc set_clock_latency {args} { record latency {*}$args }
        proc set_input_delay {args} { record input {*}$args }
        proc set_output_delay {args} { record output {*}$args }
    }
    $scratch eval [list set ::SIGNOFF_MODE $mode]
    $scratch eval [list set ::SIGNOFF_CORNER $window_corner]
    if {[catch {$scratch eval $text} message]} {
        check_fail "constraints $sdc do not evaluate at $window_corner $mode: $message"
    }
    set early {}
    set late {}
    set control_min {}
    set result_min {}
    foreach entry [$scratch eval {set recorded}] {
        set args [lrange $entry 1 end]
        set objects [lindex $args end]
        set min_at [lsearch $args -min]
        switch [lindex $entry 0] {
            latency {
                if {$objects eq {clocks clk_h} && "-early" in $args} { set early [lindex $args end-1] }
                if {$objects eq {clocks clk_h} && "-late" in $args} { set late [lindex $args end-1] }
            }
            input {
                if {$min_at >= 0 && [lsearch -glob [lindex $objects 1] ctl_arm] >= 0} {
                    set control_min [lindex $args $min_at+1]
                }
            }
            output {
                if {$min_at >= 0 && [lsearch -glob [lindex $objects 1] rec_valid] >= 0} {
                    set result_min [lindex $args $min_at+1]
                }
            }
        }
    }
    interp delete $scratch
    if {$early eq "" || $late eq "" || $control_min eq "" || $result_min eq ""} {
        check_fail "no lag window or port budget in $sdc at $window_corner $mode"
    }
    puts $windows [join [list $mode $window_corner $early $late $control_min $result_min] \t]
}
close $windows

# Routed level
foreach library [corner_liberty_files $platform $corner] {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# The port budgets count from mean clock arrivals, so the parasitics go in before the constraints
read_spef $spef
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
read_clean_constraints $sdc
set_propagated_clock [all_clocks]

set buffers {}
foreach cell [get_cells hold*] {
    if {[regexp {^hold\d+$} [get_full_name $cell]]} {
        dict set buffers [get_full_name $cell] 0
    }
}
if {![dict size $buffers]} {
    check_fail "no hold buffer (hold<N>) in $::env(NETLIST)"
}

# One row for each hold buffer on a path
# The row gives the buffer's own delay on the path, from its input pin to its output pin.
set rows [open $output w]
puts $rows "buffer\tmode\tcorner\tslack_ps\tbuffer_delay_ps\thold_buffers_on_path\tstart_clock\tstartpoint\tend_clock\tendpoint\tsearch"
proc path_rows {path search} {
    global buffers rows mode corner
    set inputs {}
    set found {}
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        set cell [file dirname $name]
        if {![dict exists $buffers $cell]} {
            continue
        }
        if {[get_property [get_property $point pin] direction] eq "input"} {
            dict set inputs $cell [get_property $point arrival]
        } elseif {[dict exists $inputs $cell]} {
            lappend found $cell [expr {[get_property $point arrival] - [dict get $inputs $cell]}]
        }
    }
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    foreach {cell delay} $found {
        dict incr buffers $cell
        puts $rows [join [list $cell $mode $corner [format %.3f [get_property $path slack]] [format %.3f $delay] \
            [expr {[llength $found] / 2}] [expr {$start_clock eq "NULL" ? "-" : [get_name $start_clock]}] \
            [get_full_name [get_property $path startpoint]] [expr {$end_clock eq "NULL" ? "-" : [get_name $end_clock]}] \
            [get_full_name [get_property $path endpoint]] $search] \t]
    }
}

# The worst paths of every endpoint
set paths [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 8 -slack_max 1e9]
set worst {}
foreach path $paths {
    path_rows $path endpoint
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}

# Buffers on none of those, through their own output
set through 0
set untimed {}
dict for {cell count} $buffers {
    if {$count} {
        continue
    }
    incr through
    set output_pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    if {[catch {find_timing_paths -path_delay min -through $output_pin -group_path_count 4 -endpoint_path_count 1 \
            -slack_max 1e9} found] || ![llength $found]} {
        lappend untimed $cell
        continue
    }
    foreach path $found {
        path_rows $path through
    }
}
close $rows
puts "HOLD PATHS $corner $mode: [dict size $buffers] hold buffers, [llength $paths] endpoint paths,\
    $through buffers searched through, [llength $untimed] on no timed path, worst hold slack [format %.2f $worst] ps"
if {[llength $untimed]} {
    puts "HOLD UNTIMED $corner $mode: [lrange $untimed 0 9]"
}
puts "HOLD DONE $corner $mode"
