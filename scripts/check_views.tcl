# ==============================================================================
# check_views.tcl : hand-off LEF and Liberty read back and timed
# ==============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set work_dir  $views_dir/run
file mkdir $work_dir

set corners       {SS TT FF}
set supply_nets   {VDD VSS}
set supply_layers {M8 M9}
set pin_layers    [list $pin_layer_h $pin_layer_v]
set core_period   900
set ring_period   5000
set port_load     4
set core_ports    {in_valid in_data[0] in_ready upd_valid upd_data[40] dlv_ready dlv_valid
                   dlv_data[95] rel_ready rel_data[0] scan_in[0] scan_out[7]}
set ring_ports    {ring_in_valid ring_in_data[3] ring_out_valid ring_out_data[7]}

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

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $views_dir/$design.lef
set db     [ord::get_db]
set master [$db findMaster $design]
verdict [expr {$master ne "NULL" && [$master getType] eq "BLOCK"}] "LEF holds block $design"
set dbu [[$db getTech] getDbUnitsPerMicron]
puts [format "      outline %.3f x %.3f um" \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]

set lef_signals {}
set signal_pin_layers {}
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
  }
  set name [$mterm getName]
  if {$name in $supply_nets} {
    verdict [expr {[lsort $layers] eq $supply_layers}] "supply pin $name on [lsort $layers]"
  } else {
    lappend lef_signals $name
    foreach layer $layers {
      if {$layer ni $signal_pin_layers} {
        lappend signal_pin_layers $layer
      }
    }
  }
}
verdict [expr {[llength $lef_signals] > 0}] "[llength $lef_signals] signal pins"
set stray [lmap layer $signal_pin_layers {expr {$layer in $pin_layers ? [continue] : $layer}}]
verdict [expr {[llength $signal_pin_layers] && ![llength $stray]}] \
  "signal pins on [lsort $signal_pin_layers]"

set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $blocked} {
    lappend blocked $layer
  }
}
set routing_blocked [lsearch -all -inline -regexp $blocked {^M[0-9]$}]
verdict [expr {[lsort $routing_blocked] eq {M1 M2 M3 M4 M5 M6 M7}}] \
  "obstructions on [lsort $routing_blocked]"

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views_dir/${design}_$corner.lib
  set cell [get_lib_cells ${design}_$corner/$design]
  set lib_signals {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend lib_signals [[$members next] name]
      }
      $members finish
    } elseif {[$port name] ni $supply_nets} {
      lappend lib_signals [$port name]
    }
  }
  $ports finish
  verdict [expr {[lsort $lib_signals] eq [lsort $lef_signals]}] \
    "$corner Liberty has the LEF's [llength $lef_signals] signal pins"
}

# ------------------------------------------------------------------------------
# Block in a test top
# ------------------------------------------------------------------------------

# A top with the block's ports, propagated clocks, zero port delays and the
# functional load, so that each figure is the model's own arc.
set buses {}
foreach name $lef_signals {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    dict set buses $base [expr {[dict exists $buses $base] ? max($bit, [dict get $buses $base]) : $bit}]
  } else {
    dict set buses $name -1
  }
}
set directions {}
foreach mterm [$master getMTerms] {
  regsub {\[[0-9]+\]$} [$mterm getName] {} base
  dict set directions $base [string tolower [$mterm getIoType]]
}
set top_file $work_dir/check_top.v
set out [open $top_file w]
puts $out "module check_top ([join [dict keys $buses] {, }]);"
dict for {base msb} $buses {
  set range [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]
  puts $out "  [dict get $directions $base] $range$base;"
}
puts $out "  $design u_block ([join [lmap base [dict keys $buses] {string cat .$base ($base)}] {, }]);"
puts $out "endmodule"
close $out

read_verilog $top_file
link_design check_top
set_cmd_units -time ps -capacitance fF
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_groups -asynchronous -group clk -group ring_clk
set_propagated_clock [all_clocks]
foreach {clock names} [list clk $core_ports ring_clk $ring_ports] {
  foreach name $names {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
      set_load $port_load $port
    }
  }
}

# Clock-to-output is the data arrival at an output, late and early. An
# input's arrival is zero, so its slacks give the setup and hold values. The
# arcs carry no derate, because the chip's derates apply to them, while setup
# and hold already hold the block's own.
proc figure {corner check name} {
  set ends [find_timing_paths -path_delay $check -corner $corner -through [get_ports $name]]
  if {![llength $ends]} {
    error "$name is not timed at $corner"
  }
  set end   [lindex $ends 0]
  set point [lindex [get_property $end points] end]
  return [list [get_property $point arrival] [get_property $end slack]]
}

set figures {}
foreach name [concat $core_ports $ring_ports] {
  set period [expr {$name in $ring_ports ? $ring_period : $core_period}]
  foreach corner $corners {
    lassign [figure $corner max $name] late_arrival late_slack
    lassign [figure $corner min $name] early_arrival early_slack
    if {[get_property [get_ports $name] direction] eq "output"} {
      dict set figures output $name $corner [list $late_arrival $early_arrival]
    } else {
      dict set figures input $name $corner [list [expr {$period - $late_slack}] [expr {-$early_slack}]]
    }
  }
}

foreach {direction heads} {output {"clock-to-output, max" "min"} input {setup hold}} {
  puts ""
  puts [format "%-18s %-6s %22s %8s" port corner {*}$heads]
  dict for {name by_corner} [dict get $figures $direction] {
    dict for {corner values} $by_corner {
      puts [format "%-18s %-6s %22.1f %8.1f" $name $corner {*}$values]
    }
  }
}
puts ""

# The fast view must not carry the slow corner's clock-to-output.
dict for {name by_corner} [dict get $figures output] {
  lassign [dict get $by_corner SS] slow_late slow_early
  lassign [dict get $by_corner FF] fast_late fast_early
  verdict [expr {$slow_late > $fast_late && $slow_early > $fast_early}] \
    [format "%s clock-to-output %.1f ps at SS, %.1f ps at FF" $name $slow_late $fast_late]
}
# An input's setup or hold must differ between the slow and the fast view. A
# hold figure alone can come out nearly equal at both corners, where the clock
# path and the data path scale alike (ring_in_valid: 33.0 and 33.9 ps on layout
# run 13), so one of the two differing by more than 1 ps suffices.
dict for {name by_corner} [dict get $figures input] {
  lassign [dict get $by_corner SS] slow_setup slow_hold
  lassign [dict get $by_corner FF] fast_setup fast_hold
  verdict [expr {abs($slow_setup - $fast_setup) > 1.0 || abs($slow_hold - $fast_hold) > 1.0}] \
    [format "%s setup %.1f ps at SS, %.1f ps at FF; hold %.1f and %.1f ps" $name \
       $slow_setup $fast_setup $slow_hold $fast_hold]
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "every check passed"
