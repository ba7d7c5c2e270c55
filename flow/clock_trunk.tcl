# Clock trunk, tree nets and memory clock pins of a top
#
# The clock pin's net runs to the clock unit on a chain of buffers spaced along
# the line from the pin to its loads. The tree builder then gets only the nets
# below the divider's output cells and the other clock pins, so it builds no
# second trunk. The memories' clock pins stay off the tree while it is built and
# are then driven from one buffer level above the leaves of the registers that
# feed them, so that they lead those registers by one buffer level.

# Trunk
# Buffers stand at equal steps from just inside the pin to the centre of the
# loads, inserted from the load end so that each one drives the one after it.
source [file join [file dirname [info script]] clock_lags.tcl]

proc build_clock_trunk {port_name cell spacing} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    if {$port eq "NULL"} {
        fail "clock trunk: no port $port_name"
    }
    set net [$port getNet]
    set box [$port getBBox]
    set px [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set py [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set sx 0.0
    set sy 0.0
    set loads [$net getITerms]
    if {![llength $loads]} {
        fail "clock trunk: $port_name drives no cell"
    }
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set sx [expr {$sx + [microns $x]}]
        set sy [expr {$sy + [microns $y]}]
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    set length [expr {hypot($cx - $px, $cy - $py)}]
    set steps [expr {max(1, int(ceil($length / $spacing)))}]
    # The first buffer stands 3 um inside the die
    set inset [expr {min(3.0, $length) / max($length, 1e-3)}]
    set names {}
    for {set k $steps} {$k >= 0} {incr k -1} {
        set t [expr {$k == 0 ? $inset : double($k) / $steps}]
        set x [expr {$px + ($cx - $px) * $t}]
        set y [expr {$py + ($cy - $py) * $t}]
        set name ${port_name}_trunk_$k
        # The buffer's and the net's names get a number appended
        set buffer [insert_buffer -net [[$port getNet] getName] -buffer_cell $cell -location [list $x $y] \
            -buffer_name $name -net_name $name]
        set inst [$block findInst [get_full_name $buffer]]
        if {$inst eq "NULL"} {
            fail "clock trunk: buffer $name was not inserted"
        }
        set name [$inst getName]
        [[$inst findITerm Y] getNet] setSigType CLOCK
        lappend names $name
        puts [format "clock trunk: %s at (%.1f, %.1f)" $name $x $y]
    }
    [$port getNet] setSigType CLOCK
    puts [format "clock trunk: %d buffers over %.1f um from %s" [llength $names] $length $port_name]
    estimate_parasitics -placement
    return $names
}

# Low-Vt clock path
# The divider's output cells and every cell behind their clock inputs, up to and
# including the counter flops and the replica, take the low-Vt twin of their
# cell. The swap keeps each cell's footprint and function.
proc low_vt_twin {inst suffix} {
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_[A-Z]+$} [$master getName] "_ASAP7_75t_$suffix" twin_name]} {
        fail "low-Vt clock path: [$inst getName] is no kit cell"
    }
    if {$twin_name eq [$master getName]} {
        return 0
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
        fail "low-Vt clock path: no cell $twin_name for [$inst getName]"
    }
    $inst swapMaster $twin
    return 1
}

proc low_vt_clock_path {output_cells clock_inputs suffix} {
    set block [ord::get_db_block]
    set swapped {}
    foreach name $output_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "low-Vt clock path: no instance $name"
        }
        if {[low_vt_twin $inst $suffix]} {
            lappend swapped $name
        }
        foreach pin_name $clock_inputs {
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            # Back through buffers and inverters to the first flop or delay cell
            set driver [[$iterm getNet] getFirstOutput]
            while {$driver ne "NULL"} {
                set cell [$driver getInst]
                set master_name [[$cell getMaster] getName]
                if {![regexp {^(BUF|INV|HB|DFF)} $master_name]} {
                    break
                }
                if {[low_vt_twin $cell $suffix]} {
                    lappend swapped [$cell getName]
                }
                if {[regexp {^(DFF|HB)} $master_name]} {
                    break
                }
                set driver [[[$cell getFirstInput] getNet] getFirstOutput]
            }
        }
    }
    puts "low-Vt clock path: [llength $swapped] cells swapped: [join $swapped {, }]"
    return $swapped
}

