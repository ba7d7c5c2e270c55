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

# Last repairs on extracted wires
# Detailed routing moved the hold of some digitizer port paths by about 13 ps, and global
# routes read some long nets' slew far under their extraction, so a level may ask for an ECO
# here. Nothing is written when nothing is found, which keeps such a layout unchanged.
proc fix_hold_ends {margin} {
    set ends {}
    foreach scene $::stage_scenes {
        if {![string match FF* $scene]} {
            continue
        }
        foreach path [find_timing_paths -path_delay min -corner $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
                dict set ends $pin $slack
            }
        }
    }
    return $ends
}

proc fix_slow_pins {limit} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "NULL" && $pin ne ""} {
                set slew [get_property $pin slew_max]
                if {$slew > $limit} {
                    dict set pins [get_full_name $pin] [list [$net getName] $slew]
                }
            }
        }
    }
    return $pins
}

proc fix_worst {delay} {
    set worst {}
    foreach scene $::stage_scenes {
        set path [find_timing_paths -path_delay $delay -corner $scene -sort_by_slack -group_path_count 1 \
            -endpoint_path_count 1]
        lappend worst $scene [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "-"}]
    }
    return $worst
}

proc fix_untouchable {inst} {
    return [expr {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]}]
}

if {[info exists route_fix_hold_margin] || [info exists route_fix_slew_limit]} {
    set hold_ends [expr {[info exists route_fix_hold_margin] ? [fix_hold_ends $route_fix_hold_margin] : {}}]
    set slow_pins [expr {[info exists route_fix_slew_limit] ? [fix_slow_pins $route_fix_slew_limit] : {}}]
    set fix_lines [list "hold ends under [expr {[info exists route_fix_hold_margin] ? $route_fix_hold_margin : "-"}] ps at FF: [dict size $hold_ends]" \
        "pins over [expr {[info exists route_fix_slew_limit] ? $route_fix_slew_limit : "-"}] ps at SS: [dict size $slow_pins]"]
    puts "route fix: [join $fix_lines {, }]"
}
if {[info exists hold_ends] && ([dict size $hold_ends] || [dict size $slow_pins])} {
    set setup_before [fix_worst max]
    set hold_before [fix_worst min]
    set changed {}
    set skipped {}

    # Delay cells at the hold ends
    # The lanes' clock pins and the kept cells get none.
    set clock_pins [expr {[info exists block_clock_pins] ? $block_clock_pins : {}}]
    unset_dont_use $hold_buffer_cells
    set index 0
    dict for {name slack} $hold_ends {
        set pin [sta::find_pin $name]
        set iterm [$block findITerm $name]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$iterm eq "NULL" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
            [fix_untouchable [$iterm getInst]] || [[$iterm getMTerm] getName] in $clock_pins} {
            lappend skipped "hold $name [format %.1f $slack]"
            continue
        }
        set cell [expr {$route_fix_hold_margin - $slack > 8 ? [lindex $hold_buffer_cells 1] : [lindex $hold_buffer_cells 0]}]
        lassign [$iterm getAvgXY] found x y
        set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $cell -location [list [microns $x] [microns $y]] \
            -buffer_name hold -net_name hold]
        lappend changed [$block findInst [get_full_name $buffer]]
        lappend fix_lines "hold $name [format %.1f $slack] ps: [get_full_name $buffer] $cell"
        incr index
    }
    set_dont_use $hold_buffer_cells

    # Slow nets
    # The driver is sized up in its own flavour until the net's pins meet the limit on the
    # extracted wires; a net that the strongest driver leaves over the limit gets a buffer
    # beside its far loads.
    set slow_nets {}
    dict for {name item} $slow_pins {
        lassign $item net_name slew
        dict lappend slow_nets $net_name $name
    }
    set index 0
    dict for {net_name pins} $slow_nets {
        set net [$block findNet $net_name]
        set driver [[$net getFirstOutput] getInst]
        if {[fix_untouchable $driver]} {
            lappend skipped "slew $net_name (driver [$driver getName] kept)"
            continue
        }
        set master [[$driver getMaster] getName]
        set sized 0
        if {[regexp {^(.*?)x([0-9p]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> base strength flavor vt]} {
            set candidates {}
            foreach cell [get_lib_cells ${base}x*_ASAP7_75t_$vt] {
                set cell_name [get_name $cell]
                if {[regexp {^(.*?)x([0-9p]+)(f?)_ASAP7_75t_} $cell_name -> other other_strength]} {
                    set value [string map {p .} $other_strength]
                    if {$other eq $base && $value > [string map {p .} $strength]} {
                        lappend candidates [list $value $cell_name]
                    }
                }
            }
            foreach candidate [lsort -real -index 0 $candidates] {
                set cell_name [lindex $candidate 1]
                if {![replace_cell [$driver getName] $cell_name]} {
                    continue
                }
                set worst 0.0
                foreach iterm [$net getITerms] {
                    set load [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                    if {$load eq "NULL" || $load eq ""} {
                        continue
                    }
                    set slew [get_property $load slew_max]
                    set worst [expr {max($worst, $slew)}]
                }
                if {$worst <= $route_fix_slew_limit} {
                    set sized 1
                    break
                }
            }
            if {!$sized} {
                replace_cell [$driver getName] $master
            }
        }
        if {$sized} {
            lappend changed $driver
            lappend fix_lines "slew $net_name: [$driver getName] $master to $cell_name ([format %.0f $worst] ps)"
            continue
        }
        set loads {}
        set xs {}
        set ys {}
        foreach name $pins {
            set iterm [$block findITerm $name]
            if {![$iterm isInputSignal]} {
                continue
            }
            lappend loads [sta::find_pin $name]
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $loads]} {
            lappend skipped "slew $net_name (driver [$driver getName] at its largest size)"
            continue
        }
        set location [list [microns [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]] \
            [microns [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]]
        set buffer [insert_buffer -load_pins $loads -buffer_cell $route_slew_buffer -location $location \
            -buffer_name load_slew -net_name load_slew]
        lappend changed [$block findInst [get_full_name $buffer]]
        lappend fix_lines "slew $net_name: [get_full_name $buffer] $route_slew_buffer at $location for [llength $loads] pins"
        incr index
    }
    puts "route fix: [llength $changed] cells added or sized"

    # Legalize the changed cells alone
    # The fillers around each changed cell make room, and every other cell is locked. A delay
    # cell asked for at a lane's pin lies in the lane's halo, where no filler is near, so it
    # starts on the nearest filler instead.
    set fillers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            lappend fillers $inst
        }
    }
    set fix_window [dbu 4.0]
    set fix_rows [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set removed 0
    set starts {}
    foreach cell $changed {
        lassign [$cell getLocation] x y
        set nearest ""
        set distance 0
        foreach inst $fillers {
            lassign [$inst getLocation] filler_x filler_y
            set gap [expr {abs($filler_x - $x) + abs($filler_y - $y)}]
            if {$nearest eq "" || $gap < $distance} {
                set nearest $inst
                set distance $gap
            }
        }
        if {$nearest eq ""} {
            continue
        }
        lassign [$nearest getLocation] filler_x filler_y
        if {abs($filler_x - $x) > $fix_window || abs($filler_y - $y) > $fix_rows} {
            set x $filler_x
            set y $filler_y
            $cell setOrient [$nearest getOrient]
            $cell setLocation $x $y
        }
        dict set starts [$cell getName] [list $x $y]
        set kept {}
        foreach inst $fillers {
            lassign [$inst getLocation] filler_x filler_y
            if {abs($filler_x - $x) <= $fix_window && abs($filler_y - $y) <= $fix_rows} {
                odb::dbInst_destroy $inst
                incr removed
            } else {
                lappend kept $inst
            }
        }
        set fillers $kept
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moves {}
    foreach cell $changed {
        lassign [dict get $starts [$cell getName]] x y
        lassign [$cell getLocation] placed_x placed_y
        lappend moves [list [format %.2f [microns [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]] [$cell getName]]
    }
    set moves [lsort -real -decreasing -index 0 $moves]
    filler_placement -prefix FIX_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose

    # Route the changed nets
    set rerouted {}
    foreach cell $changed {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $rerouted $net] < 0} {
                lappend rerouted $net
            }
        }
    }
    global_route -start_incremental
    foreach net $rerouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/route_fix_drc.rpt -verbose 1
    check_placement -verbose
    set antennas [check_antennas -report_file $build/antenna.rpt]
    if {$antennas > 0} {
        fail "route fix: $antennas antenna violations, see antenna.rpt"
    }
    check_design_rules 1

    # Views and extraction again
    save_stage final
    write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v
    file delete $build/final.spef
    if {[catch {exec $openroad -no_splash -no_init -exit $build/final_extraction.tcl >& $build/final_extraction.log}] ||
        ![file exists $build/final.spef]} {
        fail "final extraction after the route fix failed, see final_extraction.log"
    }
    read_spef $build/final.spef

    # Check again
    set hold_after [expr {[info exists route_fix_hold_margin] ? [fix_hold_ends $route_fix_hold_margin] : {}}]
    set slow_after [expr {[info exists route_fix_slew_limit] ? [fix_slow_pins $route_fix_slew_limit] : {}}]
    set report [open $build/route_fix.rpt w]
    puts $report [join $fix_lines \n]
    foreach line $skipped {
        puts $report "skipped: $line"
    }
    puts $report "\ncells added or sized: [llength $changed], fillers removed: $removed, nets rerouted: [llength $rerouted]"
    puts $report "rerouted: [lsort [lmap net $rerouted {$net getName}]]"
    puts $report "largest moves in legalization (um): [lrange $moves 0 4]"
    puts $report [format "%-10s %-8s %10s %10s" check scene before_ps after_ps]
    set setup_after [fix_worst max]
    set hold_worst_after [fix_worst min]
    foreach {check before after} [list setup $setup_before $setup_after hold $hold_before $hold_worst_after] {
        foreach scene $stage_scenes {
            puts $report [format "%-10s %-8s %10s %10s" $check $scene [dict get $before $scene] [dict get $after $scene]]
        }
    }
    puts $report "\nafter: hold ends under the margin [dict size $hold_after], pins over the slew limit [dict size $slow_after]"
    dict for {name slack} $hold_after {
        puts $report "  hold $name [format %.1f $slack]"
    }
    dict for {name item} $slow_after {
        puts $report "  slew $name [format %.1f [lindex $item 1]]"
    }
    close $report
} elseif {[info exists fix_lines]} {
    set report [open $build/route_fix.rpt w]
    puts $report [join $fix_lines \n]
    close $report
}

report_corner_slack route_timing.rpt
report_clock_tree route_clocks.rpt $balanced_clocks
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/route_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner FF > $build/route_hold_paths.rpt
puts "route: $antennas antenna violations"
