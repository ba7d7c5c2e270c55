# Floorplan and scan check of a placed level against the plan

# Plan figures
# Placement and repair may raise utilization up to the margin above the plan's
# starting figure. A figure under it, half a point aside for rounding, means a
# core larger than planned.
set plan [dict create \
    marne_lane [dict create utilization 56.0 top_layer M6 supply_layer M6 pin_layer M5 \
        chains {0 {} 1 {} 2 {} 3 {}}] \
    marne [dict create utilization 52.0 top_layer M7 supply_layer M7 pin_layer M5 \
        chains {32 clk_s 33 clk_h 34 clk_q 35 pclk} bus_share [expr {1.0 / 3}] \
        spare_reach 25.0 spare_gates 112 spare_flops 18 \
        spare_units {u_apb u_regfile u_sequencer u_combiner u_readout} \
        spare_kinds {inv INV nand2 NAND2 nor2 NOR2 aoi21 AOI21 oai21 OAI21 xor2 XOR2 buf BUF delay HB
            flop DFFHQN tie TIELO}]]
set utilization_margin 5.0
set channel_max 12.0
set keep_out 1.0
set lane_count 8
set accumulator_count 16
set hold_count 8

set faults {}
proc fault {text} {
    lappend ::faults $text
}

proc finish {} {
    foreach text $::faults {
        puts "CHECK FAIL: $text"
    }
    if {[llength $::faults]} {
        puts "LAYOUT CHECK FAIL ($::level, [llength $::faults] faults)"
        exit 1
    }
    puts "LAYOUT CHECK PASS ($::level)"
    exit 0
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "CHECK FAIL: cannot read $path"
        puts "LAYOUT CHECK FAIL ($::level, unreadable input)"
        exit 1
    }
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc run_check {} {
    global level plan faults

    set settings $::env(SETTINGS)
    need_file $settings
    # The settings name files beside them through flow_dir, as the stage scripts set it
    namespace eval flow_settings [list set flow_dir [file dirname [file normalize $settings]]]
    namespace eval flow_settings [list source $settings]
    set expect [dict get $plan $level]

    # Flow settings
    if {abs($flow_settings::utilization * 100 - [dict get $expect utilization]) > 0.05} {
        fault "settings: utilization $flow_settings::utilization, plan [dict get $expect utilization]%"
    }
    if {$flow_settings::max_routing_layer ne [dict get $expect top_layer]} {
        fault "settings: routing up to $flow_settings::max_routing_layer, plan [dict get $expect top_layer]"
    }
    if {$flow_settings::supply_pin_layer ne [dict get $expect supply_layer]} {
        fault "settings: supply pins on $flow_settings::supply_pin_layer, plan [dict get $expect supply_layer]"
    }
    set chains [dict get $expect chains]
    if {$level eq "marne_lane"} {
        if {$flow_settings::scan_chains != [dict size $chains]} {
            fault "settings: $flow_settings::scan_chains scan chains, plan [dict size $chains]"
        }
    } else {
        set planned [dict create]
        dict for {number clock} $chains {
            dict set planned $clock $number
        }
        if {[lsort -stride 2 $flow_settings::scan_clock_chains] ne [lsort -stride 2 $planned]} {
            fault "settings: scan chains $flow_settings::scan_clock_chains, plan $planned"
        }
        if {$flow_settings::block_channel > $::channel_max} {
            fault "settings: lane channel $flow_settings::block_channel um over $::channel_max"
        }
        set share [expr {$flow_settings::bus_band_width / $flow_settings::bus_band_period}]
        if {abs($share - [dict get $expect bus_share]) > 0.01} {
            fault "settings: bus bands take [format %.3f $share] of $flow_settings::bus_layer"
        }
    }
    if {[dict exists $expect spare_reach]} {
        check_spare_settings $expect
    }
    if {$::env(DESIGN) eq "settings"} {
        return
    }

    # Views and design
    set platform $::env(PLATFORM_DIR)
    set design $::env(DESIGN)
    need_file $design
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]]
            if {![llength $files]} {
                fault "no $group $vt Liberty in $platform"
                return
            }
            read_liberty [lindex $files 0]
        }
    }
    foreach memory {fakeram7_128x64 fakeram_256x64} {
        need_file $platform/lib/NLDM/$memory.lib
        read_liberty $platform/lib/NLDM/$memory.lib
    }
    if {$level eq "marne"} {
        need_file $::env(LANE_BUILD)/marne_lane_SS.lib
        read_liberty $::env(LANE_BUILD)/marne_lane_SS.lib
    }
    if {[file extension $design] eq ".odb"} {
        read_db $design
    } else {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach vt {R L SL} {
            read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        foreach memory {fakeram7_128x64 fakeram_256x64} {
            read_lef $platform/lef/$memory.lef
        }
        if {$level eq "marne"} {
            need_file $::env(LANE_BUILD)/marne_lane.lef
            read_lef $::env(LANE_BUILD)/marne_lane.lef
        }
        read_def $design
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block getName] ne $level} {
        fault "design is not $level"
        return
    }
    foreach sdc $::env(SDC) {
        need_file $sdc
        tee -variable ::sdc_messages [list read_sdc $sdc]
        foreach line [split $::sdc_messages "\n"] {
            if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
                fault "constraints: $line"
            }
        }
    }

    check_area $block $expect
    check_pins $block $expect
    check_layers $block $expect
    if {$level eq "marne"} {
        check_macros $block
    }
    check_chains $block $chains
    if {[dict exists $expect spare_reach]} {
        check_spares $block $expect
    }
}

