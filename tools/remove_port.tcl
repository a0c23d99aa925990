# Turns output ports of a flat netlist's top module into wires: tclsh remove_port.tcl IN OUT PORT..

lassign $argv source target
set ports [lrange $argv 2 end]

set stream [open $source]
set text [read $stream]
close $stream

# Port list of the module header
set open [string first "(" $text [string first "module " $text]]
set close [string first ")" $text $open]
set names [lmap name [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] ","] { string trim $name }]

foreach port $ports {
    set index [lsearch -exact $names $port]
    if {$index < 0} { error "$source: no port $port in the header of the top module" }
    set names [lreplace $names $index $index]

    set pattern "\n(\\s*)output(\\s+(?:\\\[\[^\]\]*\\\]\\s*)?${port}\\s*;)"
    if {![regsub $pattern $text "\n\\1wire\\2" text]} { error "$source: no output declaration of $port" }
}

set stream [open $target w]
puts -nonewline $stream [string range $text 0 $open][join $names ", "][string range $text $close end]
close $stream
