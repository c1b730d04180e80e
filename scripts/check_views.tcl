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
# Abstract against the routed layout
# ------------------------------------------------------------------------------

# The layout is read from its DEF into a database of its own, beside the one
# that holds the abstract and, later, the test top.
set layout_db [odb::dbDatabase_create]
odb::read_lef $layout_db $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  odb::read_lef $layout_db $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  odb::read_lef $layout_db $platform_dir/lef/$macro.lef
}
odb::read_def [$layout_db getTech] $::env(LAYOUT_DEF)
set layout      [[$layout_db getChip] getBlock]
set die         [$layout getDieArea]
set layout_dbu  [[$layout_db getTech] getDbUnitsPerMicron]
set die_width   [expr {double([$die dx]) / $layout_dbu}]
set die_height  [expr {double([$die dy]) / $layout_dbu}]

proc side {x1 y1 x2 y2} {
  global die_width die_height
  if {$y1 == 0} {
    return south
  } elseif {$y2 == $die_height} {
    return north
  } elseif {$x1 == 0} {
    return west
  } elseif {$x2 == $die_width} {
    return east
  }
  return inside
}

# Pins by name: direction, then each shape as layer, side and rectangle in um
proc shape_text {layer box scale} {
  set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [expr {double($value) / $scale}]
  }]
  return [list $layer [side {*}$rect] $rect]
}
set layout_pins {}
foreach bterm [$layout getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [shape_text [[$box getTechLayer] getName] $box $layout_dbu]
    }
  }
  dict set layout_pins [$bterm getName] [list [string tolower [$bterm getIoType]] [lsort $shapes]]
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [shape_text [[$box getTechLayer] getName] $box $dbu]
    }
  }
  dict set lef_pins [$mterm getName] [list [string tolower [$mterm getIoType]] [lsort $shapes]]
}

set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
verdict [expr {$width == $die_width && $height == $die_height}] \
  [format "size %.3f x %.3f um, the layout's die %.3f x %.3f um" $width $height $die_width $die_height]

set missing [lmap name [dict keys $layout_pins] {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]
set extra   [lmap name [dict keys $lef_pins] {expr {[dict exists $layout_pins $name] ? [continue] : $name}}]
verdict [expr {![llength $missing] && ![llength $extra]}] \
  "pin names as in the layout, [dict size $layout_pins] pins; missing: [lrange $missing 0 4], extra: [lrange $extra 0 4]"

# Each property is compared on its own, so that the report tells what moved.
foreach {label index} {direction 0 layers 1 sides 2 rectangles 3} {
  set differ {}
  dict for {name pin} $layout_pins {
    if {![dict exists $lef_pins $name]} {
      continue
    }
    lassign $pin layout_direction layout_shapes
    lassign [dict get $lef_pins $name] lef_direction lef_shapes
    if {$index == 0} {
      set same [expr {$layout_direction eq $lef_direction}]
    } else {
      set field [expr {$index - 1}]
      set same [expr {[lsort [lmap shape $layout_shapes {lindex $shape $field}]] eq \
                      [lsort [lmap shape $lef_shapes {lindex $shape $field}]]}]
    }
    if {!$same} {
      lappend differ $name
    }
  }
  verdict [expr {![llength $differ]}] \
    "pin $label as in the layout[expr {[llength $differ] ? ", except [llength $differ]: [lrange $differ 0 4]" : ""}]"
}

# Obstructions must cover each of M1 to M7 but for an opening of at most one
# track pitch around the signal pins of that layer, and never a pin itself.
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] \
    [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {max(0.0, min($ax2, $bx2) - max($ax1, $bx1)) * max(0.0, min($ay2, $by2) - max($ay1, $by1))}
}
set tech [$db getTech]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set pitch [expr {double([[$tech findLayer $layer] getPitch]) / $dbu}]
  set pins {}
  set allowed 0.0
  dict for {name pin} $lef_pins {
    if {$name in $supply_nets} {
      continue
    }
    foreach shape [lindex $pin 1] {
      lassign $shape pin_layer pin_side rect
      if {$pin_layer eq $layer} {
        lappend pins $rect
        lassign $rect x1 y1 x2 y2
        set allowed [expr {$allowed + [overlap [list 0 0 $width $height] \
          [list [expr {$x1 - $pitch}] [expr {$y1 - $pitch}] [expr {$x2 + $pitch}] [expr {$y2 + $pitch}]]]}]
      }
    }
  }
  set covered 0.0
  set crossed 0.0
  set blocked_pins 0
  set sorted [lsort -real -index 0 $rects]
  foreach rect $sorted index [lsearch -all $sorted *] {
    set covered [expr {$covered + [overlap $rect [list 0 0 $width $height]]}]
    foreach other [lrange $sorted $index+1 end] {
      if {[lindex $other 0] >= [lindex $rect 2]} {
        break
      }
      set crossed [expr {$crossed + [overlap $rect $other]}]
    }
    foreach pin $pins {
      if {[overlap $rect $pin] > 0} {
        incr blocked_pins
      }
    }
  }
  set open [expr {$width * $height - $covered + $crossed}]
  verdict [expr {$blocked_pins == 0 && $crossed == 0 && $open <= $allowed + 1e-6}] \
    [format "obstruction on %s open over %.3f um2, at most %.3f around %d pins; %d pins blocked" \
       $layer $open $allowed [llength $pins] $blocked_pins]
}
foreach layer $supply_layers {
  verdict [expr {![dict exists $obstructions $layer]}] "no obstruction on $layer"
}

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

define_corners {*}$corners
set directions {}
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
    if {$corner eq "SS" && [$port name] ni $supply_nets} {
      dict set directions [$port name] [get_property $port direction]
    }
  }
  $ports finish
  if {$corner eq "SS"} {
    set model_signals $lib_signals
  }
  verdict [expr {[lsort $lib_signals] eq [lsort $lef_signals]}] \
    "$corner Liberty has the LEF's [llength $lef_signals] signal pins"
}

# ------------------------------------------------------------------------------
# Block in a test top
# ------------------------------------------------------------------------------

# A top with the ports of the SS model, propagated clocks, zero port delays
# and the functional load, so that each figure is the model's own arc.
set buses {}
foreach name $model_signals {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    dict set buses $base [expr {[dict exists $buses $base] ? max($bit, [dict get $buses $base]) : $bit}]
  } else {
    dict set buses $name -1
  }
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

# ------------------------------------------------------------------------------
# Hand-off constraints
# ------------------------------------------------------------------------------

# Each corner's files are read in a timer session of their own, which has
# never loaded the sign-off procedures. That session must have judged the
# file of every mode, so that a mode left out of it fails here.
set handoff_modes {func shift capture}
puts ""
foreach corner $corners {
  set ::env(CORNER) $corner
  set crashed [catch {exec sta -no_splash -exit $root/scripts/check_sdc_views.tcl 2>@1} output]
  set verdicts [regexp -all -inline -line {^(?:pass|FAIL)  .*$} $output]
  foreach line $verdicts {
    puts $line
    if {[string match FAIL* $line]} {
      incr failures
    }
  }
  if {$crashed && ![llength [lsearch -all $verdicts FAIL*]]} {
    verdict 0 "$corner constraints check ended without a verdict: [lindex [split [string trim $output] "\n"] end]"
  }
  foreach mode $handoff_modes {
    set name ${mode}_$corner.sdc
    verdict [expr {[llength [lsearch -all -glob $verdicts "* $name *"]] > 0}] "$name judged in the $corner session"
  }
}
puts ""

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "every check passed"
