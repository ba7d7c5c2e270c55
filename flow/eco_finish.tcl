# Metal-only ECO, fill and final views of the spliced layout
set stage_corners {SS FF}
set stage_modes {func shift}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_physical_views
read_def $build/eco_routed.def
read_constraints

set block [ord::get_db_block]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5

# Routing check of the whole layout
# The held session's own report covers the changed nets; this one covers every wire as spliced.
drt::check_drc -output_file $build/eco_drc.rpt
set file [open $build/eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$violations} {
    fail "$violations routing violations in the spliced layout, see eco_drc.rpt"
}

# Fill
# The base is filled already and no cell moves, so the step must place nothing.
set cells [llength [$block getInsts]]
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
if {[llength [$block getInsts]] != $cells} {
    fail "fill placed [expr {[llength [$block getInsts]] - $cells}] cells on the base"
}
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $build/antenna.rpt]
check_design_rules 1

# Final views
save_stage final
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v

# Timing on extracted wires, as the routing stage extracts them
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memory_masters {
    lappend lefs $platform/lef/$memory.lef
}
lappend lefs [lindex $block_views 0]
set script [open $build/final_extraction.tcl w]
puts $script [list set_thread_count $::env(THREADS)]
foreach lef $lefs {
    puts $script [list read_lef $lef]
}
puts $script [list read_def $build/final.def]
foreach {layer ohms} $cut_ohms {
    puts $script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
}
puts $script [list define_process_corner -ext_model_index 0 X]
puts $script [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules]
puts $script [list write_spef $build/final.spef]
close $script
file delete $build/final.spef
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
if {[catch {exec $openroad -no_splash -no_init -exit $build/final_extraction.tcl >& $build/final_extraction.log}] ||
    ![file exists $build/final.spef]} {
    fail "final extraction failed, see final_extraction.log"
}
read_spef $build/final.spef
report_corner_slack eco_timing.rpt
source [file join $flow_dir eco_lags.tcl]
report_lane_lags eco_lags.rpt
report_clock_tree eco_clocks.rpt $balanced_clocks
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner FF > $build/eco_hold_paths.rpt

# Slack before and after
proc read_slack {name} {
    set file [open $::build/$name]
    set rows [dict create]
    foreach line [lrange [split [read $file] "\n"] 1 end] {
        if {[llength $line] == 6} {
            lassign $line scene clock check wns tns failing
            dict set rows "$scene $clock $check" [list $wns $tns $failing]
        }
    }
    close $file
    return $rows
}
set before [read_slack eco_base_timing.rpt]
set after [read_slack eco_timing.rpt]
set report [open $build/eco_timing_change.rpt w]
puts $report [format "%-8s %-10s %-6s %10s %10s %8s %10s %10s" scene clock check base_wns eco_wns delta base_tns eco_tns]
dict for {key values} $before {
    lassign $key scene clock check
    lassign $values base_wns base_tns
    lassign [expr {[dict exists $after $key] ? [dict get $after $key] : {- - -}}] eco_wns eco_tns
    set delta [expr {[string is double -strict $base_wns] && [string is double -strict $eco_wns] ?
        [format %.1f [expr {$eco_wns - $base_wns}]] : "-"}]
    puts $report [format "%-8s %-10s %-6s %10s %10s %8s %10s %10s" $scene $clock $check $base_wns $eco_wns $delta \
        $base_tns $eco_tns]
}
close $report

# Lane lags before and after
proc read_lags {name} {
    set file [open $::build/$name]
    set rows [dict create]
    foreach line [lrange [split [read $file] "\n"] 1 end] {
        if {[llength $line] == 6} {
            dict set rows [lrange $line 0 1] [lrange $line 2 5]
        }
    }
    close $file
    return $rows
}
set before [read_lags eco_base_lags.rpt]
set after [read_lags eco_lags.rpt]
set report [open $build/eco_lags_change.rpt w]
puts $report [format "%-8s %-8s %17s %17s %9s %17s" lane scene base_ps eco_ps move_ps limits_ps]
set worst 0.0
dict for {key values} $before {
    lassign $values base_low base_high limit_low limit_high
    lassign [dict get $after $key] eco_low eco_high
    set move [expr {max(abs($eco_low - $base_low), abs($eco_high - $base_high))}]
    set worst [expr {max($worst, $move)}]
    puts $report [format "%-8s %-8s %8.1f %8.1f %8.1f %8.1f %9.1f %8s %8s" {*}$key $base_low $base_high $eco_low $eco_high \
        $move $limit_low $limit_high]
}
close $report
puts "eco: lane lags moved by [format %.1f $worst] ps at most"

# Wiring against the base
if {[catch {exec $::env(PYTHON) $flow_dir/eco_wires.py compare --base $::env(START_DEF) --eco $build/final.def \
        --report $build/eco_wires.rpt} message]} {
    fail "the ECO changes more than its nets" [split $message "\n"]
}
puts $message
puts "eco: $antennas antenna violations"