# Spare clusters
# From the settings alone: the kit of a cluster, the units that get one, the count, and the
# reach of the grid over the open band between the lane rows. The band's macros and pin
# channels need more clusters than the grid, which only the layout shows.
proc check_spare_settings {expect} {
    foreach name {spare_grid spare_units spare_cells spare_reach spare_min_gates spare_min_flops} {
        if {![info exists ::flow_settings::$name]} {
            fault "settings: no $name"
            return
        }
    }
    set kinds [dict get $expect spare_kinds]
    set cells $::flow_settings::spare_cells
    if {[lsort [dict keys $cells]] ne [lsort [dict keys $kinds]]} {
        fault "settings: spare cluster holds {[dict keys $cells]}, plan {[dict keys $kinds]}"
    }
    dict for {kind prefix} $kinds {
        if {[dict exists $cells $kind] && ![string match $prefix* [dict get $cells $kind]]} {
            fault "settings: spare $kind is [dict get $cells $kind], plan a $prefix cell"
        }
    }
    foreach unit [dict get $expect spare_units] {
        if {[lsearch -exact $::flow_settings::spare_units $unit] < 0} {
            fault "settings: no spare cluster beside $unit"
        }
    }
    if {$::flow_settings::spare_reach > [dict get $expect spare_reach]} {
        fault "settings: spare reach $::flow_settings::spare_reach um, plan [dict get $expect spare_reach]"
    }
    lassign $::flow_settings::spare_grid columns rows
    set clusters [expr {$columns * $rows + [llength $::flow_settings::spare_units]}]
    set gates [expr {$clusters * ([dict size $cells] - 2)}]
    if {$gates < [dict get $expect spare_gates] || $clusters < [dict get $expect spare_flops]} {
        fault "settings: $clusters spare clusters give $gates gates and $clusters flops, plan [dict get $expect spare_gates] and [dict get $expect spare_flops]"
    }

    set lane_settings [file join $::flow_settings::flow_dir $::flow_settings::block_master.tcl]
    need_file $lane_settings
    namespace eval lane_settings [list source $lane_settings]
    lassign $::flow_settings::die_size width height
    set band [expr {$height - 2 * ($::flow_settings::edge_strip + [lindex $::lane_settings::die_size 1])}]
    set reach [expr {hypot($width / $columns / 2, $band / $rows / 2)}]
    puts [format "spare grid %d x %d over a band of %.1f x %.1f um: %d clusters, reach %.2f um" \
        $columns $rows $width $band $clusters $reach]
    if {$reach > $::flow_settings::spare_reach} {
        fault [format "settings: the spare grid reaches %.2f um over the open band, over %.1f um" $reach \
            $::flow_settings::spare_reach]
    }
}

