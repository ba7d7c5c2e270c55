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
set held_nets {}
if {[info exists repair_holds_memory_outputs] && $repair_holds_memory_outputs} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] eq $block_master} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend held_nets $net
            }
        }
    }
    puts "memory output nets held out of repair: [llength $held_nets]"
}
repair_design
foreach net $held_nets {
    $net setDoNotTouch 0
}

check_design_rules 0
save_stage global_place
