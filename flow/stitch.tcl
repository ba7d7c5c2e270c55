source [file join [file dirname [info script]] setup.tcl]
open_stage global_place

set block [ord::get_db_block]

# Spare clusters, which the chains leave out
if {[info exists spare_cells]} {
    source [file join $flow_dir spares.tcl]
}

proc first_stage {name} {
    foreach pattern $::sync_first_stages {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc chain_port {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
        fail "no port $name for a scan chain"
    }
    return $port
}

# Scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clocks {}
    foreach clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] {
        lappend clocks [get_name $clock]
    }
    if {[llength $clocks] != 1} {
        fail "scan flop [$inst getName] has clocks {$clocks}, not one"
    }
    dict lappend flops [lindex $clocks 0] $inst
}

# Chains per clock
# A level with fixed chain numbers gets one chain per clock. Otherwise the
# chains are shared out by flop count, at least one to each clock.
set chains [dict create]
if {[info exists scan_clock_chains]} {
    dict for {clock members} $flops {
        if {![dict exists $scan_clock_chains $clock]} {
            fail "no scan chain for clock $clock"
        }
        dict set chains $clock [list [dict get $scan_clock_chains $clock]]
    }
} else {
    set total 0
    dict for {clock members} $flops {
        incr total [llength $members]
    }
    set counts {}
    dict for {clock members} $flops {
        lappend counts [list [llength $members] $clock]
    }
    set clocks {}
    foreach item [lsort -integer -decreasing -index 0 $counts] {
        lappend clocks [lindex $item 1]
    }
    set shares [dict create]
    set given 0
    foreach clock $clocks {
        set share [expr {max(1, int(double([llength [dict get $flops $clock]]) * $scan_chains / $total))}]
        dict set shares $clock $share
        incr given $share
    }
    for {set i 0} {$given < $scan_chains} {incr i} {
        dict incr shares [lindex $clocks [expr {$i % [llength $clocks]}]]
        incr given
    }
    if {$given > $scan_chains} {
        fail "$scan_chains scan chains cannot serve [llength $clocks] clocks"
    }
    set next 0
    foreach clock $clocks {
        set numbers {}
        for {set i 0} {$i < [dict get $shares $clock]} {incr i} {
            lappend numbers $next
            incr next
        }
        dict set chains $clock $numbers
    }
}

# Order by location
# Flops are taken in a serpentine over bands of rows, and each clock's run is
# cut into its chains, so a chain covers one patch of the core.
set band [dbu 6.0]
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $::band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[[$iterm getInst] getName]"]
        $iterm connect $net
    }
    return $net
}

set report [open $build/scan_chains.rpt w]
dict for {clock numbers} $chains {
    set ordered [serpentine [dict get $flops $clock]]
    set count [llength $numbers]
    set length [expr {int(ceil(double([llength $ordered]) / $count))}]
    foreach number $numbers {
        set chain [lrange $ordered 0 [expr {$length - 1}]]
        set ordered [lrange $ordered $length end]

        # A synchronizer's first stage must not end a chain
        set last [expr {[llength $chain] - 1}]
        for {set i $last} {$i >= 0 && [first_stage [[lindex $chain $i] getName]]} {incr i -1} {}
        if {$i < 0} {
            fail "scan chain $number holds only synchronizer first stages"
        }
        if {$i != $last} {
            set end [lindex $chain $i]
            set chain [lreplace $chain $i $i]
            lappend chain $end
        }

        lassign [split [format $scan_chain_ports $number $number]] in_name out_name
        set in_port [chain_port $in_name]
        set out_port [chain_port $out_name]
        set in_net [$in_port getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_chain_in_$number"]
            $in_port connect $in_net
        }
        set driver $in_net
        foreach inst $chain {
            [$inst findITerm SI] connect $driver
            set driver [net_of [$inst findITerm QN]]
        }

        # The scan output is tied off in the netlist; the tie goes with its last load
        set old [$out_port getNet]
        $out_port disconnect
        $out_port connect $driver
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set loads 0
            foreach iterm [$old getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach iterm [$old getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $old
            }
        }
        puts $report [format "chain %2d  clock %-6s  %5d flops  %s -> %s" $number $clock [llength $chain] $in_name $out_name]
    }
}
close $report

# Repair
# A chain link between distant flops loads the QN of a functional path, so the
# long links are buffered.
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
estimate_parasitics -placement
repair_design

save_stage stitch
