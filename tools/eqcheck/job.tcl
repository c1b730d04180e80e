# =============================================================================
# job.tcl : eqcheck job for a netlist against the RTL
# =============================================================================

# Usage: tclsh job.tcl FOLDER TOP LIBRARIES.txt THREADS ?NETLIST? ?HELD? ?IGNORED? ?GOLDEN?
# FOLDER holds in/reference.v, in/reference.v.boxes, in/reference.found,
# in/NETLIST (synth.v by default) and in/hints, and gets job.yaml. HELD lists
# the inputs held at 0 (scan_en by default), IGNORED the cells without a
# function that the job drops. With GOLDEN, a netlist in in/, the job
# compares NETLIST with it register by register instead of with the RTL.
lassign $argv folder top library_list threads netlist held ignored golden
if {$netlist eq ""} { set netlist synth.v }
if {$held eq ""} { set held scan_en }

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}

# Libraries, in the order synthesis read them
set libraries [lmap path [read_lines $library_list] { format '%s' $path }]

# An x, undriven net or full_case of the RTL leaves the netlist free there,
# so the reference's x may take any value only where the findings name one.
set golden_x free
if {$golden eq ""} {
    foreach line [read_lines $folder/in/reference.found] {
        if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
    }
}

# Keys that the hints ask for, from lines such as "# the job needs clock_gates: as_enables"
set needed {}
if {$golden eq ""} {
    foreach line [read_lines $folder/in/hints/hints.lec] {
        if {[regexp {^# the job needs (\S+): (\S+)$} $line -> key value]} { lappend needed "$key: $value" }
    }
}

set job [open $folder/job.yaml w]
puts $job "input_paths:"
if {$golden eq ""} {
    puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
} else {
    puts $job "  - \['in/$golden', 'in/reference.v.boxes'\]"
}
puts $job "  - \['in/$netlist', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $libraries {, }]\]"

# Against the RTL the registers are free and paired by the hints. Against
# the synthesized netlist, whose register names the layout keeps, they are
# paired one to one, and the registers take the layout's copies of their
# clock gates, which the clock plan makes one for each register group.
if {$golden eq ""} {
    puts $job "mode: replace"
    puts $job "golden_x: $golden_x"
    puts $job "coarse_cells: true"
} else {
    puts $job "registers: paired"
    puts $job "golden_x: $golden_x"
    puts $job "cloned_gates: allow"
}

# Every clock input. With three clocks the control rule is off, so glitches
# on clocks and resets and the crossings between the domains are not checked
# here; the clock muxes and reset paths are compared as logic.
puts $job "clock: \['clk', 'ring_clk', 'scan_clk'\]"
puts $job "control_rule: off"

# Inferred clock gates open with scan_en, which the RTL's enables don't see.
# Routed netlists also hold test_mode and drop the fill, tap and decap cells.
puts $job "constants: {[join [lmap port $held { format {%s: 0} $port }] {, }]}"
if {$ignored ne ""} {
    puts $job "ignored_cells: \[[join [lmap cell $ignored { format '%s' $cell }] {, }]\]"
}


foreach line $needed { puts $job $line }
if {$golden eq ""} {
    puts $job "hints: \['in/hints'\]"
}
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
