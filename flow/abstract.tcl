source [file join [file dirname [info script]] setup.tcl]

# The views leave out the input drivers, so that the top's own count once
set TIMING_VIEWS 1
open_stage placed

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Abstract
# A placed lane has no signal wires yet, so every layer that it will route on is
# closed to the top over the whole core; only its pins stay open.
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set core [$block getCoreArea]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
        odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
    }
}
write_abstract_lef -bloat_occupied_layers $build/$level.lef

# The north row of the top mirrors the lane, so the abstract allows it
set file [open $build/$level.lef]
set lef [read $file]
close $file
if {![regsub {(\n\s*CLASS BLOCK ;)} $lef "\\1\n  SYMMETRY X Y ;" lef]} {
    fail "abstract of $level has no CLASS BLOCK line"
}
set file [open $build/$level.lef w]
puts -nonewline $file $lef
close $file

# Timing view
# Clock latency and wires come from the placement and are estimates until the
# lane is routed.
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement
write_timing_model -library_name $level -cell_name $level $build/$level.lib
