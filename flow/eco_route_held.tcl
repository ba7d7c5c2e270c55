# Metal-only ECO, routing of the changed nets with every other net held
#
# The router moves wires that it was not asked to touch, and marking them FIXED stalls it, so
# this session runs apart from the flow's database, from the connected DEF. Every net that the
# ECO leaves alone becomes special, its wires turned into special wires of the same shapes,
# which the routers take as fixed metal of that net. Only the changed nets are then routed,
# and flow/eco_wires.py splices their wiring back into the connected DEF.
source [file join [file dirname [info script]] setup.tcl]
read_physical_views
read_def $::env(CONNECTED_DEF)

set block [ord::get_db_block]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

set changed {}
set file [open $build/eco_changes.rpt]
foreach line [split [read $file] "\n"] {
    if {[regexp {^  net (\S+)$} $line -> name]} {
        dict set changed $name 1
    }
}
close $file
if {![dict size $changed]} {
    fail "eco_changes.rpt lists no changed net"
}

# Held nets
set start [clock milliseconds]
set held 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    # A net without wires is made special too, so that the routers take up only the changed nets
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held as special wiring ($shapes shapes) in\
    [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"

foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "changed net $name is not in the connected DEF"
    }
    if {[$net getWire] ne "NULL"} {
        fail "changed net $name still has its base wiring"
    }
}

# Routes of the changed nets
# The session reads no constraints, so both routers route by length alone.
set start [clock milliseconds]
global_route -critical_nets_percentage 0 -congestion_report_file $build/eco_congestion.rpt -verbose
puts "eco: global route in [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"
set start [clock milliseconds]
detailed_route -output_drc $build/eco_route_drc.rpt -verbose 1
puts "eco: detailed route in [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"

proc violations {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
if {[violations $build/eco_route_drc.rpt]} {
    fail "[violations $build/eco_route_drc.rpt] routing violations left, see eco_route_drc.rpt"
}

set open {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend open $name
    }
}
if {[llength $open]} {
    fail "changed nets left without wiring" $open
}
write_def $build/eco_held_routed.def
