# Views, settings and helpers shared by every stage

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
source $flow_dir/$level.tcl

# Hardened blocks and memories the level may hold
set memory_masters {fakeram7_128x64 fakeram_256x64}
set block_views {}
if {[info exists block_master]} {
    set block_views [list $::env(LANE_BUILD)/$block_master.lef $::env(LANE_BUILD)/$block_master.lib]
}

# Slow corner Liberty
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
    }
}
foreach memory $memory_masters {
    read_liberty $platform/lib/NLDM/$memory.lib
}
if {[llength $block_views]} {
    read_liberty [lindex $block_views 1]
}

proc read_physical_views {} {
    global platform memory_masters block_views
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach memory $memory_masters {
        read_lef $platform/lef/$memory.lef
    }
    if {[llength $block_views]} {
        read_lef [lindex $block_views 0]
    }
}

# Constraints must load without a warning, because a warning from read_sdc means a
# command that matched nothing or was dropped.
proc read_constraints {} {
    foreach sdc $::env(SDC) {
        tee -variable ::sdc_messages [list read_sdc $sdc]
        set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $::sdc_messages]
        if {[llength $faults]} {
            fail "constraints in $sdc do not load cleanly" $faults
        }
    }
    source $::platform/setRC.tcl
}

proc fail {what {details {}}} {
    puts "FLOW FAIL: $what"
    foreach line [lrange $details 0 19] {
        puts "  $line"
    }
    if {[llength $details] > 20} {
        puts "  ... [expr {[llength $details] - 20}] more"
    }
    exit 1
}

proc open_stage {name} {
    read_db $::build/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A chain head's scan input comes from a scan_in port, through buffers at most
proc chain_head {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        return 0
    }
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            if {[string match scan_in* [$port getName]]} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] getFirstInput] getNet]
    }
    return 0
}

# Placement rules
# A stage stops on an unconstrained endpoint, an unclocked register, a macro out
# of place or a cell off the supply nets. Before the chains are stitched the
# scan inputs are open, and before legalization no cell sits on its rails, so
# those two are judged from the detailed placement on.
proc check_design_rules {legal} {
    set block [ord::get_db_block]
    set faults {}

    # A port that carries a forwarded clock has no data check
    set clock_ports {}
    foreach clock [get_clocks *] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    tee -variable ::setup_messages -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
    foreach line [split $::setup_messages "\n"] {
        set item [string trim $line]
        if {[lsearch -exact $clock_ports $item] >= 0 || (!$legal && [string match */SI $item])} {
            continue
        }
        # The head of a chain is timed in shift mode only, as the functional
        # constraints cut the scan inputs
        if {[string match */SI $item] && [chain_head [string range $item 0 end-3]]} {
            continue
        }
        if {[regexp {unconstrained endpoints?\.} $line]} {
            continue
        }
        if {[string trim $line] ne ""} {
            lappend faults "constraints: [string trim $line]"
        }
    }

    set die [$block getDieArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            if {![$inst isFixed]} {
                lappend faults "macro [$inst getName] is not fixed"
            }
            if {[$box xMin] % $grid || [$box yMin] % $grid} {
                lappend faults "macro [$inst getName] is off the manufacturing grid"
            }
            set orient [$inst getOrient]
            if {($orient in {MX R180} && ![$master getSymmetryX]) || ($orient in {MY R180} && ![$master getSymmetryY])} {
                lappend faults "macro [$inst getName] is placed $orient against its symmetry"
            }
            if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
                lappend faults "macro [$inst getName] leaves the die"
            }
            foreach other $macros {
                set other_box [$other getBBox]
                if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                    [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                    lappend faults "macros [$inst getName] and [$other getName] overlap"
                }
            }
            lappend macros $inst
        }
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne $type} {
                    lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
                }
            }
        }
    }
    if {$legal} {
        foreach net {VDD VSS} {
            if {[catch {check_power_grid -net $net} message]} {
                lappend faults "supply net $net: $message"
            }
        }
    }
    if {[llength $faults]} {
        fail "placement rules broken" $faults
    }
}
