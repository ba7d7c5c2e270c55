# Instance power on the sign-off's own power inputs, and the registers' clock-pin share of it
set signoff $::env(SIGNOFF_DIR)
set corner $::env(CORNER)
set output $::env(OUTPUT_DIR)
set_thread_count $::env(THREADS)

# Views
# The kit's cells at the power corner and the views the sign-off wrote for the macros
# and hardened blocks.
foreach file [concat $::env(LIBERTY) [lsort [glob -nocomplain $signoff/power/macro*.lib]]] {
    read_liberty $file
}
read_db $signoff/layout/final.odb

# The extraction names its own hierarchy divider
set spef $signoff/parasitics/$corner.spef
set handle [open $spef]
set divider /
while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        break
    }
}
close $handle
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Loads and workload activity
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
namespace eval ::so {}
source $signoff/activity/activity.tcl

proc plain_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

# Every instance
set scene [sta::cmd_scene]
set instances [dict create]
set table [open $output/power_instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set name [plain_name $inst]
    dict set instances $name $inst
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $table

# Registers with their data still
# Each line of the register list gives an instance and its clock pin.
set registers {}
set handle [open $::env(REGISTERS)]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign $line name clock_pin
    if {![dict exists $instances $name]} {
        puts "POWER FAIL: register $name is not in the sign-off's database"
        exit 1
    }
    set inst [dict get $instances $name]
    lappend registers [list $name $inst $clock_pin [lindex [sta::instance_power $inst $scene] 0]]
}
close $handle

# Registers with the clock alone
# Every other signal pin of a register stops toggling and keeps its duty, so that the
# clock pin's state-dependent tables see the same states. Only the registers' own power
# is read afterwards: the cells around them keep their annotated activity. The duties are
# read before any is set, because each read after a change propagates the activity of the
# whole design again.
set stilled {}
foreach item $registers {
    lassign $item name inst clock_pin
    foreach pin [get_pins -of_objects $inst] {
        if {[lindex [split [get_full_name $pin] /] end] eq $clock_pin || [get_property $pin direction] ni {input output}} {
            continue
        }
        lappend stilled $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $stilled {
    sta::set_power_pin_activity $pin 0.0 $duty
}
set table [open $output/register_clock_pins.tsv w]
puts $table "instance\tclock_pin\tinternal_w\tclock_internal_w"
foreach item $registers {
    lassign $item name inst clock_pin internal
    set clock_internal [lindex [sta::instance_power $inst $scene] 0]
    puts $table [join [list $name $clock_pin $internal $clock_internal] \t]
}
close $table
puts "POWER DONE: [dict size $instances] instances, [llength $registers] registers"
