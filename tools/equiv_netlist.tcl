# Copy a netlist with the given output ports turned into inner wires, for an
# equivalence check against a reference that lacks them.
lassign $argv source target top
set ports [lrange $argv 3 end]
set file [open $source]
set text [read $file]
close $file

if {![regexp -indices "module $top \\((\[^;\]*)\\);" $text -> range]} {
    error "no module $top in $source"
}
lassign $range first last
set names [lmap name [split [string range $text $first $last] ,] { string trim $name }]
set kept [lmap name $names { expr {$name in $ports ? [continue] : $name} }]
if {[llength $kept] + [llength $ports] != [llength $names]} {
    error "not every one of $ports is a port of $top"
}
set text [string replace $text $first $last [join $kept ",\n    "]]

foreach port $ports {
    if {![regsub -line "^(\\s*)output(\\s+\\\[\\d+:\\d+\\\])?\\s+$port;" $text "\\1wire\\2 $port;" text]} {
        error "no output declaration of $port"
    }
}

set file [open $target w]
puts -nonewline $file $text
close $file
