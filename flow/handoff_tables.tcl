# Tables of the top's timing views, and the one-cell netlist that times a view

# Lookup templates of a Liberty text, as {name {variable_1 V index_1 {...} ...}}
proc view_templates {text} {
    set templates {}
    foreach {-> name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $text] {
        set template {}
        foreach {-> axis variable} [regexp -all -inline {variable_(\d)\s*:\s*(\w+)\s*;} $body] {
            dict set template variable_$axis $variable
        }
        foreach {-> axis values} [regexp -all -inline {index_(\d)\s*\(\s*"([^"]*)"\s*\)} $body] {
            dict set template index_$axis [split [string map {" " ""} $values] ,]
        }
        dict set templates $name $template
    }
    return $templates
}

# Walks every delay and constraint table of a Liberty text. For each one the command gets
# the pin, the timing group's attributes (related_pin, timing_type, timing_sense and
# sdf_cond, which marks the early groups), the table's kind and template and its values
# as rows. It returns new rows, or nothing to keep the table. The text comes back with
# the new tables.
proc view_rewrite {text command} {
    set output {}
    set pin ""
    set timing {}
    set kind ""
    foreach line [split $text "\n"] {
        if {$kind ne ""} {
            lappend block $line
            if {[string first ");" $line] < 0} {
                continue
            }
            if {![regexp {^(\s*)values\(} [lindex $block 0] -> indent]} {
                error "table $kind of pin $pin does not start with its values"
            }
            set rows {}
            foreach {-> row} [regexp -all -inline {"([^"]*)"} [join $block " "]] {
                lappend rows [split [string map {" " ""} $row] ,]
            }
            set changed [{*}$command $pin $timing $kind $template $rows]
            if {![llength $changed]} {
                lappend output {*}$block
            } else {
                set quoted [lmap row $changed {
                    format {"%s"} [join [lmap value $row {expr {double(round($value * 1000)) / 1000}}] ,]
                }]
                set last [expr {[llength $quoted] - 1}]
                for {set index 0} {$index <= $last} {incr index} {
                    set head [expr {$index == 0 ? "${indent}values(" : $indent}]
                    set tail [expr {$index == $last ? ");" : ",\\"}]
                    lappend output "$head[lindex $quoted $index]$tail"
                }
            }
            set kind ""
            continue
        }
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
            set timing {}
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set timing {related_pin "" timing_type "" timing_sense "" sdf_cond 0}
        } elseif {[regexp {^\s*(related_pin|timing_type|timing_sense)\s*:\s*"?([^";]+)"?\s*;} $line -> name value]} {
            dict set timing $name $value
        } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
            dict set timing sdf_cond 1
        } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\)\s*\{\s*$} $line -> kind template]} {
            set block {}
        }
        lappend output $line
    }
    if {$kind ne ""} {
        error "table $kind of pin $pin has no end"
    }
    return [join $output "\n"]
}

# Position of a template's constrained and related transitions among its axes (1 or 2),
# or 0 where the template has no such axis
proc view_axis {templates template variable} {
    foreach axis {1 2} {
        if {[dict exists $templates $template variable_$axis] &&
            [dict get $templates $template variable_$axis] eq $variable} {
            return $axis
        }
    }
    return 0
}

# Rows with an offset added to each entry: by its place along the given axis, from a
# list, or the same everywhere for a one-element list
proc view_shift_rows {rows axis offsets} {
    set shifted {}
    set row_index 0
    foreach row $rows {
        set column_index 0
        set new_row {}
        foreach value $row {
            set place [expr {$axis == 1 ? $row_index : $column_index}]
            set offset [expr {[llength $offsets] == 1 ? [lindex $offsets 0] : [lindex $offsets $place]}]
            lappend new_row [expr {$value + $offset}]
            incr column_index
        }
        lappend shifted $new_row
        incr row_index
    }
    return $shifted
}

# Netlist of one instance of the top, with the ports of the top's netlist, for timing a
# view at its ports. Returns the Verilog text, or nothing if the netlist has no module marne.
proc view_wrapper {netlist_file module} {
    set file [open $netlist_file]
    set netlist [read $file]
    close $file
    if {![regexp {(?:^|\n)module marne\s*\(.*?\n\s*endmodule} $netlist header]} {
        return ""
    }
    set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);} $header]
    set names {}
    set body ""
    foreach {-> direction range list} $declarations {
        foreach name [split $list ,] {
            set name [string trim $name]
            lappend names $name
            append body "  $direction $range $name;\n"
        }
    }
    set wrapper "module $module (\n  [join $names {, }]);\n$body  marne u_marne ("
    append wrapper [join [lmap name $names {format ".%s(%s)" $name $name}] ", "]
    append wrapper ");\nendmodule\n"
    return $wrapper
}

# Worst slack of the paths from an input (in) or to an output (out) on one edge, for each
# clock port that the paths' clocks come from, as {port slack}. An input's paths go by the
# clock that captures them and an output's by the clock that launches them, as the view
# relates their arcs.
proc view_port_slacks {port direction rf delay roots} {
    if {$direction eq "in"} {
        set paths [find_timing_paths -${rf}_from $port -path_delay $delay]
        set end endpoint_clock
    } else {
        set paths [find_timing_paths -${rf}_to $port -path_delay $delay]
        set end startpoint_clock
    }
    set found {}
    foreach path $paths {
        set clock [get_property $path $end]
        if {$clock eq ""} {
            continue
        }
        set root [dict get $roots [get_name $clock]]
        set slack [get_property $path slack]
        if {![dict exists $found $root] || $slack < [dict get $found $root]} {
            dict set found $root $slack
        }
    }
    return $found
}

# Slacks of every port that the view has arcs for, as {pin {check {edge {clock_port slack}}}}
proc view_slacks {ports roots} {
    set found {}
    dict for {pin direction} $ports {
        foreach rf {rise fall} {
            foreach {check delay} {setup max hold min} {
                dict set found $pin $check $rf [view_port_slacks [get_ports $pin] $direction $rf $delay $roots]
            }
        }
    }
    return $found
}
