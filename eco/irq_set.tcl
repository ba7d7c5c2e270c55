# IRQ_SET (0x030) and metal revision 1, made of the base's spare gates
#
# A write to IRQ_SET in the setup phase, with pstrb[0] set and the APB block out of reset,
# sets each IRQ_STATUS bit written with 1; an access to IRQ_SET no longer ends with pslverr.
# The read data stay 0 there, because the base's read path already gives 0 for a refused
# word. The gates come from the spare clusters nearest the APB block's flops, each with its
# tied inputs taken off the cluster's tie net. Sourced by the connection stage, which has
# $block and checks that no cell was added, removed, moved or resized.

# Nets of the base
proc apb_flop {name} {
    set found {}
    foreach inst [$::block getInsts] {
        # Database names keep the netlist's escapes before brackets
        set plain [string map {\\ {}} [$inst getName]]
        if {[string first "u_apb.$name\$" $plain] == 0 && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] flops match u_apb.$name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName]/$pin is open"
    }
    return $net
}

# An input reaches the logic through its port buffer, and hold repair may have put a delay
# cell ahead of that buffer, so the chain of single buffers and delay cells from the port is
# followed to its end. A gate on the port's own net would meet the port with no buffer between.
proc input_net {port_name} {
    set port [$::block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "no net at port $port_name"
    }
    set net [$port getNet]
    while {[llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm Y] getNet]
    }
    if {$net eq [$port getNet]} {
        fail "port $port_name has no port buffer"
    }
    return $net
}

# The reset term is the APB block's synchronized presetn at its true polarity, taken from
# the buffers and inverters after the synchronizer's last stage, at the net that the
# pslverr flop's data gate reads.
proc reset_term {} {
    set stage [$::block findInst {u_crg.u_preset_sync.u_sync.stage2$_DFF_P_}]
    if {$stage eq "NULL"} {
        foreach inst [$::block getInsts] {
            if {[string match {u_crg.u_preset_sync.u_sync.stage2*} [$inst getName]]} {
                set stage $inst
            }
        }
    }
    if {$stage eq "NULL"} {
        fail "no last stage of the APB reset synchronizer"
    }
    set true_nets {}
    set front [list [list [pin_net $stage QN] 1]]
    while {[llength $front]} {
        lassign [lindex $front 0] net inverted
        set front [lrange $front 1 end]
        if {!$inverted} {
            lappend true_nets $net
        }
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
                set out [[[$iterm getInst] findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend front [list $out [expr {[string match INV* $master] ? !$inverted : $inverted}]]
                }
            }
        }
    }
    set data_gate [[pin_net [apb_flop pslverr] D] getFirstOutput]
    foreach iterm [[$data_gate getInst] getITerms] {
        if {[$iterm isInputSignal] && [lsearch $true_nets [$iterm getNet]] >= 0} {
            return [$iterm getNet]
        }
    }
    # Else the true-polarity net whose driver sits nearest the pslverr flop
    lassign [[apb_flop pslverr] getLocation] x y
    set best {}
    foreach net $true_nets {
        lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {![llength $best]} {
        fail "no true-polarity net after the APB reset synchronizer"
    }
    return [lindex $best 1]
}

set irq_status [apb_flop irq_status]
set discard_status [apb_flop discard_status]
set pslverr [apb_flop pslverr]
set old_irq_status [pin_net $irq_status D]
set old_discard_status [pin_net $discard_status D]
set old_pslverr [pin_net $pslverr D]
set state0_n [pin_net [apb_flop {state[0]}] QN]
set state1_n [pin_net [apb_flop {state[1]}] QN]
set pready_n [pin_net [apb_flop pready] QN]
set reset_ok [reset_term]
foreach port {psel pwrite pstrb[0] pwdata[0] pwdata[1]} {
    set input($port) [input_net $port]
}
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    set paddr($bit) [input_net "paddr\[$bit\]"]
}
puts "eco: base nets: irq_status D [$old_irq_status getName], discard_status D [$old_discard_status getName],\
    pslverr D [$old_pslverr getName], state QN [$state0_n getName] [$state1_n getName], pready QN [$pready_n getName],\
    reset [$reset_ok getName], psel [$input(psel) getName], paddr\[2\] [$paddr(2) getName]"

