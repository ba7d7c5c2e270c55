# Bad timing view: 50 ps added to the setup and hold tables of dig0_valid
# tclsh late_dig0_valid.tcl GOOD.lib BAD.lib

lassign $argv good bad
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
        set check [expr {$type in {setup_rising hold_rising}}]
    } elseif {$pin eq "dig0_valid" && $check && [regexp {^(\s*(?:values\()?")([-0-9.,]+)(".*)$} $line -> head numbers tail]} {
        set line $head[join [lmap value [split $numbers ,] {format %.2f [expr {$value + 50.0}]}] ,]$tail
        incr moved
    }
    lappend output $line
}
if {!$moved} {
    puts stderr "no setup or hold table of dig0_valid in $good"
    exit 1
}
set file [open $bad w]
puts -nonewline $file [join $output "\n"]
close $file
puts "moved $moved table rows of dig0_valid"
