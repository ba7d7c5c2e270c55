# Libraries and rules shared by both levels

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# Standard cells first, as the first file sets the units (ps, fF); the SRAM views follow in ns.
read_liberty {*}$::env(LIBERTY_SS)
if {[info exists ::env(LIBERTY_MACROS)] && $::env(LIBERTY_MACROS) ne ""} {
    read_liberty {*}$::env(LIBERTY_MACROS)
}
read_lef {*}$::env(LEF_FILES)

# Cells left out
# Flops without a scan twin are barred, because the layout replaces every DFFHQN with an SDFH,
# and scan flops come only from that swap. The weakest sizes are barred as in the kit's own flow.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Register rules
# Registers keep the names and values of the RTL, so that sign-off's RTL checks and the
# equivalence check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Cells by threshold voltage, from the kit's name suffix; macros and blocks count as other
proc write_threshold_mix {file} {
    set counts [dict create R 0 L 0 SL 0 other 0]
    set cells [get_cells *]
    foreach cell $cells {
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
            set flavour other
        }
        dict incr counts $flavour
    }
    set channel [open $file w]
    puts $channel "flavour cells share"
    dict for {flavour count} $counts {
        puts $channel [format "%s %d %.1f%%" $flavour $count [expr {100.0 * $count / [llength $cells]}]]
    }
    close $channel
}