# Spare clusters, nearest the APB block's flops first
set apb_x 0
set apb_y 0
set apb_flops 0
foreach inst [$block getInsts] {
    if {[string match u_apb.* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lassign [$inst getLocation] x y
        incr apb_x $x
        incr apb_y $y
        incr apb_flops
    }
}
set apb_x [expr {$apb_x / $apb_flops}]
set apb_y [expr {$apb_y / $apb_flops}]

set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_tie$} [$inst getName] -> cluster]} {
        lassign [$inst getLocation] x y
        lappend clusters [list [expr {abs($x - $apb_x) + abs($y - $apb_y)}] $cluster]
    }
}
set clusters [lmap item [lsort -integer -index 0 $clusters] {lindex $item 1}]
if {![llength $clusters]} {
    fail "the base has no spare clusters"
}

# A spare is free while its inputs are on its cluster's tie net and its output drives nothing.
proc spare_free {inst tie} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
            return 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

# M2 wiring over the clusters
# Spare pins were open in the base, so its router ran other nets along the M2 tracks over
# them, and the held route can move none of those wires. Only the clusters' tie nets lose
# their wires in every ECO, so their shapes are left out.
set m2 [[ord::get_db_tech] findLayer M2]
set m2_tracks [[$block findTrackGrid $m2] getGridY]
set cluster_rows [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        foreach y $m2_tracks {
            if {$y > [$box yMin] && $y < [$box yMax]} {
                dict set cluster_rows $y {}
            }
        }
    }
}
set m2_used [dict create]
set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[string match spare_*_tie_lo [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    $shape_itr begin [$net getWire]
    while {[$shape_itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {[$via getBottomLayer] ne $m2 && [$via getTopLayer] ne $m2} {
                continue
            }
        } elseif {[$shape getTechLayer] ne $m2} {
            continue
        }
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {[dict exists $cluster_rows $y]} {
            dict lappend m2_used $y [list [$shape xMin] [$shape xMax]]
        }
    }
}

# A spare pin needs two M2 tracks over it that no held wire crosses within a track pitch, one
# for its own access and one that a neighbouring spare pin or a passing ECO wire can take.
# The 1.4 GHz base left one such track over three abutted gates of a cluster, and the router
# could not close their access.
set m2_pitch [expr {[lindex $m2_tracks 1] - [lindex $m2_tracks 0]}]
proc free_tracks {iterm} {
    set box [$iterm getBBox]
    set low [expr {[$box xMin] - $::m2_pitch}]
    set high [expr {[$box xMax] + $::m2_pitch}]
    set free 0
    foreach y $::m2_tracks {
        if {$y <= [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        set clear 1
        if {[dict exists $::m2_used $y]} {
            foreach span [dict get $::m2_used $y] {
                if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
                    set clear 0
                    break
                }
            }
        }
        incr free $clear
    }
    return $free
}

proc spare_reachable {inst} {
    foreach iterm [$inst getITerms] {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [free_tracks $iterm] < 2} {
            return 0
        }
    }
    return 1
}

# Each function lists the spares that can serve it, with the pins its inputs go to. An
# OAI21 with both A inputs joined is a NAND2, an AOI21 so joined a NOR2.
set spare_uses {
    NAND2 {nand2 {{A} {B}} oai21 {{A1 A2} {B}}}
    NOR2  {nor2 {{A} {B}} aoi21 {{A1 A2} {B}}}
    INV   {inv {{A}} nand2 {{A B}} nor2 {{A B}}}
    AOI21 {aoi21 {{A1} {A2} {B}}}
}

# Spare gates and the revision cells are dont_touch, which bars any change of their pins, so
# each pin is moved with the flag lifted and the flag set again after.
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach other [list [$iterm getNet] $net] {
        if {$other ne "NULL" && [$other isDoNotTouch]} {
            lappend held_nets $other
            $other setDoNotTouch 0
        }
    }
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
    if {[info exists held_nets]} {
        foreach other $held_nets {
            $other setDoNotTouch 1
        }
    }
}

