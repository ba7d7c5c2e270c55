# Kit and memory views by corner, shared by the timing checks

proc corner_liberty_files {platform corner} {
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
            if {![llength $found]} {
                check_fail "no $group $vt Liberty for corner $corner"
            }
            lappend files [lindex $found 0]
        }
    }
    # The memories have one typical view for every corner
    foreach memory {fakeram7_128x64 fakeram_256x64} {
        lappend files $platform/lib/NLDM/$memory.lib
    }
    return $files
}

proc check_fail {what} {
    puts "CHECK FAIL: $what"
    exit 1
}

proc need_files {args} {
    foreach path $args {
        if {![file readable $path]} {
            check_fail "cannot read $path"
        }
    }
}

# Netlists of a level, linked flat. At the top every lane instance takes the lane's netlist
# and parasitics; a lane alone is its own top.
proc link_level {level top_netlist lane_netlist} {
    global lanes
    if {$level eq "marne"} {
        need_files $top_netlist $lane_netlist
        read_verilog $lane_netlist
        read_verilog $top_netlist
    } else {
        need_files $lane_netlist
        read_verilog $lane_netlist
    }
    link_design $level

    set lanes {}
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq "marne_lane"} {
            lappend lanes [get_full_name $cell]
        }
    }
    if {$level eq "marne" && [llength $lanes] != 8} {
        check_fail "[llength $lanes] lane instances linked, not 8"
    }
}

proc read_level_parasitics {level top_spef lane_spef} {
    global lanes
    if {$level eq "marne"} {
        need_files $top_spef $lane_spef
        read_spef $top_spef
        foreach lane $lanes {
            read_spef -path $lane $lane_spef
        }
    } else {
        need_files $lane_spef
        read_spef $lane_spef
    }
}

# A warning from read_sdc means a command that matched nothing or was dropped. The note on
# nets without parasitics comes from the timing that the port budgets start, and is left out.
proc read_clean_constraints {sdc} {
    need_files $sdc
    tee -variable ::sdc_messages [list read_sdc $sdc]
    set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $::sdc_messages]
    set faults [lsearch -all -inline -not $faults {*STA-3366*}]
    if {[llength $faults]} {
        check_fail "constraints in $sdc do not load cleanly: [lindex $faults 0]"
    }
}