# On the layout: every cluster whole, fixed, kept from repair but for its flop, tied, in
# the band, and every sampled point of the band's rows within the reach.
proc check_spares {block expect} {
    set kinds [dict get $expect spare_kinds]
    set clusters [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> number kind]} {
            dict set clusters $number $kind $inst
        }
    }
    set die [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set band_bottom [$die yMin]
    set band_top [$die yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "marne_lane"} {
            set box [$inst getBBox]
            if {[$box yMax] < $middle} {
                set band_bottom [expr {max($band_bottom, [$box yMax])}]
            } else {
                set band_top [expr {min($band_top, [$box yMin])}]
            }
        }
    }

    set centres {}
    dict for {number cells} $clusters {
        if {[lsort [dict keys $cells]] ne [lsort [dict keys $kinds]]} {
            fault "spare_$number holds {[dict keys $cells]}, plan {[dict keys $kinds]}"
            continue
        }
        set tie [[dict get $cells tie] findITerm L]
        set sum_x 0.0
        set sum_y 0.0
        dict for {kind inst} $cells {
            if {![string match [dict get $kinds $kind]* [[$inst getMaster] getName]]} {
                fault "[$inst getName] is [[$inst getMaster] getName], plan a [dict get $kinds $kind] cell"
            }
            if {![$inst isFixed]} {
                fault "[$inst getName] is not fixed"
            }
            if {[$inst isDoNotTouch] != ($kind ne "flop")} {
                fault "[$inst getName] is [expr {[$inst isDoNotTouch] ? "" : "not "}]dont_touch"
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne [$tie getNet]} {
                    fault "[$inst getName]/[[$iterm getMTerm] getName] is not on its cluster's tie cell"
                }
            }
            set box [$inst getBBox]
            if {[$box yMin] < $band_bottom || [$box yMax] > $band_top} {
                fault "[$inst getName] lies outside the center band"
            }
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        lappend centres [list [expr {$sum_x / [dict size $cells]}] [expr {$sum_y / [dict size $cells]}]]
    }
    lassign $::flow_settings::spare_grid columns rows
    set wanted [expr {$columns * $rows + [llength $::flow_settings::spare_units]}]
    if {[dict size $clusters] < $wanted} {
        fault "[dict size $clusters] spare clusters, the settings place at least $wanted"
    }
    if {![llength $centres]} {
        return
    }

    # Every other row height, every micron along the row and at both ends
    set heights {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} {
            lappend heights [$box yMin]
        }
    }
    set sampled {}
    set index 0
    foreach y [lsort -integer -unique $heights] {
        dict set sampled $y [expr {[incr index] % 2}]
    }
    set step [$block getDbUnitsPerMicron]
    set reach 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {![dict exists $sampled [$box yMin]] || ![dict get $sampled [$box yMin]]} {
            continue
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set xs {}
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
            lappend xs $x
        }
        lappend xs [expr {[$box xMax] - 1}]
        foreach x $xs {
            set nearest ""
            foreach centre $centres {
                set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            set reach [expr {max($reach, $nearest)}]
        }
    }
    set reach [microns $reach]
    puts [format "spare clusters %d, reach %.2f um" [dict size $clusters] $reach]
    if {$reach > $::flow_settings::spare_reach} {
        fault [format "a point of the center band lies %.2f um from the nearest spare cluster" $reach]
    }
}

# Utilization and keep-outs
proc check_area {block expect} {
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set used 0.0
    set blocked 0.0
    set macros {}
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {![$inst isPlaced]} {
            fault "[$inst getName] is not placed"
        }
        if {[$master getName] eq "marne_lane"} {
            set blocked [expr {$blocked + $area}]
            lappend macros $inst
        } else {
            set used [expr {$used + $area}]
            if {[$master isBlock]} {
                lappend macros $inst
            } else {
                lappend cells $inst
            }
        }
    }
    set utilization [expr {100.0 * $used / ($core_area - $blocked)}]
    set target [dict get $expect utilization]
    puts [format "utilization %.1f%% (plan %.1f%%)" $utilization $target]
    if {$utilization < $target - 0.5 || $utilization > $target + $::utilization_margin} {
        fault [format "utilization %.1f%% outside %.1f%% to %.1f%%" $utilization $target [expr {$target + $::utilization_margin}]]
    }

    # No cell within the keep-out of a macro or lane
    set margin [expr {round($::keep_out * [$block getDbUnitsPerMicron])}]
    foreach macro $macros {
        set box [$macro getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        foreach cell $cells {
            set cell_box [$cell getBBox]
            if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
                fault "[$cell getName] lies within $::keep_out um of [$macro getName]"
            }
        }
    }
}

# Pins by side and layer
proc pin_side {block bterm} {
    set die [$block getDieArea]
    set box [$bterm getBBox]
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    return inside
}

