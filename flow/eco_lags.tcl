# Lane clock lags of a metal-only ECO, reported and never repaired
source [file join $flow_dir clock_lags.tcl]

proc report_lane_lags {name} {
    set block [ord::get_db_block]
    set trunk_buffers {}
    foreach inst [$block getInsts] {
        if {[string match [lindex $::clock_trunk 0]_trunk_* [$inst getName]]} {
            lappend trunk_buffers $inst
        }
    }
    foreach inst $trunk_buffers {
        set feeds 0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[lsearch $trunk_buffers [$iterm getInst]] >= 0 && [$iterm getInst] ne $inst} {
                set feeds 1
            }
        }
        if {!$feeds} {
            set ::clock_common_pin [$inst getName]/Y
        }
    }
    if {![info exists ::clock_common_pin]} {
        fail "lane lags: no end of the clock trunk"
    }
    set report [open $::build/$name w]
    puts $report [format "%-8s %-8s %9s %9s %9s %9s" lane scene low_ps high_ps limit_low limit_high]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {[[$inst getMaster] getName] ne $::block_master} {
            continue
        }
        dict for {scene range} [block_clock_lags $inst $::block_clock_pins] {
            lassign $range low high
            lassign [expr {[dict exists $::block_clock_lag_limits $scene] ?
                [dict get $::block_clock_lag_limits $scene] : {- -}}] limit_low limit_high
            puts $report [format "%-8s %-8s %9.1f %9.1f %9s %9s" [$inst getName] $scene $low $high $limit_low $limit_high]
        }
    }
    close $report
}
