# =============================================================================
# remove_ports.tcl : netlist copy with output ports made wires
# =============================================================================

# Usage: tclsh remove_ports.tcl NETLIST.v COPY.v TOP PORT..
set ports [lassign $argv source target top]

set file [open $source]
set text [read $file]
close $file

# -----------------------------------------------------------------------------
# Port list of the top
# -----------------------------------------------------------------------------

if {![regexp -indices "(?w)^module\\s+[string map {$ \\$} $top]\\s*\\((\[^;\]*)\\);" $text -> header]} {
    error "no module $top in $source"
}
set names [lmap name [split [string range $text {*}$header] ,] { string trim $name }]
foreach port $ports {
    if {[llength [lsearch -all -exact $names $port]] != 1} { error "port $port is not in the port list of $top" }
    set names [lsearch -all -inline -not -exact $names $port]
}
set text [string replace $text {*}$header [join $names ",\n    "]]

# -----------------------------------------------------------------------------
# Declarations
# -----------------------------------------------------------------------------

# The buffers that drove each port keep it as a net, which nothing reads.
foreach port $ports {
    set pattern "(?n)^(\\s*)output(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+$port\\s*;"
    if {[regexp -all $pattern $text] != 1} { error "output $port is not declared once in $source" }
    regsub $pattern $text "\\1wire\\2 $port;" text
}

set file [open $target w]
puts -nonewline $file $text
close $file
puts "removed ports: [join $ports { }]"
