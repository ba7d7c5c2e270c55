# Synthesis of the lane partition
# Words: build folder, RTL files; LAGS overrides the lane's own lag count for a size study

set build [lindex $argv 0]
set sources [lrange $argv 1 end]

source [file join [file dirname [info script]] synth_setup.tcl]

set_reset_inputs {rst_s_n rst_h_n}
if {[info exists ::env(LAGS)] && $::env(LAGS) ne ""} {
    read_rtl -parameter LAGS=$::env(LAGS)
}
read_rtl -top marne_lane {*}$sources

set SIGNOFF_MODE func
set SIGNOFF_CORNER SS
read_sdc -read_dir /opt/signoff constraints/marne_lane.sdc

synthesize -stages $build/stages

write_netlist $build/synth.v
report_results > $build/synth_results.txt
report_cell_usage > $build/synth_cells.txt
write_threshold_mix $build/synth_vt.txt
report_estimate -path_count 4 > $build/synth_estimate.txt
report_checks -path_count 20 -format end > $build/synth_ends.txt
foreach clock {clk_s clk_h} {
    set ends [all_registers -clock $clock -data_pins]
    report_checks -to $ends -path_count 20 -format end > $build/synth_ends_$clock.txt
    report_checks -to $ends > $build/synth_path_$clock.txt
}