# Tree nets
# A root is a port or an instance pin; its net is one the tree builder builds.
proc clock_root_nets {roots} {
    set block [ord::get_db_block]
    set nets {}
    foreach root $roots {
        if {[regexp {^(.+)/([^/]+)$} $root -> inst_name pin_name]} {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                fail "clock tree root $root: no instance"
            }
            set net [[$inst findITerm $pin_name] getNet]
        } else {
            set port [$block findBTerm $root]
            if {$port eq "NULL"} {
                fail "clock tree root $root: no port"
            }
            set net [$port getNet]
        }
        if {$net eq "NULL"} {
            fail "clock tree root $root drives no net"
        }
        lappend nets [$net getName]
    }
    return $nets
}

# Memory clock pins
# Taken off before the tree: {memory clocked_instance pin net} for each memory of the masters.
# A memory behind a clock gate is taken off at the gate's clock pin, and keeps its gate.
proc take_off_macro_clocks {masters pin_name} {
    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "memory [$inst getName] has no clock net"
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set iterm [[$driver getInst] findITerm CLK]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                fail "the clock gate of memory [$inst getName] has no clock net"
            }
        }
        lappend taken [list [$inst getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
    puts "clock tree: [llength $taken] memory clock pins taken off the tree"
    return $taken
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

# Registers behind a memory's signal inputs, through at most three cells of
# logic. Buffers and inverters, which repair adds between the wrapper's ports and
# the logic, do not count.
proc launching_registers {inst} {
    set found {}
    set front {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend front [list [$iterm getNet] 0]
        }
    }
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net depth
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set cell [$driver getInst]
            if {[is_register $cell]} {
                dict set found [$cell getName] $cell
                continue
            }
            if {[[$cell getMaster] isBlock]} {
                continue
            }
            if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
                incr depth
            }
            if {$depth > 3} {
                continue
            }
            foreach input [$cell getITerms] {
                if {[$input getIoType] eq "INPUT" && [$input getSigType] eq "SIGNAL" && [$input getNet] ne "NULL"} {
                    lappend next [list [$input getNet] $depth]
                }
            }
        }
        set front $next
    }
    return [dict values $found]
}

# The net that drives the buffer on a clock net, or none
proc net_above {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    set buffer [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$buffer getMaster] getName]]} {
        return NULL
    }
    return [[$buffer getFirstInput] getNet]
}

