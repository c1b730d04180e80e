# =============================================================================
# netlist_edit.tcl : restores clock muxes, wires clock gate test enables
# =============================================================================

# Usage: tclsh netlist_edit.tcl GATES.v SYNTH.v TEST_ENABLE_PORT
lassign $argv source target test_enable

set file [open $source]
set lines [split [read $file] \n]
close $file

# -----------------------------------------------------------------------------
# Instances
# -----------------------------------------------------------------------------

# Each instance is {cell name first last pins}, pins a dict of pin to net.
set instances {}
set open_instance {}
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {$open_instance eq ""} {
        if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> cell name]} {
            set open_instance [list $cell $name $index]
            set pins {}
        }
        continue
    }
    if {[regexp {^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$} $line -> pin net]} {
        dict set pins $pin [string trim $net]
    } elseif {[regexp {^\s*\);\s*$} $line]} {
        lappend instances [list {*}$open_instance $index $pins]
        set open_instance {}
    }
}

proc instance_named {name} {
    foreach instance $::instances {
        if {[lindex $instance 1] eq $name} { return $instance }
    }
    error "no instance $name in the netlist"
}

# Pins on each net, and the tie-low cell that drives it
set net_pins {}
set tie_low {}
foreach instance $instances {
    dict for {pin net} [lindex $instance 4] {
        dict incr net_pins $net
        if {[string match TIELO* [lindex $instance 0]] && $pin eq "L"} { dict set tie_low $net $instance }
    }
}

proc net_readers {net} {
    if {[dict exists $::net_pins $net]} { return [dict get $::net_pins $net] }
    return 0
}

# Lines to drop and pin lines to rewrite, by line number
set dropped {}
set rewritten {}

proc rewire {instance pin net} {
    lassign $instance cell name first last
    for {set index $first} {$index <= $last} {incr index} {
        set line [lindex $::lines $index]
        if {[regexp "^(\\s*)\\.$pin\\(.*\\)(,?)\\s*\$" $line -> indent comma]} {
            dict set ::rewritten $index "$indent.$pin\($net\)$comma"
            return
        }
    }
    error "$name has no pin $pin"
}

proc drop {instance} {
    lassign $instance cell name first last
    for {set index $first} {$index <= $last} {incr index} { dict set ::dropped $index 1 }
}

# -----------------------------------------------------------------------------
# Clock muxes
# -----------------------------------------------------------------------------

# The stand-in passes the clock through u_pass and leaves u_cell open. Put
# u_cell's output on the clock net and remove the buffer.
set muxes 0
set open_nets {}
foreach instance $instances {
    lassign $instance cell name
    if {![string match {*.u_pass} $name]} continue
    if {$cell ne "BUFx2_ASAP7_75t_L"} { error "$name is a $cell, not the stand-in's buffer" }
    set prefix [string range $name 0 end-[string length .u_pass]]
    set mux [instance_named "$prefix.u_cell"]
    if {[lindex $mux 0] ne "AO22x2_ASAP7_75t_L"} { error "$prefix.u_cell is no AO22x2" }
    set clock_net [dict get [lindex $instance 4] Y]
    set open_net [dict get [lindex $mux 4] Y]
    if {[net_readers $open_net] != 1} { error "the open output of $prefix.u_cell is read" }
    rewire $mux Y $clock_net
    drop $instance
    lappend open_nets $open_net
    incr muxes
}
if {$muxes == 0} { error "no clock mux stand-in found" }

# -----------------------------------------------------------------------------
# Clock gate test enables
# -----------------------------------------------------------------------------

# Inferred gates come with SE tied low. Connect SE to the scan enable, as
# the RTL's own gates are, and remove tie cells that then drive nothing.
set gates 0
set tie_nets {}
foreach instance $instances {
    lassign $instance cell name
    if {$cell ne "ICGx1_ASAP7_75t_L" || ![string match {clockgate$*} $name]} continue
    set net [dict get [lindex $instance 4] SE]
    if {![dict exists $tie_low $net]} { error "SE of $name is not tied low" }
    rewire $instance SE $test_enable
    dict incr tie_nets $net
    incr gates
}

# A tie net is free once no pin but its driver and the rewired SE pins reads it.
set ties 0
dict for {net moved} $tie_nets {
    if {[net_readers $net] - $moved == 1} {
        drop [dict get $tie_low $net]
        lappend open_nets $net
        incr ties
    }
}

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

set declared 0
set file [open $target w]
for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[dict exists $dropped $index]} continue
    set line [lindex $lines $index]
    if {[dict exists $rewritten $index]} { set line [dict get $rewritten $index] }
    if {[regexp {^\s*wire\s+(\S+)\s*;\s*$} $line -> net] && $net in $open_nets} continue
    if {[regexp {^\s*input\s+(\S+)\s*;} $line -> port] && $port eq $test_enable} { set declared 1 }
    if {$index == [llength $lines] - 1 && $line eq ""} break
    puts $file $line
}
close $file
if {!$declared} { error "the netlist has no input $test_enable" }

puts "netlist_edit: $muxes clock muxes restored, $gates clock gate test enables on $test_enable, $ties tie cells removed"
