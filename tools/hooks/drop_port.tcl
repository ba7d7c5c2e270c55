# Turns an output port of a structural netlist into an inner wire
# Words: port, input netlist, output netlist

lassign $argv port input output

set file [open $input]
set text [read $file]
close $file

# Port list
set open_at [string first "(" $text [string first "module" $text]]
set close_at [string first ")" $text $open_at]
set kept {}
foreach item [split [string range $text [expr {$open_at + 1}] [expr {$close_at - 1}]] ,] {
    if {[string trimleft [string trim $item] "\\"] ne $port} {
        lappend kept $item
    }
}
set ports [string range $text [expr {$open_at + 1}] [expr {$close_at - 1}]]
if {[llength $kept] == [llength [split $ports ,]]} {
    puts stderr "drop_port: $port is not in the port list of $input"
    exit 1
}
set text [string replace $text [expr {$open_at + 1}] [expr {$close_at - 1}] [join $kept ,]]

# Declaration
set pattern "(\n\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?(\\s+\\\\?$port\\s*;)"
if {[regsub $pattern $text {\1wire\2\3} text] != 1} {
    puts stderr "drop_port: no output declaration of $port in $input"
    exit 1
}

set file [open $output w]
puts -nonewline $file $text
close $file
