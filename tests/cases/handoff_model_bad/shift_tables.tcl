# Bad timing view: an offset in ps added to the given check tables of one pin
# tclsh shift_tables.tcl GOOD.lib BAD.lib PIN OFFSET TIMING_TYPE...

lassign $argv good bad target offset
set types [lrange $argv 4 end]
set file [open $good]
set lines [split [read $file] "\n"]
close $file

set pin ""
set check 0
set moved 0
set output {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set check 0
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
        set check [expr {$type in $types}]
    } elseif {$pin eq $target && $check && [regexp {^(\s*(?:values\()?")([-0-9.,]+)(".*)$} $line -> head numbers tail]} {
        set line $head[join [lmap value [split $numbers ,] {format %.2f [expr {$value + $offset}]}] ,]$tail
        incr moved
    }
    lappend output $line
}
if {!$moved} {
    puts stderr "no [join $types { or }] table of $target in $good"
    exit 1
}
set file [open $bad w]
puts -nonewline $file [join $output "\n"]
close $file
puts "moved $moved table rows of $target by $offset ps"