proc gate {function name args} {
    foreach cluster $::clusters {
        set tie [$::block findNet ${cluster}_tie_lo]
        foreach {kind pins} [dict get $::spare_uses $function] {
            set inst [$::block findInst ${cluster}_$kind]
            if {$inst eq "NULL" || $tie eq "NULL" || ![spare_free $inst $tie]} {
                continue
            }
            if {![spare_reachable $inst]} {
                lappend ::spares_blocked [$inst getName]
                continue
            }
            if {[llength $pins] != [llength $args]} {
                fail "$function $name takes [llength $pins] inputs, not [llength $args]"
            }
            foreach group $pins net $args {
                foreach pin $group {
                    rewire [$inst findITerm $pin] $net
                }
            }
            set output [odb::dbNet_create $::block eco_$name]
            rewire [$inst findITerm Y] $output
            puts [format "eco: %-16s %-5s on %s" $name $function [$inst getName]]
            return $output
        }
    }
    fail "no free spare left for $function $name"
}

# Decode of an access to word 0x00C in the setup phase, in IDLE
# The word is paddr[11:2], so 0x00C has paddr[5:4] set and every other bit clear.
set zero_11 [gate NOR2 zero_11 $paddr(11) $paddr(10)]
set zero_9 [gate NOR2 zero_9 $paddr(9) $paddr(8)]
set zero_7 [gate NOR2 zero_7 $paddr(7) $paddr(6)]
set zero_3 [gate NOR2 zero_3 $paddr(3) $paddr(2)]
set zero_high_n [gate NAND2 zero_high_n $zero_11 $zero_9]
set zero_low_n [gate NAND2 zero_low_n $zero_7 $zero_3]
set ones_n [gate NAND2 ones_n $paddr(5) $paddr(4)]
set idle_n [gate NAND2 idle_n $state0_n $state1_n]
set start_n [gate NAND2 start_n $input(psel) $pready_n]
set zeros [gate NOR2 zeros $zero_high_n $zero_low_n]
set word_idle [gate NOR2 word_idle $ones_n $idle_n]
set access_n [gate NAND2 access_n $zeros $word_idle]
set irq_set_access [gate NOR2 irq_set_access $access_n $start_n]

# Set of the status bits on a write with pstrb[0], out of reset
set access_reset_n [gate NAND2 access_reset_n $irq_set_access $reset_ok]
set write_n [gate NAND2 write_n $input(pwrite) $input(pstrb\[0\])]
set irq_set [gate NOR2 irq_set $access_reset_n $write_n]
set irq_status_n [gate AOI21 irq_status_n $input(pwdata\[0\]) $irq_set $old_irq_status]
set irq_status_d [gate INV irq_status_d $irq_status_n]
set discard_status_n [gate AOI21 discard_status_n $input(pwdata\[1\]) $irq_set $old_discard_status]
set discard_status_d [gate INV discard_status_d $discard_status_n]

# No error on an access to IRQ_SET
set pslverr_old_n [gate INV pslverr_old_n $old_pslverr]
set pslverr_d [gate NOR2 pslverr_d $pslverr_old_n $irq_set_access]

foreach {flop net} [list $irq_status $irq_status_d $discard_status $discard_status_d $pslverr $pslverr_d] {
    rewire [$flop findITerm D] $net
}

# Metal revision 1: REVISION bit 0 reads its tie-high cell
proc tie_output {name} {
    set inst [$::block findInst u_apb.u_revision.$name]
    if {$inst eq "NULL"} {
        fail "no revision tie cell u_apb.u_revision.$name"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "u_apb.u_revision.$name has no output"
}
set low [tie_output u_low_0]
set high [tie_output u_high_0]
if {[$low getNet] eq "NULL"} {
    fail "REVISION bit 0 is not read from u_low_0"
}
if {[$high getNet] eq "NULL"} {
    rewire $high [odb::dbNet_create $block eco_revision_high_0]
}
set moved 0
foreach iterm [[$low getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        rewire $iterm [$high getNet]
        incr moved
    }
}
if {!$moved} {
    fail "u_low_0 drives no load"
}
puts "eco: REVISION bit 0 moved to u_high_0 ($moved loads)"
set passed_over [lsort -unique [expr {[info exists spares_blocked] ? $spares_blocked : {}}]]
puts "eco: [llength $passed_over] free spares passed over for M2 access: $passed_over"
