# Extraction, estimates and timing for the comparison of the flow's parasitics with the sign-off's

set step $::env(STEP)
set_thread_count $::env(THREADS)

proc fail {what} {
    puts "CHECK FAIL: $what"
    exit 1
}

proc need_files {args} {
    foreach file $args {
        if {![file readable $file]} {
            fail "missing file $file"
        }
    }
}

proc optional {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Settings of the sign-off's own timing script of a mode and corner: its database, libraries,
# constraints and their variables
proc signoff_settings {} {
    need_files $::env(SIGNOFF_SCRIPT)
    set file [open $::env(SIGNOFF_SCRIPT)]
    set script [read $file]
    close $file
    set settings {}
    foreach key {odb libs sdc vars root} {
        if {![regexp -line "^set ::so::$key (.*)\$" $script -> value]} {
            fail "no ::so::$key in $::env(SIGNOFF_SCRIPT)"
        }
        dict set settings $key [eval [list set parsed] $value]
    }
    return $settings
}

proc read_libraries {settings} {
    need_files {*}[dict get $settings libs]
    suppress_message STA 1212
    foreach file [dict get $settings libs] {
        read_liberty $file
    }
}

# Extraction of a DEF
# CUT_RESISTANCE gives each cut layer's resistance per cut in ohms, which the sign-off sets
# before it extracts, and MODEL_INDEX the model of the rules.
if {$step eq "extract"} {
    need_files {*}$::env(LEF_FILES) $::env(DEF) $::env(RULES)
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $::env(DEF)
    foreach {layer ohms} [optional CUT_RESISTANCE] {
        set cut [[ord::get_db_tech] findLayer $layer]
        if {$cut eq "NULL"} {
            fail "no cut layer $layer"
        }
        $cut setResistance $ohms
    }
    if {[optional MODEL_INDEX] ne ""} {
        define_process_corner -ext_model_index $::env(MODEL_INDEX) X
    }
    extract_parasitics -ext_model_file $::env(RULES)
    write_spef $::env(SPEF)
    need_files $::env(SPEF)
    puts "EXTRACTED $::env(SPEF)"
    exit 0
}

# Estimate of a saved stage
# The flow's estimate on the database of a stage, with the values of RC_FILE, written as SPEF.
# The sign-off's libraries set the units in which the values are read.
if {$step eq "estimate"} {
    need_files $::env(DATABASE) $::env(RC_FILE)
    read_libraries [signoff_settings]
    read_db $::env(DATABASE)
    source $::env(RC_FILE)
    estimate_parasitics -$::env(ESTIMATE) -spef_file $::env(SPEF)
    need_files $::env(SPEF)
    puts "ESTIMATED $::env(SPEF)"
    exit 0
}

if {$step ne "timing"} {
    fail "unknown step $step"
}

# Timing as the sign-off sets it up
set settings [signoff_settings]
need_files $::env(SPEF)
read_libraries $settings

# Layout
# The sign-off's database, or for a timer that cannot read it, the DEF with LEF_FILES.
if {[optional DEF] ne ""} {
    need_files {*}$::env(LEF_FILES) $::env(DEF)
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $::env(DEF)
} else {
    need_files [dict get $settings odb]
    read_db [dict get $settings odb]
}

# Parasitics
# Read before the constraints, whose port delays count from mean clock arrivals, and again after
# them. A flat layout may hold a slash in a name, so the SPEF's own divider is used.
proc load_parasitics {} {
    set file [open $::env(SPEF)]
    set divider /
    while {[gets $file line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "\*NAME_MAP*" $line]} {
            break
        }
    }
    close $file
    if {$divider eq "/"} {
        read_spef $::env(SPEF)
    } else {
        sta::set_path_divider $divider
        read_spef $::env(SPEF)
        sta::set_path_divider /
    }
}
load_parasitics

set ::clock_tree_built 1
foreach {name value} [dict get $settings vars] {
    set ::$name $value
    set ::env($name) $value
}
set here [pwd]
cd [dict get $settings root]
foreach sdc [dict get $settings sdc] {
    need_files $sdc
    source $sdc
}
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
load_parasitics

# A timer of other defaults takes its settings from a hook, so that this script keeps to the
# commands that every timer shares.
if {[optional TIMER_HOOK] ne ""} {
    need_files $::env(TIMER_HOOK)
    source $::env(TIMER_HOOK)
}

# Slack of every endpoint on its worst path, in ps
set rows [open $::env(ROWS) w]
puts $rows "side\tslack_ps\tendpoint\tstartpoint"
set count 0
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        set slack [$end slack]
        if {abs($slack) > 1e-3} {
            continue
        }
        puts $rows [format "%s\t%.3f\t%s\t%s" $side [expr {$slack * 1e12}] [get_full_name [$end pin]] \
            [get_full_name [get_property $end startpoint]]]
        incr count
    }
}
close $rows
if {!$count} {
    fail "no timed endpoints"
}
puts "TIMED $count endpoints into $::env(ROWS)"