# Each memory's clock pin is driven by a buffer of its own beside it, whose
# input taps the tree two levels above the leaf nets of most of its launching
# registers, so that the memory is clocked one buffer level ahead of them while
# its wire loads no branch of theirs. Where the tree is shallower, the buffer
# taps what there is. A memory behind its own clock gate has that gate in the
# buffer's place: the gate is as strong, and moves beside the pin. The gate is
# slower than the buffer by about one level of the tree, so it taps one level
# higher. At two levels the gated memories were clocked with their launching
# registers, and the top took 757 hold cells, against 286 one level higher.
proc hang_macro_clocks {taken {cell BUFx4_ASAP7_75t_R}} {
    set block [ord::get_db_block]
    set lines {}
    foreach item $taken {
        lassign $item inst_name clocked_name pin_name old_net_name
        set inst [$block findInst $inst_name]
        set votes {}
        set registers [launching_registers $inst]
        set levels [expr {$clocked_name eq $inst_name ? 2 : 3}]
        foreach register $registers {
            set tap [[$register findITerm CLK] getNet]
            if {$tap eq "NULL"} {
                continue
            }
            for {set level 0} {$level < $levels} {incr level} {
                set above [net_above $tap]
                if {$above eq "NULL"} {
                    break
                }
                set tap $above
            }
            dict incr votes [$tap getName]
        }
        if {[dict size $votes]} {
            set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
            set net_name [lindex $ranked 0]
        } else {
            set net_name $old_net_name
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            fail "memory $inst_name: clock net $net_name not found"
        }
        set clocked [$block findInst $clocked_name]
        set clock_pin [$clocked findITerm $pin_name]
        $clock_pin connect $net
        if {$clocked_name ne $inst_name} {
            set gate_net [[$clocked findITerm GCLK] getNet]
            set box NULL
            foreach iterm [$gate_net getITerms] {
                if {[$iterm getInst] eq $inst} {
                    set box [$iterm getBBox]
                }
            }
            if {$box eq "NULL"} {
                fail "the clock gate $clocked_name does not drive memory $inst_name"
            }
            $clocked setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend lines [format "%s: %d launching registers, clock through its gate %s (%s) from %s" $inst_name \
                [llength $registers] $clocked_name [[$clocked getMaster] getName] $net_name]
            continue
        }
        # The buffer goes in front of the memory's pin alone, beside the pin
        set box [$clock_pin getBBox]
        set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        insert_buffer -buffer_cell $cell -load_pins [get_pins $clocked_name/$pin_name] -location $location \
            -buffer_name ${inst_name}_clock -net_name ${inst_name}_clock
        lappend lines [format "%s: %d launching registers, clock at %s/%s through %s from %s" $inst_name \
            [llength $registers] $clocked_name $pin_name $cell $net_name]
    }
    estimate_parasitics -placement
    return $lines
}

# Clock pins of hardened blocks
# Arrival of each clock at each block clock pin, midway between early and late,
# and the lag of the second clock behind the first in each block.
proc block_clock_pin_arrivals {pins} {
    set block [ord::get_db_block]
    set lines {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm [lindex $pins 0]] eq "NULL"} {
            continue
        }
        foreach corner [lmap scene [sta::scenes] {$scene name}] {
            set mids {}
            foreach pin $pins {
                if {[catch {with_output_to_variable text [list report_arrival -scene $corner -digits 3 \
                    [get_pins [$inst getName]/$pin]]} message]} {
                    fail "arrival at [$inst getName]/$pin in $corner: $message"
                }
                if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                    lappend mids [expr {($early + $late) / 2.0}]
                } else {
                    lappend mids nan
                }
            }
            set line [format "%-6s %-10s" $corner [$inst getName]]
            foreach pin $pins mid $mids {
                append line [format "  %s %7s" $pin [expr {$mid eq "nan" ? "-" : [format %.1f $mid]}]]
            }
            if {[llength $mids] > 1 && "nan" ni [lrange $mids 0 1]} {
                append line [format "  lag %6.1f" [expr {[lindex $mids 1] - [lindex $mids 0]}]]
            }
            lappend lines $line
        }
    }
    return $lines
}

# Lane clock lag
# Lane lag trims
# Per lane, a delay cell goes ahead of the clock pin that leads, of the kind that brings
# the lag range (clock_lags.tcl) nearest the middle of every window, or none.
proc trim_block_clock_lags {pins windows cells} {
    set block [ord::get_db_block]
    set lines {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm [lindex $pins 0]] eq "NULL"} {
            continue
        }
        set before [block_clock_lags $inst $pins]
        set best [list [lag_cost $before $windows] {} {}]
        foreach pin $pins {
            foreach cell $cells {
                set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/$pin] \
                    -buffer_name [$inst getName]_${pin}_trim -net_name [$inst getName]_${pin}_trim]
                set trial [$block findInst [get_full_name $buffer]]
                estimate_parasitics -placement
                set cost [lag_cost [block_clock_lags $inst $pins] $windows]
                take_out_buffer $trial
                if {$cost < [lindex $best 0]} {
                    set best [list $cost $pin $cell]
                }
            }
        }
        lassign $best cost pin cell
        if {$pin ne ""} {
            insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/$pin] \
                -buffer_name [$inst getName]_${pin}_trim -net_name [$inst getName]_${pin}_trim
            estimate_parasitics -placement
        }
        set after [block_clock_lags $inst $pins]
        set line [format "%s: %s" [$inst getName] [expr {$pin eq "" ? "no trim" : "$cell ahead of $pin"}]]
        dict for {scene range} $after {
            append line [format "  %s %.1f to %.1f (was %.1f to %.1f)" $scene {*}$range {*}[dict get $before $scene]]
        }
        lappend lines $line
        puts "clock lag: $line"
    }
    return $lines
}

