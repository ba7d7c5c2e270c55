# Metal-only ECO, connections: the ECO script rewires the routed base
set stage_corners {SS FF}
set stage_modes {func shift}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_db $::env(START_DB)
read_constraints

set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# Timing of the base on its own extraction
read_spef $::env(START_SPEF)
report_corner_slack eco_base_timing.rpt
source [file join $flow_dir eco_lags.tcl]
report_lane_lags eco_base_lags.rpt

# Cells and connections of the base
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set base_pins [dict create]
foreach net [$block getNets] {
    dict set base_pins [$net getName] [net_pins $net]
}
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [cell_state $inst]
}

# The change
source $::env(ECO_SCRIPT)

# Nets whose pins changed
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne [net_pins $net]} {
        lappend changed $name
    }
}
set removed_nets {}
foreach name [dict keys $base_pins] {
    if {[$block findNet $name] eq "NULL"} {
        lappend removed_nets $name
    }
}
if {![llength $changed]} {
    fail "the ECO script changed no connection"
}

# A metal-only change keeps every cell as it is
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        lappend faults "added $name"
    } elseif {[dict get $base_cells $name] ne [cell_state $inst]} {
        lappend faults "changed $name: [dict get $base_cells $name] -> [cell_state $inst]"
    }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
    lappend faults "[expr {[dict size $base_cells] - [llength [$block getInsts]]}] cells fewer than the base"
}
if {[llength $faults]} {
    fail "the ECO script changed cells" $faults
}

# Spare cells taken
set spares_used {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![string match spare_*_tie_lo [$net getName]] &&
            [lsearch -exact $changed [$net getName]] >= 0} {
            lappend spares_used [list $name [[$inst getMaster] getName] [$inst getLocation]]
            break
        }
    }
}

# The changed nets lose their wires and are routed again in the held session
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set report [open $build/eco_changes.rpt w]
puts $report "cells added: 0"
puts $report "cells removed: 0"
puts $report "cells moved: 0"
puts $report "cells resized: 0"
puts $report "spare cells used: [llength $spares_used]"
foreach item $spares_used {
    lassign $item name master location
    puts $report [format "  spare %s %s at %.3f %.3f" $name $master [microns [lindex $location 0]] \
        [microns [lindex $location 1]]]
}
puts $report "nets removed: [llength $removed_nets]"
foreach name [lsort $removed_nets] {
    puts $report "  removed net $name"
}
puts $report "nets changed: [llength $changed]"
foreach name [lsort $changed] {
    puts $report "  net $name"
}
close $report
puts "eco: [llength $changed] nets changed, [llength $spares_used] spare cells used"

write_def $build/eco_connected.def
