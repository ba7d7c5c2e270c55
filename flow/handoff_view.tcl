# Timing view or constraints of the routed top, in one mode at one corner

set stage_corners [list $::env(CORNER)]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] handoff_header.tcl]
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)

# Constraints
# The Liberty view is written without the input drivers, which the chip's own
# drivers replace; a driving cell would also be counted into every arc. The
# hand-off constraints keep them.
if {$::env(VIEW) eq "liberty"} {
    set file [open $::env(SDC)]
    set sdc [read $file]
    close $file
    set drivers [regsub -all -line {^\s*set_driving_cell\s.*$} $sdc {} sdc]
    if {$drivers != 1} {
        fail "expected one set_driving_cell line in $::env(SDC), found $drivers"
    }
    set ::env(SDC) $::env(WORK)/[file rootname [file tail $output]].sdc
    set file [open $::env(SDC) w]
    puts -nonewline $file $sdc
    close $file
}

# Routed top with the lanes' views
# The port budgets follow the propagated clock arrival, so the parasitics are
# read before the constraints, and again after them for the loads they set.
set ::clock_tree_built 1
read_db $build/final.odb
read_spef $::env(SPEF)
read_constraints
read_spef $::env(SPEF)

if {$::env(VIEW) eq "liberty"} {
    write_timing_model -library_name ${level}_${mode}_$corner -cell_name $level $output
    head_handoff_file $output c "Timing view of $level, mode $mode, corner $corner" flow/handoff_view.tcl
} else {
    # Every clock, budget and mean arrival is written out with its value, so
    # the file reads without the project's helpers.
    write_sdc -digits 3 $output
    head_handoff_file $output hash "Constraints of $level, mode $mode, timed at corner $corner" flow/handoff_view.tcl
}