# Divided clocks balanced to each other
# The clk_h tree reaches the lanes' registers, so its top registers are held back to
# the lanes' latency, while the clk_q tree has only the top's own registers. Delay
# cells go behind the divider's clk_q output until the mean arrivals at the slow
# corner meet within the tolerance or no cell narrows the gap.
proc balance_clock_root {reference clock root_pin cells tolerance} {
    set block [ord::get_db_block]
    lassign [split $root_pin /] inst_name pin_name
    set root [$block findInst $inst_name]
    if {$root eq "NULL"} {
        fail "clock balance: no instance $inst_name"
    }
    lassign [$root getLocation] x y
    set location [list [microns $x] [microns $y]]
    set lines {}
    set gap [expr {[mean_clock_arrival $reference SS] - [mean_clock_arrival $clock SS]}]
    lappend lines [format "%s leads %s by %.1f ps at SS" $clock $reference $gap]
    for {set added 0} {$added < 6 && $gap > $tolerance} {incr added} {
        set best {}
        foreach cell $cells {
            set net [[$root findITerm $pin_name] getNet]
            set buffer [insert_buffer -net [$net getName] -buffer_cell $cell -location $location \
                -buffer_name ${clock}_balance -net_name ${clock}_balance]
            set trial [$block findInst [get_full_name $buffer]]
            estimate_parasitics -placement
            set next [expr {[mean_clock_arrival $reference SS] - [mean_clock_arrival $clock SS]}]
            take_out_buffer $trial
            if {![llength $best] || abs($next) < abs([lindex $best 0])} {
                set best [list $next $cell]
            }
        }
        if {abs([lindex $best 0]) >= abs($gap)} {
            break
        }
        set net [[$root findITerm $pin_name] getNet]
        insert_buffer -net [$net getName] -buffer_cell [lindex $best 1] -location $location \
            -buffer_name ${clock}_balance -net_name ${clock}_balance
        estimate_parasitics -placement
        set gap [lindex $best 0]
        lappend lines [format "%s added, %s leads %s by %.1f ps at SS" [lindex $best 1] $clock $reference $gap]
    }
    foreach line $lines {
        puts "clock balance: $line"
    }
    return $lines
}

# Registers balanced to the lanes' input registers
# The port budgets count from the mean arrival of the top's own registers of a
# clock, the divider's counter among them, while the lanes' input registers sit
# behind the lanes' own trees. The top's registers of the clock get a delay cell
# on each leaf net until the ports' hold slack reaches the margin at every
# scene. Registers named in skip_prefixes keep their place in the tree.
proc skipped {name prefixes} {
    # The database keeps the backslashes of escaped names
    set name [string map {\\ ""} $name]
    foreach prefix $prefixes {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

# {net {clock pins}} for each leaf net below the root: the clock pins of its
# registers that are not skipped, on nets that reach no hardened block.
proc clock_leaf_pins {root_net skip_prefixes} {
    set leaves {}
    set front [list $root_net]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set pins {}
            set blocks 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[$master isBlock]} {
                    incr blocks
                } elseif {[is_register $inst] && ![skipped [$inst getName] $skip_prefixes]} {
                    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
            if {[llength $pins] && !$blocks} {
                lappend leaves [list $net $pins]
            }
        }
        set front $next
    }
    return $leaves
}

proc port_hold_slack {ports} {
    set worst {}
    foreach scene [lmap known [sta::scenes] {$known name}] {
        set path [find_timing_paths -from $ports -path_delay min -scene $scene -group_path_count 1]
        if {![llength $path]} {
            continue
        }
        dict set worst $scene [expr {[get_property $path slack]}]
    }
    return $worst
}

