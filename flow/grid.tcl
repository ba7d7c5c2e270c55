source [file join [file dirname [info script]] setup.tcl]
open_stage floorplan

set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 under every row, with M5 and M6 straps over the core.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Top metal straps
# They run between the chip bus bands, at the band period, and join the M6
# straps of the core and of every lane. The V6 cut pitch keeps the deck's 45 nm
# cut spacing, which the default via arrays break.
if {[info exists bus_layer]} {
    set strap_offset [expr {$bus_band_width + ($bus_band_period - $bus_band_width) / 2 - 0.8}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.056 -pitch $bus_band_period \
        -offset $strap_offset -extend_to_boundary
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
}

# Lanes
if {[info exists block_master]} {
    define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $block_master -grid_over_pg_pins
    add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
}

# Memories
# Their M4 supply pins meet the core's M5 straps, which pass over them.
set memories {}
foreach inst [$block getInsts] {
    if {[lsearch $memory_masters [[$inst getMaster] getName]] >= 0} {
        lappend memories $inst
    }
}
if {[llength $memories]} {
    define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters -halo 1.0
    add_pdn_connect -grid memories -layers {M4 M5}
}

pdngen

# Supply pins on their own layer only
# Where the core meets the die edge, the rails and straps that end there become
# pins too. The pins are drawn again from their shapes on the planned layer.
foreach net {VDD VSS} {
    set port [$block findBTerm $net]
    if {$port eq "NULL"} {
        fail "no supply pin $net"
    }
    set kept {}
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] eq $supply_pin_layer} {
                lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $pin
    }
    foreach shape $kept {
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin {*}$shape
        $pin setPlacementStatus FIRM
    }
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "supply net $net is not joined" [list $message]
    }
}

save_stage grid
