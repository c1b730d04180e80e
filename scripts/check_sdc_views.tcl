# ==============================================================================
# check_sdc_views.tcl : hand-off constraints read on their own
# ==============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
set views_dir $::env(VIEWS_DIR)
set corner    $::env(CORNER)
set design    pdcp_rx_reorder
set lib_dir   /opt/orfs/flow/platforms/asap7/lib/NLDM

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

# A hand-off file must read without the sign-off procedures, so this session
# refuses to source anything once the libraries are read.
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $views_dir/$design.v
link_design $design
proc source {args} {
  error "the constraints source [join $args]"
}

foreach mode {func shift capture} {
  set file $views_dir/${mode}_$corner.sdc
  set name [file tail $file]
  if {![file exists $file]} {
    verdict 0 "$name is missing"
    continue
  }

  # Text: generated, no sign-off procedure, the port delays of the constraints
  set stream [open $file]
  set text [read $stream]
  close $stream
  verdict [regexp -line {^# \S+ : .* generated$} $text] "$name says it is generated"
  set words [regexp -all -inline -line {^.*(?:^[ \t]*source\s|at_mean_arrival|mean_clock_arrival|-reference_pin|/signoff/).*$} $text]
  verdict [expr {![llength $words]}] "$name names no sign-off procedure[expr {[llength $words] ? ": [lindex $words 0]" : ""}]"
  set stream [open $root/constraints/$mode.sdc]
  set signed [regexp -all -line {^set_(?:input|output)_delay\s} [read $stream]]
  close $stream
  set written [regexp -all -line {^set_(?:input|output)_delay\s+-clock \S+ -m(?:ax|in)\s+-?[0-9.]+\s} $text]
  verdict [expr {$written == $signed}] "$name has $written port delays as numbers, the constraints $signed"

  # Timer: every command runs, with no message
  sta::redirect_string_begin
  set failed [catch {read_sdc -mode ${mode}_$corner $file} message]
  set report [string trim [sta::redirect_string_end]]
  if {$failed} {
    verdict 0 "$name reads in a session of its own: $message"
  } else {
    set lines [lmap line [split $report "\n"] {expr {[regexp {^(Warning|Error)} $line] ? $line : [continue]}}]
    verdict [expr {![llength $lines]}] \
      "$name reads in a session of its own[expr {[llength $lines] ? ": [lindex $lines 0]" : ""}]"
  }
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "every check passed"