proc pin_layers {bterm} {
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

proc check_pins {block expect} {
    global level
    set die [$block getDieArea]
    set width [microns [$die dx]]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set side [pin_side $block $bterm]
        set layers [pin_layers $bterm]
        if {![llength [$bterm getBPins]]} {
            fault "pin $name is not placed"
            continue
        }
        if {[$bterm getSigType] in {POWER GROUND}} {
            if {$layers ne [dict get $expect supply_layer]} {
                fault "supply pin $name on $layers, plan [dict get $expect supply_layer]"
            }
            continue
        }
        if {$level eq "marne_lane"} {
            set wanted [expr {[string match dig_* $name] ? "bottom" : "top"}]
            if {$side ne $wanted} {
                fault "pin $name on the $side edge, plan $wanted"
            }
            if {$layers ne [dict get $expect pin_layer]} {
                fault "pin $name on $layers, plan [dict get $expect pin_layer]"
            }
            if {$name in {clk_s clk_h}} {
                set box [$bterm getBBox]
                set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                if {abs($x - $width / 2) > 0.1 * $width} {
                    fault [format "clock pin %s at x %.1f um, not near the middle of the inner edge" $name $x]
                }
            }
        } elseif {[regexp {^dig(\d)_} $name -> lane]} {
            set wanted [expr {$lane < 4 ? "top" : "bottom"}]
            if {$side ne $wanted} {
                fault "pin $name on the $side edge, plan $wanted"
            }
            set inst [$block findInst u_lane$lane]
            if {$inst ne "NULL"} {
                set box [$bterm getBBox]
                set lane_box [$inst getBBox]
                if {[$box xMin] < [$lane_box xMin] || [$box xMax] > [$lane_box xMax]} {
                    fault "pin $name lies outside the columns of u_lane$lane"
                }
            }
        } elseif {$side ne "right"} {
            fault "pin $name on the $side edge, plan east"
        }
    }
}

# Routing layers and chip bus bands
proc check_layers {block expect} {
    set tech [[ord::get_db] getTech]
    set top [[$tech findLayer [dict get $expect top_layer]] getRoutingLevel]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [$box getTechLayer]
                if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top} {
                    fault "supply wire of [$net getName] on [$layer getName], above [dict get $expect top_layer]"
                    break
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach layer [pin_layers $bterm] {
            if {[[$tech findLayer $layer] getRoutingLevel] > $top} {
                fault "pin [$bterm getName] on $layer, above [dict get $expect top_layer]"
            }
        }
    }
    if {![dict exists $expect bus_share]} {
        return
    }
    set die [$block getDieArea]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq [dict get $expect top_layer] &&
            [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            lappend bands [list [$box xMin] [$box xMax]]
        }
    }
    set covered 0
    set reach [$die xMin]
    foreach band [lsort -integer -index 0 $bands] {
        lassign $band x0 x1
        set x0 [expr {max($x0, $reach)}]
        if {$x1 > $x0} {
            incr covered [expr {$x1 - $x0}]
            set reach $x1
        }
    }
    set share [expr {double($covered) / [$die dx]}]
    puts [format "M7 bus bands cover %.3f of the die width" $share]
    if {abs($share - [dict get $expect bus_share]) > 0.02} {
        fault [format "M7 bus bands cover %.3f of the tracks, plan %.3f" $share [dict get $expect bus_share]]
    }
}

# Lanes and memories of the top
proc wrapper_macro {block name} {
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {($inst_name eq $name || [string first "$name." $inst_name] == 0 || [string first "$name/" $inst_name] == 0)
            && [[$inst getMaster] isBlock]} {
            return $inst
        }
    }
    fault "no macro $name"
    return ""
}

proc check_pairs {block name count} {
    set half [expr {$count / 2}]
    set y {}
    for {set left 0} {$left < $half} {incr left} {
        set right [expr {$left + $half}]
        set left_inst [wrapper_macro $block [format $name $left]]
        set right_inst [wrapper_macro $block [format $name $right]]
        if {$left_inst eq "" || $right_inst eq ""} {
            continue
        }
        if {[$left_inst getOrient] ne "MY" || [$right_inst getOrient] ne "R0"} {
            fault "[format $name $left] and [format $name $right] are [$left_inst getOrient] and [$right_inst getOrient], plan MY and R0"
        }
        set left_box [$left_inst getBBox]
        set right_box [$right_inst getBBox]
        set channel [microns [expr {[$right_box xMin] - [$left_box xMax]}]]
        if {$channel < 8.0 || $channel > $::channel_max} {
            fault [format "pin channel of %s and %s is %.2f um" [format $name $left] [format $name $right] $channel]
        }
        lappend y [$left_box yMin] [$right_box yMin]
    }
    if {[llength [lsort -unique $y]] > 1} {
        fault "[format $name 0] to [format $name [expr {$count - 1}]] are not in one row"
    }
    return [lindex $y 0]
}

