# Synthesis of the top level, with the lanes as hardened blocks
# Words: build folder, RTL files; LANE_LIBERTY names the lane's timing view once there is one

set build [lindex $argv 0]
set sources [lrange $argv 1 end]

source [file join [file dirname [info script]] synth_setup.tcl]

# Lane view
# Without a view the lane stays a black box of its RTL ports, with guessed pin times.
if {[info exists ::env(LANE_LIBERTY)] && $::env(LANE_LIBERTY) ne ""} {
    read_liberty $::env(LANE_LIBERTY)
    set sources [lsearch -all -inline -not $sources */marne_lane.v]
    read_rtl -top marne {*}$sources
} else {
    read_rtl -top marne -blackbox marne_lane {*}$sources
}

set SIGNOFF_MODE func
set SIGNOFF_CORNER SS
read_sdc -read_dir /opt/signoff constraints/marne.sdc

# Metal revision cells
# Without these the unread tie-high cells are dropped, and the low cells' nets may be merged or
# buffered. Kept as written, every bit is read from its own low cell's net, so that moving a
# bit's wire to its high cell in metal flips that bit.
set_dont_touch [get_cells u_apb.u_revision.u_*]
set_dont_touch [get_nets u_apb.u_revision.low_*]

synthesize -stages $build/stages

write_netlist $build/synth.v
report_results > $build/synth_results.txt
report_cell_usage > $build/synth_cells.txt
write_threshold_mix $build/synth_vt.txt
report_estimate -path_count 4 > $build/synth_estimate.txt
report_checks -path_count 20 -format end > $build/synth_ends.txt
foreach clock {clk_s clk_h clk_q pclk} {
    set ends [all_registers -clock $clock -data_pins]
    report_checks -to $ends -path_count 20 -format end > $build/synth_ends_$clock.txt
    report_checks -to $ends > $build/synth_path_$clock.txt
}
set readout [get_ports {axis_tdata[*] axis_tvalid axis_tlast}]
report_checks -to $readout -path_count 20 -format end > $build/synth_ends_axis_aclk.txt
report_checks -to $readout > $build/synth_path_axis_aclk.txt
