# ==============================================================================
# check_handoff_timing.tcl : hand-off constraints timed beside the block's own
# ==============================================================================

set root      [file normalize [file join [file dirname [info script]] ..]]
set design    pdcp_rx_reorder
set corners   {SS TT FF}
set modes     {func shift capture}

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "$failures checks failed"
    exit 1
  }
  puts "every check passed"
  exit 0
}

foreach name {CORNER VIEWS_DIR HANDOFF_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    verdict 0 "$name is not set"
  }
}
if {$failures} {
  finish
}
set views_dir    [file normalize $::env(VIEWS_DIR)]
set report       [file normalize $::env(HANDOFF_REPORT)]
set corner_names $::env(CORNER)
set mode_names   [expr {[info exists ::env(MODE)] ? $::env(MODE) : $modes}]
set row_format   "%-6s %-8s %-9s %-6s %10s %10s  %s"
set row_head     [format $row_format corner mode kind check hand-off own "hand-off worst endpoint"]

proc write_table {file rows} {
  global row_head
  file mkdir [file dirname $file]
  set stream [open $file w]
  puts $stream $row_head
  foreach row $rows {
    puts $stream $row
  }
  close $stream
}

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# Each corner and mode is timed in a session of its own, one after the other.
# The sign-off procedures pick the reference register from every scene that
# has the clock, and in OpenROAD they keep the ports that took a reference
# pin across modes and refuse any later delay on them in another mode.
if {[llength $corner_names] * [llength $mode_names] > 1} {
  set rows {}
  foreach corner $corner_names {
    foreach mode $mode_names {
      set part [file rootname $report]_${corner}_$mode[file extension $report]
      file delete $part
      set ::env(CORNER)         $corner
      set ::env(MODE)           $mode
      set ::env(HANDOFF_REPORT) $part
      set start [clock seconds]
      set crashed [catch {exec [info nameofexecutable] -exit -no_splash -threads 4 [info script] 2>@1} output]
      set verdicts [regexp -all -inline -line {^(?:pass|FAIL)  .*$} $output]
      foreach line $verdicts {
        puts $line
        if {[string match FAIL* $line]} {
          incr failures
        }
      }
      if {$crashed && ![llength [lsearch -all $verdicts FAIL*]]} {
        verdict 0 "$corner $mode session ended without a verdict: [lindex [split [string trim $output] "\n"] end]"
      }

      set found {}
      if {[file exists $part]} {
        set stream [open $part]
        foreach line [lrange [split [string trim [read $stream]] "\n"] 1 end] {
          if {[regexp {^(\S+) +(\S+) +(\S+) +(\S+) +-?[0-9]+\.[0-9]+ +(?:-?[0-9]+\.[0-9]+|-)  \S+$} \
                 $line -> row_corner row_mode kind check] && "$row_corner $row_mode" eq "$corner $mode"} {
            lappend found "$kind $check"
            lappend rows $line
          } else {
            verdict 0 "$corner $mode report line unread: $line"
          }
        }
        close $stream
        file delete $part
      }
      set missing {}
      foreach kind {port register} {
        foreach check {setup hold} {
          if {"$kind $check" ni $found} {
            lappend missing "$kind $check"
          }
        }
      }
      verdict [expr {![llength $missing]}] \
        "$corner $mode timed in [expr {[clock seconds] - $start}] s, [expr {4 - [llength $missing]}] of 4 figures[expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}]"
    }
  }
  write_table $report $rows
  puts ""
  puts $row_head
  puts [join $rows "\n"]
  puts ""
  finish
}

# ------------------------------------------------------------------------------
# Libraries, netlist and parasitics
# ------------------------------------------------------------------------------

set corner $corner_names
set mode   $mode_names
if {$corner ni $corners || $mode ni $modes} {
  verdict 0 "corner $corner and mode $mode are not among $corners and $modes"
  finish
}