proc check_macros {block} {
    set die [$block getDieArea]
    set lanes {}
    for {set index 0} {$index < $::lane_count} {incr index} {
        set inst [$block findInst u_lane$index]
        if {$inst eq "NULL"} {
            fault "no lane u_lane$index"
            continue
        }
        set box [$inst getBBox]
        # Lanes stand a strip of rows off the edge where the settings give one
        set strip [expr {[info exists ::flow_settings::edge_strip] ?
            round($::flow_settings::edge_strip * [$block getDbUnitsPerMicron]) : 0}]
        if {$index < 4} {
            if {[$inst getOrient] ne "MX" || [$box yMax] != [$die yMax] - $strip} {
                fault "u_lane$index is not mirrored (MX) one strip from the north edge"
            }
        } elseif {[$inst getOrient] ne "R0" || [$box yMin] != [$die yMin] + $strip} {
            fault "u_lane$index is not upright (R0) one strip from the south edge"
        }
        lappend lanes $inst
    }
    foreach row {{0 1 2 3} {4 5 6 7}} {
        for {set i 1} {$i < [llength $row]} {incr i} {
            set west [$block findInst u_lane[lindex $row [expr {$i - 1}]]]
            set east [$block findInst u_lane[lindex $row $i]]
            if {$west eq "NULL" || $east eq "NULL"} {
                continue
            }
            set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
            if {$channel <= 0 || $channel > $::channel_max} {
                fault [format "channel between [$west getName] and [$east getName] is %.2f um" $channel]
            }
        }
    }
    set accumulator_y [check_pairs $block u_acc_ram%d $::accumulator_count]
    set hold_y [check_pairs $block u_hold_ram%d $::hold_count]
    if {$accumulator_y ne "" && $hold_y ne "" && $hold_y <= $accumulator_y} {
        fault "the hold buffers do not sit above the accumulator row"
    }
}

# Scan chains
proc passes_through {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^(BUF|INV|HB)} $master]
}

# Loads of a net, looking through buffers and inverters
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[passes_through $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loads_of [$output getNet]]
                }
            }
        } else {
            lappend found [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list port $bterm]
    }
    return $found
}

proc clock_of {inst} {
    set names {}
    foreach clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] {
        lappend names [get_name $clock]
    }
    return $names
}

proc check_chains {block chains} {
    set patterns $flow_settings::sync_first_stages
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    set chained 0
    dict for {number wanted} $chains {
        set in_port [$block findBTerm "scan_in\[$number\]"]
        set out_port [$block findBTerm "scan_out\[$number\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
            fault "scan chain $number has no ports"
            continue
        }
        set net [$in_port getNet]
        set clocks {}
        set length 0
        set last ""
        while {1} {
            set next {}
            foreach item [loads_of $net] {
                lassign $item kind load
                if {$kind eq "port"} {
                    if {[$load getName] eq "scan_out\[$number\]"} {
                        lappend next $item
                    }
                } elseif {[[$load getMTerm] getName] eq "SI"} {
                    lappend next $item
                }
            }
            if {[llength $next] != 1} {
                fault "scan chain $number forks or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
                break
            }
            lassign [lindex $next 0] kind step
            if {$kind eq "port"} {
                break
            }
            set last [$step getInst]
            incr length
            if {$length > 1000000} {
                fault "scan chain $number loops"
                break
            }
            lappend clocks {*}[clock_of $last]
            set net [[$last findITerm QN] getNet]
            if {$net eq "NULL"} {
                fault "scan chain $number breaks at [$last getName]"
                break
            }
        }
        set clocks [lsort -unique $clocks]
        incr chained $length
        puts [format "scan chain %2d: %5d flops, clocks {%s}" $number $length $clocks]
        if {$length == 0} {
            fault "scan chain $number is empty"
            continue
        }
        if {[llength $clocks] != 1} {
            fault "scan chain $number mixes clocks {$clocks}"
        } elseif {$wanted ne "" && $clocks ne $wanted} {
            fault "scan chain $number is on $clocks, plan $wanted"
        }
        if {$last ne ""} {
            foreach pattern $patterns {
                if {[string match $pattern [$last getName]]} {
                    fault "scan chain $number ends on the synchronizer stage [$last getName]"
                }
            }
        }
    }
    if {$chained != $scan_flops} {
        fault "$chained of $scan_flops scan flops are in the chains"
    }
}

set level $::env(LEVEL)
if {![dict exists $plan $level]} {
    puts "CHECK FAIL: no plan for level $level"
    exit 1
}
if {[catch run_check message]} {
    fault "check stopped: $message"
    puts $::errorInfo
}
finish
