# Timing view or constraints of the routed top, in one mode at one corner

set stage_corners [list $::env(CORNER)]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] handoff_header.tcl]
source [file join [file dirname [info script]] handoff_tables.tcl]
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
    set driver_lines [regexp -all -inline -line {^\s*set_driving_cell\s.*$} $sdc]
    set drivers [regsub -all -line {^\s*set_driving_cell\s.*$} $sdc {} sdc]
    if {$drivers != 1} {
        fail "expected one set_driving_cell line in $::env(SDC), found $drivers"
    }
    set cell_derates [regexp -all -inline -line {^\s*set_timing_derate\s+-(?:early|late)\s+\S+\s+-cell_delay\s*$} $sdc]
    set load_lines [regexp -all -inline -line {^\s*set_load\s.*$} $sdc]
    set stem $::env(WORK)/[file rootname [file tail $output]]
    set ::env(SDC) $stem.sdc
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

if {$::env(VIEW) ne "liberty"} {
    # Every clock, budget and mean arrival is written out with its value, so
    # the file reads without the project's helpers.
    write_sdc -digits 3 $output
    head_handoff_file $output hash "Constraints of $level, mode $mode, timed at corner $corner" flow/handoff_view.tcl
    exit
}

write_timing_model -library_name ${level}_${mode}_$corner -cell_name $level $stem.raw.lib
set file [open $stem.raw.lib]
set text [read $file]
close $file
set templates [view_templates $text]

# Ports with arcs, and the data slews of each input's check tables
proc collect_check_table {pin timing kind template rows} {
    global templates slews ports
    set type [dict get $timing timing_type]
    if {$type eq "rising_edge"} {
        dict set ports $pin out
    }
    if {$type ni {setup_rising hold_rising}} {
        return {}
    }
    dict set ports $pin in
    set axis [view_axis $templates $template constrained_pin_transition]
    set related [view_axis $templates $template related_pin_transition]
    if {!$axis || !$related} {
        fail "the $type table of $pin has no data and clock slew axes"
    }
    if {[lsearch -real [dict get $templates $template index_$related] 0] != 0} {
        fail "the $type table of $pin does not start at a clock slew of 0"
    }
    set values [dict get $templates $template index_$axis]
    dict lappend slews $pin {*}$values
    return {}
}
set slews {}
set ports {}
view_rewrite $text collect_check_table
dict for {pin values} $slews {
    dict set slews $pin [lsort -real -unique $values]
}

# Clock roots
# Each clock belongs to the clock port that its master chain starts from, as the view
# relates its arcs to the clock ports only.
write_sdc -digits 3 $stem.clocks.sdc
set file [open $stem.clocks.sdc]
set clock_text [read $file]
close $file
set roots {}
set targets {}
set masters {}
foreach line [split $clock_text "\n"] {
    if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]$} $line -> name port]} {
        dict set roots $name $port
        dict set targets $port $name
    } elseif {[regexp {^create_generated_clock -name (\S+) -source \[get_(?:ports|pins) \{([^\}]+)\}\].*\[get_(?:ports|pins) \{([^\}]+)\}\]$} $line -> name source target]} {
        dict set masters $name $source
        dict set targets $target $name
    }
}
foreach name [dict keys $masters] {
    set clock $name
    for {set depth 0} {$depth < 10 && ![dict exists $roots $name]} {incr depth} {
        set source [dict get $masters $clock]
        if {![dict exists $targets $source]} {
            break
        }
        set clock [dict get $targets $source]
        if {[dict exists $roots $clock]} {
            dict set roots $name [dict get $roots $clock]
        } elseif {![dict exists $masters $clock]} {
            break
        }
    }
    if {![dict exists $roots $name]} {
        fail "clock $name traces back to no clock port"
    }
}

# Data slew axis of the check tables
# The writer takes each setup table's dependence on the data slew from the early data
# path, scaled by the derates, and the late path depends more on it: on pwdata[29] at FF
# the table read 65.2 ps at a 20 ps slew where timing of the top read 67.1. Each input
# is timed again at every data slew of its tables, with the clocks at no slew as in the
# tables' first row, and every row takes the change in slack from the first slew in
# place of its own. The clock slew axis and the first column stay as written.
set steps [tcl::mathfunc::max 0 {*}[lmap values [dict values $slews] {llength $values}]]
set swept {}
for {set step 0} {$step < $steps} {incr step} {
    dict for {pin values} $slews {
        set slew [lindex $values [expr {min($step, [llength $values] - 1)}]]
        set_input_transition $slew [get_ports $pin]
    }
    dict for {pin values} $slews {
        if {$step >= [llength $values]} {
            continue
        }
        foreach rf {rise fall} {
            foreach {type delay} {setup_rising max hold_rising min} {
                dict set swept $pin $type $rf [lindex $values $step] [view_port_slacks [get_ports $pin] in $rf $delay $roots]
            }
        }
    }
}

