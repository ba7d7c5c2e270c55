# Abstract of the routed top, with the chip bus bands left open

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] handoff_header.tcl]
set output $::env(OUTPUT)

read_db $build/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Chip bus bands
# The bands are the routing obstructions that the floorplan drew on the bus
# layer, read back from the layout and held to the settings.
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $bus_layer} {
        lappend bands [list [$box xMin] [$box xMax]]
    }
}
set bands [lsort -integer -index 0 $bands]
set planned {}
for {set x 0.0} {$x < [microns [$die xMax]]} {set x [expr {$x + $bus_band_period}]} {
    lappend planned [list [dbu $x] [expr {min([dbu [expr {$x + $bus_band_width}]], [$die xMax])}]]
}
if {$bands ne $planned} {
    fail "the $bus_layer obstructions of the layout are not the planned bus bands" [list "layout: $bands" "plan: $planned"]
}

# Nothing of the top may lie in a band, pins included
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne $bus_layer} {
                continue
            }
            foreach band $bands {
                if {[$box xMax] > [lindex $band 0] && [$box xMin] < [lindex $band 1]} {
                    fail "pin [$port getName] lies in the bus band at [microns [lindex $band 0]] um"
                }
            }
        }
    }
}

# Supply pins on their own layer only
foreach net {VDD VSS} {
    set layers {}
    foreach pin [[$block findBTerm $net] getBPins] {
        foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    if {[lsort -unique $layers] ne [list $supply_pin_layer]} {
        fail "supply pins of $net are on [lsort -unique $layers], not $supply_pin_layer alone"
    }
}

# Abstract
# Every layer in use is blocked over the die, as in the lane's own abstract,
# and the bus layer everywhere but in the bands. Blockages are clipped to the
# die, which the writer's grown shapes overhang by half a rail.
set raw [file rootname $output].raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set file [open $raw]
set lef [read $file]
close $file
if {![regexp {\n(\s*)OBS\n(.*?)\n\s*END\n} $lef -> indent obstructions]} {
    fail "the abstract has no obstructions"
}
set layers {}
foreach {-> layer} [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*;} $obstructions] {
    lappend layers $layer
}
if {[lsearch $layers $bus_layer] < 0} {
    fail "the abstract does not block $bus_layer"
}
set die_rect [format "%.3f %.3f %.3f %.3f" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set blocked {}
foreach layer $layers {
    append blocked "$indent  LAYER $layer ;\n"
    if {$layer ne $bus_layer} {
        append blocked "$indent   RECT $die_rect ;\n"
        continue
    }
    set x [$die xMin]
    foreach band [concat $bands [list [list [$die xMax] [$die xMax]]]] {
        if {[lindex $band 0] > $x} {
            append blocked [format "%s   RECT %.3f %.3f %.3f %.3f ;\n" $indent [microns $x] [microns [$die yMin]] \
                [microns [lindex $band 0]] [microns [$die yMax]]]
        }
        set x [lindex $band 1]
    }
}
regsub {\n(\s*)OBS\n.*?\n(\s*END\n)} $lef "\n\\1OBS\n[string map {\\ \\\\ & \\&} $blocked]\\2" lef
set file [open $output w]
puts -nonewline $file $lef
close $file
file delete $raw
head_handoff_file $output hash "Abstract of $level: pins, supply pins on $supply_pin_layer, and $bus_layer open in the chip bus bands" flow/handoff_abstract.tcl
puts "handoff: abstract with [llength $bands] open $bus_layer bands"
