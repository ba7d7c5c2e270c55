# Spare clusters of the top, placed after global placement
# Sourced by the stitch stage when the level's settings name spare_cells. On a layout that
# already holds clusters it only measures them, which is how a changed layout is checked.

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Center band
# The band runs between the lane rows, over the whole core. Its standard-cell area is the
# rows in it: rows are cut around every macro and left out of the lane channels, and the
# edge strips along the die edges lie outside the band.
set lanes {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
        lappend lanes $inst
    } elseif {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $lanes]} {
    fail "spares: no lane ($block_master) to bound the center band"
}
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set band_bottom [$die yMin]
set band_top [$die yMax]
foreach lane $lanes {
    set box [$lane getBBox]
    if {[$box yMax] < $middle} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}
set core [$block getCoreArea]
set band_left [$core xMin]
set band_right [$core xMax]

# Regions of the floorplan fence their own units in, and a cell outside their groups can't
# be placed there.
set regions {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend regions [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc region_at {x y} {
    foreach item $::regions {
        lassign $item region x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $region
        }
    }
    return ""
}

# Sample points of the band's rows, every other row and every micron along it, with
# both row ends.
set band_rows {}
set row_heights {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} {
        lappend band_rows $row
        lappend row_heights [$box yMin]
    }
}
set sampled {}
set index 0
foreach y [lsort -integer -unique $row_heights] {
    dict set sampled $y [expr {[incr index] % 2}]
}
set points {}
set step [dbu 1.0]
foreach row $band_rows {
    set box [$row getBBox]
    if {![dict get $sampled [$box yMin]]} {
        continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
        lappend points [list $x $y [region_at $x $y]]
    }
    lappend points [list [expr {[$box xMax] - 1}] $y [region_at [expr {[$box xMax] - 1}] $y]]
}
if {![llength $points]} {
    fail "spares: the center band holds no rows"
}

proc nearest_point {x y region} {
    set best ""
    set best_distance 0
    foreach point $::points {
        lassign $point px py point_region
        if {$region ne "*" && $point_region ne $region} {
            continue
        }
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

proc row_at {y} {
    foreach row $::band_rows {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    return ""
}

# Spare cells already in the layout, by cluster
proc spare_clusters {} {
    set clusters [dict create]
    foreach inst [$::block getInsts] {
        if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> number kind]} {
            dict lappend clusters $number $inst
        }
    }
    return $clusters
}

# Cluster places
# The grid clusters sit at the middles of equal cells of the band. Each unit gets a cluster
# at the nearest band point to the centre of its cells, inside its region if it is fenced.
proc place_targets {} {
    global block band_left band_right band_bottom band_top spare_grid spare_units
    set targets {}
    lassign $spare_grid columns rows
    set width [expr {double($band_right - $band_left) / $columns}]
    set height [expr {double($band_top - $band_bottom) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round($band_left + ($column + 0.5) * $width)}]
            set y [expr {round($band_bottom + ($row + 0.5) * $height)}]
            lappend targets [list grid [nearest_point $x $y *] ""]
        }
    }
    foreach unit $spare_units {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        set groups {}
        foreach inst [$block getInsts] {
            if {[string first "$unit." [$inst getName]] != 0} {
                continue
            }
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
            dict incr groups [$inst getGroup]
        }
        if {!$count} {
            fail "spares: unit $unit matches no cell"
        }
        set group [lindex [lsort -stride 2 -index 1 -integer -decreasing $groups] 0]
        set region [expr {$group eq "NULL" ? "" : [$group getRegion]}]
        set point [nearest_point [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $region]
        if {$point eq ""} {
            fail "spares: no row of the center band near unit $unit"
        }
        lappend targets [list $unit $point [expr {$group eq "NULL" ? "" : $group}]]
    }
    return $targets
}

