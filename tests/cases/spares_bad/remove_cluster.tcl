# The top's stitched layout with one spare cluster taken out (failing case of the spare check)
source [file join [file dirname [info script]] ../../../flow/setup.tcl]
read_db $::env(DESIGN)
set block [ord::get_db_block]

set net [$block findNet $::env(REMOVED)_tie_lo]
if {$net ne "NULL"} {
    $net setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
    if {[string match $::env(REMOVED)_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$net ne "NULL"} {
    odb::dbNet_destroy $net
}
puts "removed $removed cells of $::env(REMOVED)"

source [file join $flow_dir spares.tcl]
