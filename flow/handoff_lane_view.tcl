# Shift-mode timing view of the routed lane at one corner, for the top's shift views
# The flow's lane views are functional, where the scan inputs are cut and
# scan_en is held low, so the top's shift views take these instead. They are
# made as the flow makes its own, in shift mode.
set stage_corners [list $::env(CORNER)]
source [file join [file dirname [info script]] setup.tcl]

set TIMING_VIEWS 1
set ::clock_tree_built 1
open_stage final
read_spef $build/final.spef

set output $::env(OUTPUT_DIR)/${level}_$::env(CORNER).lib
write_timing_model -library_name ${level}_$::env(CORNER) -cell_name $level $output
file copy -force $build/$level.lef $::env(OUTPUT_DIR)/$level.lef