# Placement
# Each cluster is one run of cells on the sites of a band row, clear of the taps and every
# other fixed cell, in the free run nearest its place. The movable cells are not yet legal
# here, so the detailed placement that follows clears them off the fixed spares.
# Legalizing the spares alone among the held cells scattered each cluster over the gaps
# of the global placement, up to 73 um from its place.
proc fixed_spans {} {
    set spans [dict create]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $spans
}

proc span_is_free {row x0 x1 group} {
    set box [$row getBBox]
    if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
        return 0
    }
    set region [expr {$group eq "" ? "" : [$group getRegion]}]
    foreach x [list $x0 [expr {$x1 - 1}]] {
        foreach y [list [$box yMin] [expr {[$box yMax] - 1}]] {
            if {[region_at $x $y] ne $region} {
                return 0
            }
        }
    }
    if {[dict exists $::taken [$box yMin]]} {
        foreach span [dict get $::taken [$box yMin]] {
            lassign $span left right
            if {$x0 < $right && $left < $x1} {
                return 0
            }
        }
    }
    return 1
}

proc free_run {x y width group} {
    global band_rows site_width
    set best ""
    set best_distance 0
    foreach row $band_rows {
        set box [$row getBBox]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($row_y - $y) > [dbu 12.0]} {
            continue
        }
        set origin [$box xMin]
        set start [expr {$origin + (($x - $width / 2 - $origin) / $site_width) * $site_width}]
        for {set offset 0} {$offset <= [dbu 12.0]} {incr offset $site_width} {
            foreach x0 [list [expr {$start - $offset}] [expr {$start + $offset}]] {
                set distance [expr {hypot($x0 + $width / 2 - $x, $row_y - $y)}]
                if {$best ne "" && $distance >= $best_distance} {
                    continue
                }
                if {[span_is_free $row $x0 [expr {$x0 + $width}] $group]} {
                    set best [list $row $x0]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

proc add_cluster {number target} {
    global block spare_cells taken
    lassign $target unit point group
    lassign $point x y region
    set name [format spare_%02d $number]
    set width 0
    foreach {kind master_name} $spare_cells {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            fail "spares: no master $master_name"
        }
        incr width [$master getWidth]
    }
    # A grid cluster that falls in a fenced region joins the region's group where there is
    # room, and otherwise moves out of it.
    if {$unit eq "grid" && $region ne ""} {
        set group [lindex [$region getGroups] 0]
    }
    set run [free_run $x $y $width $group]
    if {$run eq "" && $unit eq "grid" && $region ne ""} {
        set group ""
        lassign [nearest_point $x $y ""] x y
        set run [free_run $x $y $width $group]
    }
    if {$run eq ""} {
        fail "spares: no free run of [microns $width] um near [microns $x] [microns $y] for $name"
    }
    lassign $run row left
    set row_y [[$row getBBox] yMin]
    dict lappend taken $row_y [list $left [expr {$left + $width}]]

    set tie_net [odb::dbNet_create $block ${name}_tie_lo]
    set tie_master ""
    set cells {}
    foreach {kind master_name} $spare_cells {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${name}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        incr left [$master getWidth]
        if {$group ne ""} {
            $group addInst $inst
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            } elseif {[string match TIELO* $master_name]} {
                $iterm connect $tie_net
                set tie_master $master_name
            }
        }
        lappend cells $inst
    }
    if {$tie_master eq ""} {
        fail "spares: the cluster kit has no tie-low cell"
    }
    return $cells
}

# Reach
# The distance from a band point to the nearest cluster's centre, worst over the points.
proc cluster_centre {cells} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

proc worst_reach {centres} {
    set reach 0.0
    set worst {}
    foreach point $::points {
        lassign $point x y
        set nearest ""
        foreach centre $centres {
            lassign $centre centre_x centre_y
            set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $reach} {
            set reach $nearest
            set worst $point
        }
    }
    return [list [microns $reach] $worst]
}

set clusters [spare_clusters]
if {![dict size $clusters]} {
    set taken [fixed_spans]
    set spares {}
    set number 0
    foreach target [place_targets] {
        dict set cluster_units [format %02d $number] [lindex $target 0]
        set cells [add_cluster $number $target]
        lappend spares {*}$cells
        lappend centres [cluster_centre $cells]
        incr number
    }

    # Where the grid leaves a band point beyond the reach, as in the pin channels between
    # the accumulator pairs, a cluster is added at that point.
    for {set added 0} {$added < $spare_added_max} {incr added} {
        lassign [worst_reach $centres] reach point
        if {$reach <= $spare_reach} {
            break
        }
        dict set cluster_units [format %02d $number] reach
        set cells [add_cluster $number [list grid $point ""]]
        lappend spares {*}$cells
        lappend centres [cluster_centre $cells]
        incr number
    }
    global_connect

    # Spare gates and ties are kept from repair. A dont_touch flop stops the tree
    # builder, so the flops are only fixed in place.
    foreach inst $spares {
        if {![string match *_flop [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_*_tie_lo [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    set clusters [spare_clusters]
    odb::dbIntProperty_create $block spare_clusters [dict size $clusters]
}

# Count, area and reach
set gates 0
set flops 0
set cell_count 0
set area 0.0
set centres {}
set lines {}
dict for {number cells} $clusters {
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr cell_count
        regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind
        if {$kind eq "flop"} {
            incr flops
        } elseif {$kind ne "tie"} {
            incr gates
        }
        if {![$inst isFixed]} {
            fail "spares: [$inst getName] is not fixed"
        }
    }
    set centre [cluster_centre $cells]
    lappend centres $centre
    set unit [expr {[info exists cluster_units] && [dict exists $cluster_units $number] ?
        [dict get $cluster_units $number] : "-"}]
    lappend lines [format "cluster spare_%s  x %7.2f  y %7.2f  cells %2d  %s" $number \
        [microns [lindex $centre 0]] [microns [lindex $centre 1]] [llength $cells] $unit]
}
lassign [worst_reach $centres] reach worst

# The layout keeps the count it was given, so a cluster taken out later is seen.
lassign $spare_grid columns rows
set wanted [expr {$columns * $rows + [llength $spare_units]}]
set given [odb::dbIntProperty_find $block spare_clusters]
if {$given ne "NULL" && $given ne ""} {
    set wanted [expr {max($wanted, [$given getValue])}]
}
set report [open $build/spares.rpt w]
puts $report [format "FIGURE spare_clusters %d" [dict size $clusters]]
puts $report [format "FIGURE spare_cells %d" $cell_count]
puts $report [format "FIGURE spare_gates %d" $gates]
puts $report [format "FIGURE spare_flops %d" $flops]
puts $report [format "FIGURE spare_area_um2 %.3f" $area]
puts $report [format "FIGURE spare_reach_um %.2f" $reach]
puts $report [format "worst point x %.2f y %.2f, band y %.2f to %.2f" [microns [lindex $worst 0]] \
    [microns [lindex $worst 1]] [microns $band_bottom] [microns $band_top]]
puts $report [join $lines \n]
close $report
puts [format "spares: %d clusters, %d cells (%d gates, %d flops), %.3f um2, worst reach %.2f um" \
    [dict size $clusters] $cell_count $gates $flops $area $reach]

set faults {}
if {[dict size $clusters] < $wanted} {
    lappend faults "[dict size $clusters] clusters, the layout was given $wanted"
}
if {$gates < $spare_min_gates || $flops < $spare_min_flops} {
    lappend faults "$gates gates and $flops flops, at least $spare_min_gates and $spare_min_flops needed"
}
if {$reach > $spare_reach} {
    lappend faults [format "a band point lies %.2f um from the nearest cluster, over %.1f um" $reach $spare_reach]
}
if {[llength $faults]} {
    fail "spare clusters" $faults
}
