set stage_corners {SS FF}
set stage_modes {func shift}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage cts

set block [ord::get_db_block]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_wire_rc -clock -layer M5

# Global route
# The route stops on any overflow, before repair or detailed routing.
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack global_route_timing.rpt

# Repair on global routes
# A level may leave design rules to the placement stages: at the top, nets that
# global routing leads over the lanes on the top metal alone read as long wires,
# and buffering them all overfilled the rows.
if {![info exists route_repair_design] || $route_repair_design} {
    repair_design
}
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_buffer_cells
set hold_options [expr {[info exists ::route_hold_options] ? $::route_hold_options : {}}]
repair_timing -hold -hold_margin [expr {[info exists route_hold_margin] ? $route_hold_margin : $hold_margin}] \
    {*}$hold_options
set_dont_use $hold_buffer_cells

# Slow nets on global routes
# A level that leaves design rules to the placement stages still buffers each net whose
# slew on global routes passes route_slew_limit, at its driver.
if {[info exists route_slew_limit]} {
    set slow {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "NULL" && $pin ne "" && [get_property $pin slew_max] > $route_slew_limit} {
                lappend slow [list [$net getName] [$driver getBBox]]
                break
            }
        }
    }
    foreach item $slow {
        lassign $item name box
        set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        insert_buffer -net $name -buffer_cell $route_slew_buffer -location $location \
            -buffer_name load_slew -net_name load_slew
    }
    puts "route: [llength $slow] nets over $route_slew_limit ps on global routes buffered at their drivers"
}

detailed_placement
check_placement -verbose
global_route -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
report_corner_slack global_route_repaired_timing.rpt
report_clock_tree global_route_clocks.rpt $balanced_clocks
save_stage global_route

# Antennas
# The kit's technology LEF states no antenna rules, so this finds nothing today.
if {[check_antennas -report_file $build/antenna_global_route.rpt] > 0} {
    fail "antenna violations on global routes, see antenna_global_route.rpt"
}

# Detailed route
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# Fill
# Plain fillers only: decaps placed after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $build/antenna.rpt]
check_design_rules 1

# Rows at every height
# The placement checker of the sign-off's tools fails on a die whose rows leave
# whole heights out, as the lane rows do at the top, where the channels between
# lanes have no rows. Each such height gets an empty row in a channel, under the
# channel's placement blockage, so that no cell can use it.
proc fill_row_heights {} {
    set block [ord::get_db_block]
    set rows [$block getRows]
    if {![llength $rows]} {
        return
    }
    set first [lindex $rows 0]
    set site [$first getSite]
    set height [$site getHeight]
    set width [$site getWidth]
    lassign [$first getOrigin] x0 y0
    set have {}
    foreach row $rows {
        dict set have [lindex [$row getOrigin] 1] [$row getOrient]
    }
    set base_orient [$first getOrient]
    set other_orient [expr {$base_orient eq "R0" ? "MX" : "R0"}]
    set added 0
    set die [$block getDieArea]
    for {set y [expr {$y0 % $height}]} {$y + $height <= [$die yMax]} {incr y $height} {
        if {[dict exists $have $y]} {
            continue
        }
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box yMin] <= $y && $y + $height <= [$box yMax] && [$box dx] >= 2 * $width} {
                set x [expr {$x0 + (([$box xMin] - $x0 + $width - 1) / $width) * $width}]
                set sites [expr {([$box xMax] - $x) / $width}]
                set orient [expr {(($y - $y0) / $height) % 2 ? $other_orient : $base_orient}]
                odb::dbRow_create $block height_row_$y $site $x $y $orient HORIZONTAL $sites $width
                incr added
                break
            }
        }
    }
    if {$added} {
        puts "route: $added empty rows in lane channels for the row heights that had none"
    }
}
fill_row_heights
check_placement -verbose

# Final views
# The database and DEF are written before extraction, which drops the router's
# patches.
save_stage final
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v

# Timing on extracted wires
# The router's own extraction reads 6 to 11% more wire capacitance than the sign-off's on the
# same routes, with any of its engine versions, so OpenROAD extracts the final DEF as the
# sign-off does: the kit's rules, their model 0 and the kit's resistance per cut, which neither
# the rules nor the LEF hold (V9 has none and takes V8's). The script stays beside the results.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memory_masters {
    lappend lefs $platform/lef/$memory.lef
}
if {[llength $block_views]} {
    lappend lefs [lindex $block_views 0]
}
set script [open $build/final_extraction.tcl w]
puts $script [list set_thread_count $::env(THREADS)]
foreach lef $lefs {
    puts $script [list read_lef $lef]
}
puts $script [list read_def $build/final.def]
foreach {layer ohms} $cut_ohms {
    puts $script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
}
puts $script [list define_process_corner -ext_model_index 0 X]
puts $script [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules]
puts $script [list write_spef $build/final.spef]
close $script
file delete $build/final.spef
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
if {[catch {exec $openroad -no_splash -no_init -exit $build/final_extraction.tcl >& $build/final_extraction.log}] ||
    ![file exists $build/final.spef]} {
    fail "final extraction failed, see final_extraction.log"
}
read_spef $build/final.spef

# Lane lags on extracted wires
if {[info exists block_clock_lag_limits]} {
    source [file join $flow_dir clock_lags.tcl]
    set trunk_buffers {}
    foreach inst [$block getInsts] {
        if {[string match [lindex $clock_trunk 0]_trunk_* [$inst getName]]} {
            lappend trunk_buffers $inst
        }
    }
    foreach inst $trunk_buffers {
        set feeds 0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[lsearch $trunk_buffers [$iterm getInst]] >= 0 && [$iterm getInst] ne $inst} {
                set feeds 1
            }
        }
        if {!$feeds} {
            set ::clock_common_pin [$inst getName]/Y
        }
    }
    if {![info exists ::clock_common_pin]} {
        fail "lag repair: no end of the clock trunk"
    }
    set repaired [repair_block_clock_lags $block_clock_pins $block_clock_lag_limits]
    set report [open $build/route_lag_repair.rpt w]
    puts $report [join $repaired \n]
    close $report
    if {[llength $repaired]} {
        save_stage final
        write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v
    }
}

report_corner_slack route_timing.rpt
report_clock_tree route_clocks.rpt $balanced_clocks
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/route_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner FF > $build/route_hold_paths.rpt
puts "route: $antennas antenna violations"
