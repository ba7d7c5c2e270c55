source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage final

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Abstract
# The lane owns every layer up to its top routing layer over its whole core, so
# the top routes over it on the layers above alone; only the pins stay open.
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
