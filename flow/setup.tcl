# Views, settings and helpers shared by every stage

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
# The settings are named after the build folder: a grade's settings start from its level's.
source $flow_dir/[file tail $build].tcl

# Hold repair cells
# Every step but hold repair keeps to the kit's buffers. Hold repair takes its delay cells
# at regular Vt, which give about twice the delay of a BUFx2 for less area and power: in a
# trial on the lane they halved the hold cells (702 for 1,455) and their area.
set hold_buffer_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Hardened blocks and memories the level may hold
set memory_masters {fakeram7_128x64 fakeram_256x64}
set block_views {}
if {[info exists block_master]} {
    set block_views [list $::env(LANE_BUILD)/$block_master.lef $::env(LANE_BUILD)/$block_master.lib]
}

# Liberty by corner
# Stages time the slow corner alone unless they set stage_corners before this
# file, to repair at several corners in one session. The memories have one
# typical view for every corner, and a hardened block one view per corner.
if {![info exists stage_corners]} {
    set stage_corners {SS}
}
proc corner_liberty {corner} {
    global platform memory_masters block_views
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
        }
    }
    foreach memory $memory_masters {
        lappend files $platform/lib/NLDM/$memory.lib
    }
    if {[llength $block_views]} {
        lappend files [file rootname [lindex $block_views 1]]_$corner.lib
    }
    return $files
}
# With several corners each one is a scene with a mode of its own, so that the
# constraints give each corner its own clock lag window, as sign-off reads them.
# The kit's fast SIMPLE library gives XOR and XNOR cells an unconditional arc
# beside the conditional ones of the slow library, which the timer notes and
# passes by; the note would otherwise fail the constraint check.
if {[llength $stage_corners] > 1} {
    suppress_message STA 1122
}
# A hardened lane's timing view cannot tell that its clk_s and clk_h pins switch
# together, which the timer notes whenever the clocks are propagated to them.
# The paths between the two inside the lane are judged by flat timing instead.
if {[llength $block_views]} {
    suppress_message STA 3792
}
set corner_files {}
foreach corner $stage_corners {
    foreach file [corner_liberty $corner] {
        if {[lsearch [concat {*}[dict values $corner_files]] $file] < 0} {
            read_liberty $file
        }
        dict lappend corner_files $corner $file
    }
}
if {[llength $stage_corners] == 1} {
    set ::SIGNOFF_CORNER [lindex $stage_corners 0]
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

# Modes and scenes
# A stage with several corners times every mode of stage_modes at each corner,
# each pair as a scene of its own: SS and FF in the functional mode, SS_shift
# and FF_shift in scan shift.
if {![info exists stage_modes]} {
    set stage_modes {func}
}
set stage_scenes {}
if {[llength $stage_corners] > 1} {
    foreach mode $stage_modes {
        foreach corner $stage_corners {
            lappend stage_scenes [expr {$mode eq "func" ? $corner : "${corner}_$mode"}]
        }
    }
}

proc read_constraints {} {
    if {![llength $::stage_scenes]} {
        foreach sdc $::env(SDC) {
            read_clean_sdc $sdc
        }
    } else {
        foreach mode $::stage_modes {
            foreach corner $::stage_corners {
                set scene [expr {$mode eq "func" ? $corner : "${corner}_$mode"}]
                if {[lsearch [lmap known [sta::scenes] {$known name}] $scene] < 0} {
                    set_mode $scene
                    define_scene $scene -mode $scene -liberty [dict get $::corner_files $corner]
                }
            }
        }
        foreach mode $::stage_modes {
            foreach corner $::stage_corners {
                set ::SIGNOFF_MODE $mode
                set ::SIGNOFF_CORNER $corner
                foreach sdc $::env(SDC) {
                    read_clean_sdc $sdc -mode [expr {$mode eq "func" ? $corner : "${corner}_$mode"}]
                }
            }
        }
    }
    source $::flow_dir/layer_rc.tcl
}

# Constraints must load without a warning, because a warning from read_sdc means a
# command that matched nothing or was dropped.
proc read_clean_sdc {sdc args} {
    tee -variable ::sdc_messages [list read_sdc {*}$args $sdc]
    set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $::sdc_messages]
    if {[llength $faults]} {
        fail "constraints in $sdc do not load cleanly" $faults
    }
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
    if {[info exists ::env(REPAIR_SETTINGS)] && $::env(REPAIR_SETTINGS) ne ""} {
        source $::env(REPAIR_SETTINGS)
    }
    keep_cells
}

