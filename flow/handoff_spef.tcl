# Parasitics of a routed level at each corner, for hand-off

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set_thread_count $::env(THREADS)

proc fail {what} {
    puts "HANDOFF FAIL: $what"
    exit 1
}

# Layout
# The routed DEF with the kit's LEFs, and the lane's abstract at the top.
foreach lef [concat $::env(LEF_FILES) $::env(BLOCK_LEF)] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    fail "the DEF holds [$block getName], not $level"
}

# Via resistance
# The technology LEF gives the cut layers none, so each takes the kit's
# resistance per cut from setRC.tcl, which states it in kilohms.
set file [open $platform/setRC.tcl]
set rc [read $file]
close $file
set vias [regexp -all -inline -line {^set_layer_rc -via (V\d+) -resistance (\S+)} $rc]
if {![llength $vias]} {
    fail "no via resistance in $platform/setRC.tcl"
}
foreach {line via kilohms} $vias {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
}

# Extraction by corner
# Each corner takes its model of the extraction rules. The ASAP7 rules hold a
# single model, so all three corners get the same parasitics; the sign-off
# extracts its corners the same way.
set rules $platform/rcx_patterns.rules
set models {}
foreach line [split [exec grep -E {^DensityModel [0-9]+} $rules] "\n"] {
    lappend models [lindex $line 1]
}
set corner_models [dict create SS 0 TT 0 FF 0]
set extracted ""
foreach corner $::env(CORNERS) {
    set model [dict get $corner_models $corner]
    if {[lsearch $models $model] < 0} {
        fail "the rules in $rules have no model $model for corner $corner"
    }
    if {$model ne $extracted} {
        define_process_corner -ext_model_index $model $corner
        extract_parasitics -ext_model_file $rules
        set extracted $model
    }
    write_spef $::env(OUTPUT_DIR)/${level}_$corner.spef
    puts "handoff: wrote ${level}_$corner.spef from model $model"
}
