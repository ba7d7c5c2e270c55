# Timing view of the routed level at one corner, in a session with that corner
# alone: with several loaded, every view would take the slow clock-to-output.
set stage_corners [list $::env(CORNER)]
source [file join [file dirname [info script]] setup.tcl]

# The views leave out the input drivers and the clk_h lag, which the top
# supplies with its own drivers and divider.
set TIMING_VIEWS 1
set ::clock_tree_built 1
open_stage final
read_spef $build/final.spef

write_timing_model -library_name ${level}_$::env(CORNER) -cell_name $level $build/${level}_$::env(CORNER).lib