proc balance_port_registers {root_pin skip_prefixes ports margin cells} {
    set block [ord::get_db_block]
    set ports [get_ports $ports]
    regexp {^(.+)/([^/]+)$} $root_pin -> inst_name pin_name
    set root_iterm [[$block findInst $inst_name] findITerm $pin_name]
    set lines {}
    for {set round 0} {$round < 3} {incr round} {
        set slacks [port_hold_slack $ports]
        set worst [tcl::mathfunc::min {*}[dict values $slacks]]
        lappend lines [format "round %d: hold %s" $round $slacks]
        if {$worst >= $margin} {
            break
        }
        # Taking a trial buffer out may replace a leaf net, so the leaves are
        # found again for every trial.
        set best {}
        foreach cell $cells {
            set trials {}
            foreach leaf [clock_leaf_pins [$root_iterm getNet] $skip_prefixes] {
                set buffer [insert_buffer -load_pins [get_pins [lindex $leaf 1]] -buffer_cell $cell \
                    -buffer_name port_balance -net_name port_balance]
                lappend trials [$block findInst [get_full_name $buffer]]
            }
            estimate_parasitics -placement
            set trial_worst [tcl::mathfunc::min {*}[dict values [port_hold_slack $ports]]]
            foreach trial $trials {
                take_out_buffer $trial
            }
            if {$trial_worst >= $margin} {
                set best [list $trial_worst $cell]
                break
            }
            if {![llength $best] || $trial_worst > [lindex $best 0]} {
                set best [list $trial_worst $cell]
            }
        }
        lassign $best trial_worst cell
        set leaves [clock_leaf_pins [$root_iterm getNet] $skip_prefixes]
        foreach leaf $leaves {
            insert_buffer -load_pins [get_pins [lindex $leaf 1]] -buffer_cell $cell \
                -buffer_name port_balance -net_name port_balance
        }
        estimate_parasitics -placement
        lappend lines [format "round %d: %s ahead of %d leaf nets" $round $cell [llength $leaves]]
    }
    foreach line $lines {
        puts "port balance: $line"
    }
    return $lines
}

# Inputs held by case analysis
# buffer_ports may give such a port a small buffer, and repair leaves nets that
# case analysis holds alone, so the net behind the port's buffers gets a chain
# of buffers here: one for each column of loads, from the pin's side across the
# die, each driving its column and the next buffer.
proc fanout_net {net} {
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm Y] getNet]
    }
}

proc buffer_case_ports {names cell column_width} {
    set block [ord::get_db_block]
    foreach name $names {
        set port [$block findBTerm $name]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            fail "case port $name not found"
        }
        set net [fanout_net [$port getNet]]
        set box [$port getBBox]
        set port_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        # Columns of loads, nearest the pin last
        set columns {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set pin_box [$iterm getBBox]
            set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
            set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
            set key [expr {int(floor($x / $column_width))}]
            dict lappend columns $key [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
        }
        set keys [lsort -integer [dict keys $columns]]
        if {$port_x < [microns [[$block getDieArea] xMax]] / 2} {
            set keys [lreverse $keys]
        }
        set previous ""
        foreach key $keys {
            set pins {}
            set sx 0.0
            set sy 0.0
            foreach load [dict get $columns $key] {
                lassign $load pin x y
                lappend pins $pin
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            set count [llength $pins]
            if {$previous ne ""} {
                lappend pins $previous/A
            }
            set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
                -location [list [expr {$sx / $count}] [expr {$sy / $count}]] \
                -buffer_name ${name}_column -net_name ${name}_column]
            set previous [get_full_name $buffer]
        }
        puts "case port: $name drives [llength $keys] columns of loads through a chain of $cell"
    }
    estimate_parasitics -placement
}

if {[info exists case_port_buffers]} {
    buffer_case_ports {*}$case_port_buffers
}
