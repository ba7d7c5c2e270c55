# Timing view of the routed lane in one mode at one corner, for the top's hand-off views
# The flow's lane views are functional, where the scan inputs are cut and
# scan_en is held low, and read the flow's own extraction. These are made as
# the flow makes its own, in the mode that SIGNOFF_MODE names and with the
# hand-off parasitics of the corner, the extraction that sign-off and flat
# timing read, so that every lane arc carries one extraction and one derate.
set stage_corners [list $::env(CORNER)]
source [file join [file dirname [info script]] setup.tcl]

set TIMING_VIEWS 1
set ::clock_tree_built 1
open_stage final
read_spef $::env(SPEF)

set output $::env(OUTPUT_DIR)/${level}_$::env(CORNER).lib
write_timing_model -library_name ${level}_$::env(CORNER) -cell_name $level $output
file copy -force $build/$level.lef $::env(OUTPUT_DIR)/$level.lef