proc resweep_check_table {pin timing kind template rows} {
    global templates swept
    set type [dict get $timing timing_type]
    if {$type ni {setup_rising hold_rising}} {
        return {}
    }
    set rf [expr {$kind eq "rise_constraint" ? "rise" : "fall"}]
    set root [dict get $timing related_pin]
    set axis [view_axis $templates $template constrained_pin_transition]
    set related [view_axis $templates $template related_pin_transition]
    set first [lsearch -real [dict get $templates $template index_$related] 0]
    set values [dict get $templates $template index_$axis]
    set row0 [expr {$related == 1 ? [lindex $rows $first] : [lmap row $rows {lindex $row $first}]}]
    set offsets {}
    foreach value $values written $row0 {
        foreach slew [list [lindex $values 0] $value] {
            set slacks [dict get $swept $pin $type $rf $slew]
            if {![dict exists $slacks $root]} {
                fail "$pin has a $type arc on $root ($kind) that timing of the top does not find"
            }
            set at($slew) [dict get $slacks $root]
        }
        set timed [expr {$at([lindex $values 0]) - $at($value)}]
        lappend offsets [expr {$timed - ($written - [lindex $row0 0])}]
    }
    return [view_shift_rows $rows $axis $offsets]
}
set text [view_rewrite $text resweep_check_table]
set file [open $stem.slew.lib w]
puts -nonewline $file $text
close $file

# Input drivers
# The view's pins carry the whole port net as one capacitance, while timing of the top
# sees its wires' resistance, which shields the driver from most of it. On the view the
# driver is thus slower, by up to 5 ps at FF (pwdata[29]), and its edge too, and the view
# reads hold at the inputs and setup at the clock pins better than the top does. Each
# port's slack is taken here with no driver and with the hand-off driving cell, and
# flow/handoff_boundary.tcl makes the driver change each slack on the view as much.
set port_clocks {}
foreach {-> clock port} [regexp -all -inline -line \
        {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $clock_text] {
    if {[dict exists $ports $port] && !([dict exists $port_clocks $port] && $clock in [dict get $port_clocks $port])} {
        dict lappend port_clocks $port $clock
    }
}
dict for {pin values} $slews {
    set_input_transition 0 [get_ports $pin]
}
# The port delays are set again at 0 from the clock ports, since a generated clock's own
# latency, and a reference pin's, would move them with the clock's driver.
set root_clocks {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        dict set root_clocks [dict get $roots [get_name $clock]] [get_name $clock]
    }
}
set port_roots {}
dict for {pin direction} $ports {
    if {![dict exists $port_clocks $pin]} {
        fail "$pin has arcs in the view and no port delay"
    }
    foreach clock [dict get $port_clocks $pin] {
        unset_${direction}put_delay -clock [get_clocks $clock] [get_ports $pin]
    }
    foreach root [lsort -unique [lmap clock [dict get $port_clocks $pin] {dict get $roots $clock}]] {
        set_${direction}put_delay 0 -clock [get_clocks [dict get $root_clocks $root]] -add_delay [get_ports $pin]
        dict lappend port_roots $pin $root
    }
    if {$direction eq "in" && abs([get_property [get_ports $pin] arrival_max_rise]) > 1e-3} {
        fail "the delays of $pin on [dict get $port_clocks $pin] were not replaced"
    }
}
set plain [view_slacks $ports $roots]
foreach line $driver_lines {
    eval $line
}
set driven [view_slacks $ports $roots]

set periods {}
foreach clock [all_clocks] {
    if {[dict exists $roots [get_name $clock]] && ![get_property $clock is_generated]} {
        dict set periods [dict get $roots [get_name $clock]] [get_property $clock period]
    }
}
set file [open $stem.drivers w]
puts $file [list drivers $driver_lines settings [concat $cell_derates $load_lines] periods $periods \
    ports $ports clocks $port_roots plain $plain driven $driven]
close $file
puts "HANDOFF VIEW: [dict size $slews] inputs swept over $steps data slews, [dict size $ports] ports timed with and without their drivers"