# Only this corner's libraries are read. The macros have a typical view only.
set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lib_files    {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend lib_files {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
  }
  lappend lib_files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32}
foreach master $macro_masters {
  lappend lib_files $lib_dir/$master.lib
}
set case    [file tail $views_dir]
set netlist $views_dir/$design.v
set spef    $views_dir/${design}_$corner.spef
set absent  [lmap file [concat $lib_files $netlist $spef] {expr {[file exists $file] ? [continue] : $file}}]
if {[llength $lib_files] != 13 || [llength $absent]} {
  verdict 0 "$corner $mode views or libraries missing: [lrange $absent 0 2], [llength $lib_files] of 13 libraries"
  finish
}
foreach file $lib_files {
  read_liberty $file
}

# The LEF is read only so that the netlist links in OpenROAD too, with the
# tap, fill and decap cells as masters of their own.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_verilog $netlist
link_design $design
set_cmd_units -time ps -capacitance fF
read_spef -name extracted $spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# OpenROAD's with_output_to_variable returns an error as its result, so the
# report stream is caught by hand and every error passed on.
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# A mode is a scene of its own name, with propagated clocks as routed. It
# returns the warnings and errors that the file gave.
proc load_scene {scene file} {
  global lib_files
  set_mode $scene
  define_scene $scene -mode $scene -liberty $lib_files -spef extracted
  set text [captured [list read_sdc -mode $scene $file]]
  set_propagated_clock [all_clocks]
  return [lmap line [split $text "\n"] {
    expr {[regexp -nocase {^\[?(warning|error)} $line] ? $line : [continue]}
  }]
}

proc read_verdict {scene file label} {
  set failed [catch {load_scene $scene $file} messages]
  if {$failed} {
    verdict 0 "$label: $messages"
    return 0
  }
  verdict [expr {![llength $messages]}] "$label[expr {[llength $messages] ? ": [lindex $messages 0]" : ""}]"
  return 1
}

# The hand-off file is read first and with source refused, so that a file
# that sources anything fails. It must come before the block's own
# constraints, whose procedures in OpenROAD refuse a port delay without a
# reference pin on a port that already took one.
set loaded {}
set name   ${mode}_$corner.sdc
set file   $views_dir/$name
if {![file exists $file]} {
  verdict 0 "$case/$name is missing"
} else {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp -line "^# [string map {. \\.} $name] : .* at $corner, generated\$" $text]} {
    verdict 0 "$case/$name has no banner of $mode at $corner"
  } else {
    rename source ::source_refused
    proc source {args} {
      error "the constraints source [join $args]"
    }
    if {[read_verdict handoff $file "$case/$name reads alone"]} {
      lappend loaded handoff
    }
    rename source {}
    rename ::source_refused source
  }
}

set ::clock_tree_built 1
if {[read_verdict own $root/constraints/$mode.sdc "constraints/$mode.sdc reads at $corner"]} {
  lappend loaded own
}
if {"handoff" ni $loaded} {
  write_table $report {}
  finish
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

# Worst path of a report in the end format, as slack, state and endpoint, or
# empty where no path was found. Every line must be read, or the check stops.
proc worst_path {scene side options {skip_outputs 0}} {
  set text [captured [list report_checks -path_delay $side -scenes $scene -format end \
                        -digits 3 -no_line_splits {*}$options]]
  set number {-?[0-9]+\.[0-9]+}
  set worst {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$|^(max|min)_delay/(setup|hold) group \S|^\s+Required\s+Actual$} $line] ||
        [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$|^-+$|^No paths found\.$} $line]} {
      continue
    }
    if {![regexp "^(\\S+) \\((\[^()\]+)\\)\\s+$number\\s+$number\\s+($number) \\((MET|VIOLATED)\\)\$" \
            $line -> endpoint cell slack state]} {
      error "$scene report line unread: $line"
    }
    if {$skip_outputs && $cell eq "output"} {
      continue
    }
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $state $endpoint]
    }
  }
  return $worst
}

