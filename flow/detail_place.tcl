source [file join [file dirname [info script]] setup.tcl]
open_stage stitch

set block [ord::get_db_block]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# Legalization
detailed_placement
check_placement -verbose
check_design_rules 1
estimate_parasitics -placement

# Area
# Utilization counts cells and memories over the core less the hardened lanes.
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set memory_area 0.0
set block_area 0.0
set cells 0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[info exists block_master] && [$master getName] eq $block_master} {
        set block_area [expr {$block_area + $area}]
    } elseif {[$master isBlock]} {
        set memory_area [expr {$memory_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
            incr taps
        } else {
            incr cells
        }
    }
}
set report [open $build/placed_area.rpt w]
puts $report [format "die_um            %.2f x %.2f" [microns [$die dx]] [microns [$die dy]]]
puts $report [format "core_um           %.2f x %.2f" [microns [$core dx]] [microns [$core dy]]]
puts $report [format "cells             %d" $cells]
puts $report [format "taps              %d" $taps]
puts $report [format "cell_area_um2     %.1f" $cell_area]
puts $report [format "memory_area_um2   %.1f" $memory_area]
puts $report [format "block_area_um2    %.1f" $block_area]
puts $report [format "utilization_pct   %.1f" [expr {100.0 * ($cell_area + $memory_area) / ($core_area - $block_area)}]]
close $report

# Setup slack per clock
# At the slow corner, with the on-chip variation and uncertainty that the
# constraints give, and ideal clocks.
set report [open $build/placed_timing.rpt w]
puts $report [format "%-10s %10s %12s %9s" clock wns_ps tns_ps failing]
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts $report [format "%-10s %10s %12s %9s" $name - - -]
        continue
    }
    set tns 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
    }
    puts $report [format "%-10s %10.1f %12.1f %9d" $name [get_property [lindex $paths 0] slack] $tns $failing]
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/placed_paths.rpt

save_stage placed
write_verilog $build/placed.v

# Congestion
# A trial global route after the stage is saved, so the saved design stays unrouted.
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
global_route -allow_congestion -verbose -congestion_report_file $build/placed_congestion.rpt
