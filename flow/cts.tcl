set stage_corners {SS FF}
set stage_modes {func shift}
source [file join [file dirname [info script]] setup.tcl]
open_stage placed

set block [ord::get_db_block]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

proc take_out_buffer {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    foreach port [$output_net getBTerms] {
        $port disconnect
        $port connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    estimate_parasitics -placement
}

# Port buffers
# Every input and output that switches gets a buffer of its own beside the pin.
# Inputs that the logic does not read keep none.
proc port_buffer_needed {inst} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            return 1
        }
    }
    return 0
}

buffer_ports -inputs -outputs
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getIoType] ne "INPUT"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && ![port_buffer_needed $inst]} {
            take_out_buffer $inst
        }
    }
}

# Setup repair may take out a port buffer as it would any other, which leaves the port
# on logic. A level that sets keep_port_buffers has them kept.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
    set kept 0
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$port getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set_dont_touch [get_cells [$inst getName]]
                incr kept
            }
        }
    }
    puts "port buffers kept: $kept"
}

# Clock wires
# The platform prices clock wires at 51 ohm/um, but the trunks run on M5 at 19.
set_wire_rc -clock -layer M5

# Early clock pins
# The divider's flops and the replica of its output path take clk_s from a
# buffer of their own, which the tree builder leaves alone. Balanced with the
# other clk_s registers they would be held back to their latency, and every
# divided clock would start that much later.
if {[info exists clock_early_pins]} {
    set early [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $clock_early_pins] \
        -buffer_name clock_early -net_name clock_early]
    set early_net [[[$block findInst [get_full_name $early]] findITerm Y] getNet]
    set_cts_config -skip_nets [$early_net getName]
}

# Trunk, tree nets and memory clock pins of a top
set tree_options {}
if {[info exists clock_trunk]} {
    source [file join $flow_dir clock_trunk.tcl]
    if {[info exists clock_low_vt_path]} {
        low_vt_clock_path {*}$clock_low_vt_path
    }
    set macro_clocks [take_off_macro_clocks $memory_masters $memory_clock_pin]
    set trunk_buffers [build_clock_trunk {*}$clock_trunk]
    # The trunk's last buffer, next to the loads, is where the lanes' clk_s and clk_h part
    set ::clock_common_pin [lindex $trunk_buffers 0]/Y
    set tree_options [list -clk_nets [clock_root_nets $clock_tree_roots]]
}

# Trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew {*}$tree_options
set ::clock_tree_built 1
estimate_parasitics -placement
if {[info exists clock_trunk]} {
    set report [open $build/cts_macro_clocks.rpt w]
    puts $report [join [hang_macro_clocks $macro_clocks $memory_clock_buffer] \n]
    close $report
}

# Gates hung early
# Each listed clock gate takes its clock from the net above the buffer that drives it.
if {[info exists early_clock_gates]} {
    foreach gate_name $early_clock_gates {
        set gate [$block findInst $gate_name]
        if {$gate eq "NULL"} {
            fail "clock gate $gate_name not found"
        }
        set clock_pin [$gate findITerm CLK]
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            fail "clock gate $gate_name is not driven by a tree buffer"
        }
        set above [[[$driver getInst] findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $above
        puts "cts: $gate_name hung from [$above getName], above [[$driver getInst] getName]"
    }
    estimate_parasitics -placement
}

# One latency for the balanced clocks
# Their trees start at separate pins. Every pin first gets the same input
# buffer, so that the pins load their drivers alike and the balance holds for
# any driver, the top's spine included. Behind it the earlier tree gets a
# buffer, of the cell that brings the mean arrivals at the slow corner closest,
# until they meet within the tolerance or no cell narrows the gap.
proc mean_gap {clocks} {
    set means {}
    foreach clock $clocks {
        lappend means [list [mean_clock_arrival $clock SS] $clock]
    }
    set means [lsort -real -index 0 $means]
    return [list [expr {[lindex $means end 0] - [lindex $means 0 0]}] [lindex $means 0 1]]
}

proc add_buffer_ahead {net cell name} {
    set root [[lindex [$net getITerms] 0] getInst]
    lassign [$root getLocation] x y
    set buffer [insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name $name -net_name $name \
        -location [list [microns $x] [microns $y]]]
    estimate_parasitics -placement
    return [$::block findInst [get_full_name $buffer]]
}

if {[llength $balanced_clocks] > 1} {
    set pin_buffers {}
    foreach clock $balanced_clocks {
        dict set pin_buffers $clock [add_buffer_ahead [[$block findBTerm $clock] getNet] $clock_pin_buffer ${clock}_input]
    }
    lassign [mean_gap $balanced_clocks] gap earliest
    puts [format "cts: %s leads by %.1f ps at SS" $earliest $gap]
    for {set added 0} {$gap > $clock_balance_tolerance && $added < 4} {incr added} {
        set best {}
        foreach cell $clock_delay_buffers {
            set tree_net [[[dict get $pin_buffers $earliest] findITerm Y] getNet]
            set inst [add_buffer_ahead $tree_net $cell ${earliest}_balance]
            lassign [mean_gap $balanced_clocks] next_gap next_earliest
            take_out_buffer $inst
            if {![llength $best] || $next_gap < [lindex $best 0]} {
                set best [list $next_gap $cell]
            }
        }
        if {[lindex $best 0] >= $gap} {
            break
        }
        set tree_net [[[dict get $pin_buffers $earliest] findITerm Y] getNet]
        add_buffer_ahead $tree_net [lindex $best 1] ${earliest}_balance
        lassign [mean_gap $balanced_clocks] gap earliest
        puts [format "cts: %s added, %s leads by %.1f ps at SS" [lindex $best 1] $earliest $gap]
    }
}

# Port budgets follow the tree
read_constraints
estimate_parasitics -placement

# Lane clock lag and the top's registers against the lanes' (top only)
if {[info exists clock_trunk]} {
    set report [open $build/cts_clock_trims.rpt w]
    if {[info exists clock_root_balance]} {
        puts $report [join [balance_clock_root {*}$clock_root_balance $clock_delay_cells $clock_balance_tolerance] \n]
    }
    puts $report [join [trim_block_clock_lags $block_clock_pins $block_clock_lag_windows $clock_delay_cells] \n]
    if {[info exists port_balance]} {
        puts $report [join [balance_port_registers {*}$port_balance $clock_delay_cells] \n]
    }
    close $report
}

# Repair at both corners
# A level may keep a margin under the slew limits for what routing adds where
# no repair follows on global routes.
set design_options {}
if {[info exists repair_case_ports] && $repair_case_ports} {
    lappend design_options -case_ports
}
if {[info exists repair_slew_margin]} {
    lappend design_options -slew_margin $repair_slew_margin
}
repair_design {*}$design_options
set setup_options {}
if {[info exists tree_setup_moves]} {
    lappend setup_options -sequence $tree_setup_moves
}
repair_timing -setup -setup_margin $setup_margin {*}$setup_options
unset_dont_use $hold_buffer_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_buffer_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_tree cts_clocks.rpt $balanced_clocks
if {[info exists clock_trunk]} {
    set report [open $build/cts_block_clocks.rpt w]
    puts $report [join [block_clock_pin_arrivals $block_clock_pins] \n]
    close $report
}
report_corner_slack cts_timing.rpt
check_design_rules 1
save_stage cts
