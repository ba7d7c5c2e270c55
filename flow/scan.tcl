source [file join [file dirname [info script]] setup.tcl]
open_stage taps

set db [ord::get_db]
set block [ord::get_db_block]

proc excluded {name} {
    foreach pattern $::scan_excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

foreach pattern $scan_excluded {
    if {![llength [get_cells -quiet $pattern]]} {
        fail "scan exclusion $pattern matches no cell"
    }
}

# Scan enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    fail "no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# Flop swap
# The kit's scan flops have the same QN output as the plain ones but two more
# pins, so the database cannot swap the master in place. Each flop is made anew
# under its own name with its nets, and scan_in stays open until the chains are
# stitched after global placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regsub {^DFFHQNx(\d)_} $master_name {SDFHx\1_} scan_name]} {
        continue
    }
    if {[excluded $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        fail "no scan flop $scan_name for $name"
    }
    set nets {}
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            dict set nets $pin $net
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped, $kept kept out of the chains"

save_stage scan
write_verilog $build/scan.v
