# Clock lags of the hardened lanes at a top

# Each lane's constraints allow clk_h to lag its clk_s by a window at each scene.
# The lag is judged as flat timing sees it: from the last common point of the two
# clocks (the trunk's end), with early against late arrivals on the separate
# paths, so a lane's lag is a range.
proc rising_arrival {scene pin} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "no rising clock edge at [get_full_name $pin] in $scene"
    }
    return [list $early $late]
}

proc block_clock_lags {inst pins} {
    set lags {}
    foreach scene [lmap known [sta::scenes] {$known name}] {
        lassign [rising_arrival $scene [get_pins $::clock_common_pin]] common_early common_late
        lassign [rising_arrival $scene [get_pins [$inst getName]/[lindex $pins 0]]] first_early first_late
        lassign [rising_arrival $scene [get_pins [$inst getName]/[lindex $pins 1]]] second_early second_late
        set low [expr {($second_early - $common_early) - ($first_late - $common_late)}]
        set high [expr {($second_late - $common_late) - ($first_early - $common_early)}]
        dict set lags $scene [list $low $high]
    }
    return $lags
}

proc lag_cost {lags windows} {
    set cost 0.0
    dict for {scene range} $lags {
        if {![dict exists $windows $scene]} {
            continue
        }
        lassign [dict get $windows $scene] low high
        set middle [expr {($low + $high) / 2.0}]
        set half [expr {($high - $low) / 2.0}]
        foreach lag $range {
            set cost [expr {max($cost, abs($lag - $middle) / $half)}]
        }
    }
    return $cost
}

# Lag repair on the routed top
# Routing moves a lane's lag from what the trims saw on estimated wires by up to 12 ps.
# Where a lane's lag leaves the limits, the buffers that drive its two clock pins alone
# take the threshold voltage flavours that bring it nearest the middle. The flavours of a
# cell share its layout, so the routes stay as they are.
proc repair_block_clock_lags {pins limits} {
    set block [ord::get_db_block]
    set lib_db [ord::get_db]
    set lines {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm [lindex $pins 0]] eq "NULL"} {
            continue
        }
        set before [block_clock_lags $inst $pins]
        set cost [lag_cost $before $limits]
        if {$cost <= 1.0} {
            continue
        }
        set drivers {}
        foreach pin $pins {
            set net [[$inst findITerm $pin] getNet]
            set driver [[$net getFirstOutput] getInst]
            if {[llength [$net getITerms]] != 2
                || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$driver getMaster] getName] -> stem flavour]} {
                fail "lag repair: [$inst getName]/$pin is not driven by a buffer of its own"
            }
            lappend drivers [list $driver $stem $flavour]
        }
        set flavours {}
        foreach item $drivers {
            lassign $item driver stem
            set present {}
            foreach flavour {R L SL} {
                if {[$lib_db findMaster $stem$flavour] ne "NULL"} {
                    lappend present $flavour
                }
            }
            lappend flavours $present
        }
        set best [list $cost {}]
        foreach first [lindex $flavours 0] {
            foreach second [lindex $flavours 1] {
                foreach item $drivers flavour [list $first $second] {
                    lassign $item driver stem
                    $driver swapMaster [$lib_db findMaster $stem$flavour]
                }
                set trial [lag_cost [block_clock_lags $inst $pins] $limits]
                if {$trial < [lindex $best 0]} {
                    set best [list $trial [list $first $second]]
                }
            }
        }
        set chosen [lindex $best 1]
        if {![llength $chosen]} {
            set chosen [lmap item $drivers {lindex $item 2}]
        }
        set names {}
        foreach item $drivers flavour $chosen {
            lassign $item driver stem
            $driver swapMaster [$lib_db findMaster $stem$flavour]
            lappend names [$driver getName]=$stem$flavour
        }
        set line [format "%s: %s" [$inst getName] [join $names ", "]]
        dict for {scene range} [block_clock_lags $inst $pins] {
            append line [format "  %s %.1f to %.1f (was %.1f to %.1f)" $scene {*}$range {*}[dict get $before $scene]]
        }
        lappend lines $line
        puts "lag repair: $line"
    }
    return $lines
}