proc worse {first second} {
  if {![llength $first] || ([llength $second] && [lindex $second 0] < [lindex $first 0])} {
    return $second
  }
  return $first
}

# Port paths start at an input or end at an output. Register paths are the
# rest, from a register or macro clock pin to any endpoint but an output. Each
# group is asked for one path more than there are outputs, so that a register
# endpoint is among them wherever one exists.
set register_clocks [all_registers -clock_pins]
set register_count  [expr {[llength [all_outputs]] + 1}]
set figures {}
foreach scene $loaded {
  foreach side {max min} {
    if {[catch {
      dict set figures $scene $side inputs   [worst_path $scene $side [list -from [all_inputs -no_clocks]]]
      dict set figures $scene $side outputs  [worst_path $scene $side [list -to [all_outputs]]]
      dict set figures $scene $side register [worst_path $scene $side \
        [list -from $register_clocks -group_path_count $register_count -endpoint_path_count 1] 1]
      dict set figures $scene $side all      [worst_path $scene $side {}]
    } message]} {
      verdict 0 "$corner $mode $message"
      dict unset figures $scene
      break
    }
    dict set figures $scene $side port [worse [dict get $figures $scene $side inputs] \
                                              [dict get $figures $scene $side outputs]]
  }
}

proc figure {scene side kind} {
  global figures
  expr {[dict exists $figures $scene $side $kind] ? [dict get $figures $scene $side $kind] : {}}
}

proc slack_text {path} {
  if {![llength $path]} {
    return "-"
  }
  format %.2f [lindex $path 0]
}

# ------------------------------------------------------------------------------
# Verdicts and table
# ------------------------------------------------------------------------------

# Register paths must time exactly as with the block's own constraints. Port
# paths may come out tighter but never looser. Outputs lose the reconvergence
# credit, and the input numbers carry the arrivals of the router, which a
# timer with another delay calculation places a fraction of a ps apart.
set tolerance 0.05
set rows      {}
set changes   {}
set differ    0
set unsorted  {}
foreach side {max min} check {setup hold} {
  foreach kind {port register} {
    set path [figure handoff $side $kind]
    set mine [figure own $side $kind]
    lassign $path slack state endpoint
    if {![llength $path]} {
      verdict 0 "$corner $mode $kind $check: no path timed with $case/$name"
      continue
    }
    verdict [expr {$state eq "MET" && $slack >= 0}] \
      "$corner $mode $kind $check [slack_text $path] ps at $endpoint with $case/$name, own [slack_text $mine] ps"
    lappend rows [format $row_format $corner $mode $kind $check [slack_text $path] [slack_text $mine] $endpoint]
  }

  foreach kind {inputs register outputs} {
    set path [figure handoff $side $kind]
    set mine [figure own $side $kind]
    if {![llength $path] || ![llength $mine]} {
      lappend changes "$kind $check not timed in both"
      incr differ
      continue
    }
    set change [expr {[lindex $path 0] - [lindex $mine 0]}]
    lappend changes [format "%s %s %+.2f" $kind $check $change]
    if {$change > $tolerance || ($kind eq "register" && $change < -$tolerance)} {
      incr differ
    }
  }

  foreach scene $loaded {
    set all  [figure $scene $side all]
    set both [worse [figure $scene $side port] [figure $scene $side register]]
    if {[llength $all] && (![llength $both] || [lindex $all 0] < [lindex $both 0] - 0.001)} {
      lappend unsorted "$scene $check at [lindex $all 2]"
    }
  }
}
verdict [expr {!$differ}] \
  "$corner $mode hand-off times registers as own, ports no looser, in ps: [join $changes {, }]"
verdict [expr {![llength $unsorted]}] \
  "$corner $mode worst paths are port or register paths[expr {[llength $unsorted] ? ", except [join $unsorted {, }]" : ""}]"

write_table $report $rows
finish