# Kept cells
# Cells that the settings name in kept_cells are set dont_touch before any repair of the
# stage. A pattern that matches nothing is no fault, as a netlist may not hold them yet.
proc keep_cells {} {
    if {![info exists ::kept_cells]} {
        return
    }
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $::kept_cells {
            if {[string match $pattern [$inst getName]]} {
                $inst setDoNotTouch 1
                incr kept
                break
            }
        }
    }
    puts "kept cells: $kept match {$::kept_cells}"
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

# A chain head's scan input comes from a scan_in port, through buffers or
# inverters at most. Setup repair may rebuild a port's buffer as an inverter pair.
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
        if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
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
        # Spare flops have their clock tied until an ECO uses them. Each unclocked pin is
        # listed below its count, so the count is left to the pins.
        if {[string match spare_*_flop/CLK $item] || [regexp {unclocked register/latch pins?\.} $line]} {
            continue
        }
        # An input that no cell reads has no path to constrain
        set port [$block findBTerm $item]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [$port getNet] ne "NULL" &&
            ![llength [[$port getNet] getITerms]]} {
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

# Slack by corner and clock
# Worst and total negative slack of setup and hold for every clock, with the
# number of failing ends, at each corner of the session.
proc report_corner_slack {name} {
    set report [open $::build/$name w]
    puts $report [format "%-8s %-10s %-6s %10s %12s %8s" scene clock check wns_ps tns_ps failing]
    foreach corner $::stage_scenes {
        foreach clock [get_clocks *] {
            set group [get_name $clock]
            foreach {check delay} {setup max hold min} {
                set paths [find_timing_paths -path_group $group -path_delay $delay -corner $corner \
                    -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
                if {![llength $paths]} {
                    puts $report [format "%-8s %-10s %-6s %10s %12s %8s" $corner $group $check - - -]
                    continue
                }
                set tns 0.0
                set failing 0
                foreach path $paths {
                    set slack [get_property $path slack]
                    if {$slack < 0} {
                        set tns [expr {$tns + $slack}]
                        incr failing
                    }
                }
                puts $report [format "%-8s %-10s %-6s %10.1f %12.1f %8d" $corner $group $check \
                    [get_property [lindex $paths 0] slack] $tns $failing]
            }
        }
    }
    close $report
}

# Clock arrival at the registers
# Earliest, mean and latest arrival of each clock at its registers, midway
# between the early and late edge and with the source latency of the
# constraints, then the gap between the means of the clocks that are balanced
# to one latency.
proc clock_arrivals {clock} {
    set arrivals {}
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set arrivals $corner [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]]
    }
    return $arrivals
}

proc report_clock_tree {name {balanced {}}} {
    set report [open $::build/$name w]
    puts $report [format "%-6s %-10s %8s %8s %8s %8s %7s" corner clock min_ps mean_ps max_ps spread registers]
    set means {}
    foreach clock [get_clocks *] {
        set clock_name [get_name $clock]
        dict for {corner values} [clock_arrivals $clock_name] {
            lassign $values low mean high count
            dict set means $corner $clock_name $mean
            puts $report [format "%-6s %-10s %8.1f %8.1f %8.1f %8.1f %7d" $corner $clock_name $low $mean $high \
                [expr {$high - $low}] $count]
        }
    }
    if {[llength $balanced] > 1} {
        puts $report ""
        dict for {corner clocks} $means {
            set first [lindex $balanced 0]
            foreach other [lrange $balanced 1 end] {
                if {[dict exists $clocks $first] && [dict exists $clocks $other]} {
                    puts $report [format "%-6s %s - %s mean gap %.1f ps" $corner $other $first \
                        [expr {[dict get $clocks $other] - [dict get $clocks $first]}]]
                }
            }
        }
    }
    puts $report ""
    foreach corner $::stage_corners {
        with_output_to_variable setup_skew {report_clock_skew -corner $corner}
        with_output_to_variable hold_skew {report_clock_skew -hold -corner $corner}
        puts $report "Setup skew at $corner\n$setup_skew\nHold skew at $corner\n$hold_skew"
    }
    close $report
}
