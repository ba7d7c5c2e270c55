source [file join [file dirname [info script]] setup.tcl]
open_stage scan

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Placement
# Timing weights the nets, but the placer's own buffering and sizing is not kept: at the
# top it added 15,386 buffers (44% of the cell area) on paths that met the clock by over
# 160 ps once the tree was built. Repair after placement and after the tree adds what the
# limits and the clock need.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# Repair
estimate_parasitics -placement
if {[info exists max_fanout]} {
    set_max_fanout $max_fanout [current_design]
}
repair_design

check_design_rules 0
save_stage global_place
