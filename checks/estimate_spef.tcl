# Estimated parasitics of a level before extraction, written as SPEF for flat timing, with its
# netlist where the flow writes none for the stage

source [file join [file dirname [info script]] kit_views.tcl]

set platform $::env(PLATFORM_DIR)
set database $::env(DATABASE)
set spef $::env(SPEF)
need_files $database
set_thread_count $::env(THREADS)

foreach file [corner_liberty_files $platform SS] {
    read_liberty $file
}
read_db $database
source $platform/setRC.tcl

estimate_parasitics -placement -spef_file $spef
need_files $spef
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
    write_verilog -remove_cells {TAPCELL* FILLER*} $::env(NETLIST)
    need_files $::env(NETLIST)
}
puts "ESTIMATE DONE: $spef"
