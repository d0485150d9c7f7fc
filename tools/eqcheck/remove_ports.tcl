# Copy a flat netlist with some outputs of its top turned into inner wires
#   tclsh remove_ports.tcl TOP IN OUT PORT..

lassign $argv top source target
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

if {![regexp -indices "module\\s+\\\\?$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> header]} {
    error "remove_ports: no module $top in $source"
}
lassign $header first last
set names [regsub -all {\s+} [string range $text $first $last] {}]
set kept {}
set removed {}
foreach name [split $names ,] {
    if {$name in $ports} { lappend removed $name } else { lappend kept $name }
}
if {[llength $removed] != [llength $ports]} {
    error "remove_ports: $top in $source lacks some of $ports"
}
set text [string replace $text $first $last [join $kept ", "]]

foreach port $ports {
    set pattern "(\\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)"
    if {![regsub $pattern $text {\1wire\2} text]} {
        error "remove_ports: no output declaration of $port in $source"
    }
}

set file [open $target w]
puts -nonewline $file $text
close $file
