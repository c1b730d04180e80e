# ==============================================================================
# clock_tree_report.tcl : levels, gates and branches of the core clock tree
# ==============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl
set_thread_count 4

set corner      [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set clock_port  [expr {[info exists ::env(CLOCK_PORT)] ? $::env(CLOCK_PORT) : "clk"}]
set mux_pattern [expr {[info exists ::env(MUX_PATTERN)] ? $::env(MUX_PATTERN) : $core_mux_pattern}]
set spef_file   [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set sdc_file    [expr {[info exists ::env(SDC)] ? $::env(SDC) : ""}]
set gate_count   40
set branch_count 10

proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

# ------------------------------------------------------------------------------
# Layout and libraries
# ------------------------------------------------------------------------------

suppress_message STA 1212
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}

set lib_dir $platform_dir/lib/NLDM
foreach tag $vt_tags {
  set vt [string map {SL SLVT L LVT} $tag]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

read_def $::env(DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Without a SPEF the arrivals come from placement estimates with the tree
# stage's own wire values, and without constraints there are none.
set arrival_source none
if {$sdc_file ne ""} {
  read_sdc $sdc_file
  if {$spef_file ne ""} {
    read_spef $spef_file
    set arrival_source "SPEF at $corner"
  } else {
    source $root/flow/parasitics.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set arrival_source "placement estimates at $corner"
  }
  set_propagated_clock [all_clocks]
  report_wns > /dev/null
} elseif {$spef_file ne ""} {
  fail "SPEF given without SDC"
}

# ------------------------------------------------------------------------------
# Walk from the port
# ------------------------------------------------------------------------------

proc location {iterm} {
  global dbu
  set xy [$iterm getAvgXY]
  if {[lindex $xy 0]} {
    return [list [expr {[lindex $xy 1] / double($dbu)}] [expr {[lindex $xy 2] / double($dbu)}]]
  }
  return [cell_location [$iterm getInst]]
}

proc cell_location {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc repeater_master {master} {
  global repeater_cache
  set name [$master getName]
  if {![info exists repeater_cache($name)]} {
    set lib_cell [get_lib_cells -quiet */$name]
    set repeater_cache($name) [expr {$lib_cell ne "" && ([get_property [lindex $lib_cell 0] is_buffer]
      || [get_property [lindex $lib_cell 0] is_inverter])}]
  }
  return $repeater_cache($name)
}

# The library tells a register's clock pin from a clock gate's, which is a
# clock but clocks no register inside the cell.
proc pin_role {iterm} {
  global role_cache
  set master [[$iterm getInst] getMaster]
  set key [$master getName]/[[$iterm getMTerm] getName]
  if {![info exists role_cache($key)]} {
    set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
    if {$lib_pin eq ""} {
      set role_cache($key) [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? "register" : "data"}]
    } elseif {[get_property $lib_pin is_register_clock]} {
      set role_cache($key) register
    } elseif {[get_property $lib_pin is_clock]} {
      set role_cache($key) gate
    } else {
      set role_cache($key) data
    }
  }
  return $role_cache($key)
}

set bterm [$block findBTerm $clock_port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  fail "no net on port $clock_port"
}
set port_xy [list [expr {[lindex [$bterm getFirstPinLocation] 1] / double($dbu)}] \
  [expr {[lindex [$bterm getFirstPinLocation] 2] / double($dbu)}]]

# cell(name) = kind level parent gate x y; sinks are iterm records
array set cell {}
set sinks {}
set queue [list [list [$bterm getNet] "" 0 ""]]
while {[llength $queue]} {
  set next {}
  foreach item $queue {
    lassign $item net parent level gate
    set loads($parent) 0
    set sink_loads($parent) 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads($parent)
      set inst   [$iterm getInst]
      set name   [$inst getName]
      set master [$inst getMaster]
      set role   [pin_role $iterm]
      if {[$master isBlock] && $role ne "data"} {
        set kind macro
      } elseif {[regexp $mux_pattern $name]} {
        set kind mux
      } elseif {[repeater_master $master]} {
        set kind buffer
      } elseif {$role eq "gate"} {
        set kind gate
      } elseif {$role eq "register"} {
        set kind register
      } else {
        set kind other
      }

      if {$kind in {mux buffer gate}} {
        if {[info exists cell($name)]} {
          fail "$name reached twice"
        }
        set cell($name) [list $kind [expr {$level + 1}] $parent $gate {*}[cell_location $inst] [$master getName]]
        set below_gate [expr {$kind eq "gate" ? $name : $gate}]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [list [$out getNet] $name [expr {$level + 1}] $below_gate]
          }
        }
      }
      if {$kind ni {mux buffer}} {
        set sink_class [expr {$kind eq "gate" ? "gate" : $kind}]
        if {$kind eq "register"} {
          set sink_class [expr {$gate eq "" ? "ungated" : "gated"}]
        } elseif {$kind eq "macro"} {
          set sink_class [expr {$gate eq "" ? "macro_ungated" : "macro_gated"}]
        }
        incr sink_loads($parent)
        if {$kind eq "gate"} {
          set gate_pin($name) $name/[[$iterm getMTerm] getName]
        }
        lappend sinks [list $sink_class $name/[[$iterm getMTerm] getName] $level $parent $gate {*}[location $iterm]]
      }
    }
  }
  set queue $next
}

set muxes [lmap name [array names cell] {expr {[lindex $cell($name) 0] eq "mux" ? $name : [continue]}}]
if {[llength $muxes] != 1} {
  fail "[llength $muxes] cells match $mux_pattern on the tree of $clock_port"
}
set mux [lindex $muxes 0]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

array set arrival {}
if {$arrival_source ne "none"} {
  foreach record $sinks {
    set pin_name [lindex $record 1]
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      fail "timer has no pin $pin_name"
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
      fail "no arrival at $pin_name"
    }
    set arrival($pin_name) $value
  }
}

# ------------------------------------------------------------------------------
# Branches and subtrees
# ------------------------------------------------------------------------------

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc cell_xy {name} {
  global cell port_xy
  if {$name eq ""} {
    return $port_xy
  }
  return [lrange $cell($name) 4 5]
}

# Wire walked from the port, cells on the way, and buffers between the
# nearest gate and the pin
proc branch {parent xy} {
  global cell
  set length [distance [cell_xy $parent] $xy]
  set chain {}
  set below 0
  set seen_gate 0
  for {set name $parent} {$name ne ""} {set name [lindex $cell($name) 2]} {
    set chain [linsert $chain 0 $name]
    set upper [lindex $cell($name) 2]
    set length [expr {$length + [distance [cell_xy $upper] [cell_xy $name]]}]
    if {[lindex $cell($name) 0] eq "gate"} {
      set seen_gate 1
    } elseif {!$seen_gate} {
      incr below
    }
  }
  return [list $length $chain [expr {$seen_gate ? $below : -1}]]
}

set class_order {gated ungated macro_gated macro_ungated gate other}
array set class_label {
  gated         "registers behind gates"
  ungated       "ungated registers"
  macro_gated   "macro clock pins behind gates"
  macro_ungated "ungated macro clock pins"
  gate          "clock gates' own clock pins"
  other         "other pins"
}
foreach class $class_order {
  set members($class) {}
}
set records {}
foreach record $sinks {
  lassign $record class pin_name level parent gate x y
  lassign [branch $parent [list $x $y]] length chain below
  lappend members($class) [list $level $below $length [expr {[info exists arrival($pin_name)] ? $arrival($pin_name) : ""}]]
  lappend records [list $pin_name $class $level $length [expr {[info exists arrival($pin_name)] ? $arrival($pin_name) : 0}] $parent $x $y]
  if {$gate ne ""} {
    lappend gate_sinks($gate) [list $x $y $level $class $pin_name]
  }
}

# ------------------------------------------------------------------------------
# Sink classes
# ------------------------------------------------------------------------------

proc range_of {values format} {
  set values [lsort -real $values]
  return "[format $format [lindex $values 0]] to [format $format [lindex $values end]]"
}

set die [$block getDieArea]
puts [format "clock: die %.3f x %.3f um, port %s at %.1f %.1f um, mux %s at %.1f %.1f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $clock_port {*}$port_xy \
  $mux {*}[cell_xy $mux]]
puts "clock: arrivals from $arrival_source"
puts "clock: cells from the port count the mux, every buffer and inverter, and every gate on the way"
foreach class $class_order {
  set list $members($class)
  if {[llength $list] == 0} {
    if {$class in {gated ungated gate}} {
      fail "no $class_label($class) on the tree of $clock_port"
    }
    continue
  }
  set line [format "clock: class %-34s %6d pins, cells from port %s" $class_label($class) [llength $list] \
    [range_of [lmap item $list {lindex $item 0}] %d]]
  if {$class in {gated macro_gated}} {
    append line ", buffers below the nearest gate [range_of [lmap item $list {lindex $item 1}] %d]"
  }
  append line ", wire from port [range_of [lmap item $list {lindex $item 2}] %.0f] um"
  if {$arrival_source ne "none"} {
    append line ", arrival [range_of [lmap item $list {lindex $item 3}] %.1f] ps"
  }
  puts $line
}
foreach class $class_order {
  if {[llength $members($class)] == 0} {
    continue
  }
  set histogram [dict create]
  foreach item [lsort -integer -index 0 $members($class)] {
    dict incr histogram [lindex $item 0]
  }
  puts "clock: depth of $class_label($class) (cells:pins) [join [lmap {depth pins} $histogram {list $depth:$pins}] { }]"
}

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

set buffers {}
set gates {}
foreach name [array names cell] {
  switch [lindex $cell($name) 0] {
    buffer {lappend buffers $name}
    gate   {lappend gates $name}
  }
}
set above 0
set leaves 0
set single 0
set single_above 0
set leaves_below 0
array set per_level {}
array set gates_per_level {}
array set fanout {}
array set masters {}
foreach name $buffers {
  lassign $cell($name) kind level parent gate
  incr per_level($level)
  incr masters([lindex $cell($name) 6])
  incr fanout($loads($name))
  if {$gate eq ""} {
    incr above
  }
  if {$sink_loads($name) > 0} {
    incr leaves
  }
  if {$loads($name) == 1} {
    incr single
    if {$gate eq ""} {
      incr single_above
    }
  }
  if {$sink_loads($name) > 0 && $gate ne ""} {
    incr leaves_below
  }
}
foreach name [array names cell] {
  set parent [lindex $cell($name) 2]
  if {$parent ne "" && [lindex $cell($parent) 0] eq "buffer" && $loads($parent) == 1} {
    dict incr single_kinds [lindex $cell($name) 0]
  }
}
foreach record $sinks {
  set parent [lindex $record 3]
  if {[lindex $record 0] ne "gate" && $parent ne "" && [lindex $cell($parent) 0] eq "buffer" && $loads($parent) == 1} {
    dict incr single_kinds [lindex $record 0]
  }
}
foreach name $gates {
  incr gates_per_level([lindex $cell($name) 1])
}
if {[llength $buffers] == 0} {
  fail "no buffer on the tree of $clock_port"
}
puts [format "clock: buffers %d, above the gates %d, below them %d, leaf buffers %d, driving one pin %d (%d above the gates)" \
  [llength $buffers] $above [expr {[llength $buffers] - $above}] $leaves $single $single_above]
puts [format "clock: leaf buffers above the gates %d, below them %d, pins a leaf %.1f" \
  [expr {$leaves - $leaves_below}] $leaves_below [expr {double([llength $sinks]) / $leaves}]]
puts "clock: buffer cells [join [lmap master [lsort [array names masters]] {list $master:$masters($master)}] { }]"
puts "clock: buffer loads (loads:buffers) [join [lmap count [lsort -integer [array names fanout]] {list $count:$fanout($count)}] { }]"
puts "clock: buffers driving one pin, by that pin [join [lmap {kind count} $single_kinds {list $kind:$count}] { }]"
foreach level [lsort -integer [array names per_level]] {
  puts [format "clock: level %2d buffers %5d gates %4d" $level $per_level($level) \
    [expr {[info exists gates_per_level($level)] ? $gates_per_level($level) : 0}]]
}

# Fewest buffers that keep every net under the leaf fanout, counted for each
# subtree on its own; the rest of the tree is delay or wire.
set leaf_fanout 64
proc fanout_bound {pins fanout} {
  set total 0
  while {$pins > $fanout} {
    set pins [expr {($pins + $fanout - 1) / $fanout}]
    incr total $pins
  }
  return $total
}
set bound_above [fanout_bound [expr {[llength $members(ungated)] + [llength $members(macro_ungated)] + [llength $members(gate)]}] $leaf_fanout]
set bound_below 0
foreach gate $gates {
  incr bound_below [fanout_bound [llength $gate_sinks($gate)] $leaf_fanout]
}
puts [format "clock: fanout bound at %d pins a net %d buffers (%d above the gates, %d below), built %d, beyond the bound %d" \
  $leaf_fanout [expr {$bound_above + $bound_below}] $bound_above $bound_below [llength $buffers] \
  [expr {[llength $buffers] - $bound_above - $bound_below}]]

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

array set buffers_below {}
foreach name $buffers {
  set gate [lindex $cell($name) 3]
  if {$gate ne ""} {
    incr buffers_below($gate)
  }
}
set gate_rows {}
foreach gate $gates {
  set list $gate_sinks($gate)
  set xs [lmap item $list {lindex $item 0}]
  set ys [lmap item $list {lindex $item 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set centroid [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set gate_level [lindex $cell($gate) 1]
  set below_levels [lmap item $list {expr {[lindex $item 2] - $gate_level}}]
  set count [expr {[info exists buffers_below($gate)] ? $buffers_below($gate) : 0}]
  set arrival_text ""
  if {$arrival_source ne "none"} {
    set sink_arrivals [lmap item $list {set arrival([lindex $item 4])}]
    set arrival_text [format " arrival %.1f, sinks %s ps" $arrival($gate_pin($gate)) [range_of $sink_arrivals %.1f]]
  }
  lappend gate_rows [list $gate [llength $list] $count [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
    [distance [cell_xy $gate] $centroid] [tcl::mathfunc::min {*}$below_levels] [tcl::mathfunc::max {*}$below_levels] \
    [expr {$gate_level - 1}] $x0 $y0 $x1 $y1 $arrival_text]
}

# Levels below a gate count the buffers between the gate and its pins
foreach row [lsort -integer -decreasing -index 2 $gate_rows] {
  lassign $row gate pins count width height reach low high depth x0 y0 x1 y1 arrival_text
  puts [format "clock: gate %s pins %d buffers %d levels %d to %d depth %d box %.1f %.1f %.1f %.1f span %.1f x %.1f um to centroid %.1f um%s" \
    $gate $pins $count $low $high $depth $x0 $y0 $x1 $y1 $width $height $reach $arrival_text]
}

set ranked [lsort -integer -decreasing -index 2 $gate_rows]
puts "clock: largest subtrees"
puts [format "clock: %-58s %5s %7s %6s %15s %8s" gate pins buffers levels "span um" centroid]
foreach row [lrange $ranked 0 [expr {$gate_count - 1}]] {
  lassign $row gate pins count width height reach low high
  puts [format "clock: %-58s %5d %7d %6s %15s %8.1f" $gate $pins $count "$low-$high" \
    [format "%.0f x %.0f" $width $height] $reach]
}

# Subtrees by the half perimeter of their pins' box
set spans {0 25 50 100 150 200 300}
foreach row $gate_rows {
  lassign $row gate pins count width height
  set perimeter [expr {$width + $height}]
  set bucket 0
  foreach edge $spans {
    if {$perimeter >= $edge} {
      set bucket $edge
    }
  }
  dict incr span_gates $bucket
  dict incr span_pins $bucket $pins
  dict incr span_buffers $bucket $count
}
foreach edge $spans upper [concat [lrange $spans 1 end] {{}}] {
  if {[dict exists $span_gates $edge]} {
    set range [expr {$upper eq "" ? "$edge um and more" : "$edge to $upper um"}]
    puts [format "clock: gates with pins over %-15s (width + height) %4d, pins %6d, buffers %5d" \
      $range [dict get $span_gates $edge] [dict get $span_pins $edge] [dict get $span_buffers $edge]]
  }
}
set deep [lmap row $gate_rows {expr {[lindex $row 7] >= 3 ? $row : [continue]}}]
puts [format "clock: gates %d, with buffers below %d, three or more levels below %d holding %d buffers" \
  [llength $gates] [llength [array names buffers_below]] [llength $deep] \
  [tcl::mathop::+ 0 {*}[lmap row $deep {lindex $row 2}]]]

# Pins of one gate grouped by square bins: each group needs a leaf of its
# own, while a gate copied to every group would leave one leaf a bin.
foreach bin {10 20 40} {
  set pairs [dict create]
  set shared [dict create]
  foreach gate $gates {
    foreach item $gate_sinks($gate) {
      set key [expr {int([lindex $item 0] / $bin)}],[expr {int([lindex $item 1] / $bin)}]
      dict incr pairs $gate/$key
      dict set shared $key $gate 1
    }
  }
  set mixed 0
  dict for {key owners} $shared {
    if {[dict size $owners] > 1} {
      incr mixed
    }
  }
  puts [format "clock: gated pins in %d um bins: %d groups of one gate in one bin, %d bins, %d of them hold pins of more than one gate" \
    $bin [dict size $pairs] [dict size $shared] $mixed]
}

# ------------------------------------------------------------------------------
# Longest branches
# ------------------------------------------------------------------------------

# One branch a leaf buffer, ranked by arrival where there is one, else by
# cells and then wire from the port
if {$arrival_source ne "none"} {
  set order [lsort -real -decreasing -index 4 $records]
} else {
  set order [lsort -integer -decreasing -index 2 [lsort -real -decreasing -index 3 $records]]
}
set shown 0
array set leaf_shown {}
set die_x [expr {[$die dx] / double($dbu)}]
set die_y [expr {[$die dy] / double($dbu)}]
foreach record $order {
  lassign $record pin_name class level length value parent x y
  if {[info exists leaf_shown($parent)]} {
    continue
  }
  set leaf_shown($parent) 1
  incr shown
  lassign [branch $parent [list $x $y]] length chain
  set xs [concat [lindex $port_xy 0] $x [lmap name $chain {lindex [cell_xy $name] 0}]]
  set ys [concat [lindex $port_xy 1] $y [lmap name $chain {lindex [cell_xy $name] 1}]]
  set line [format "clock: branch %d %s (%s) cells %d wire %.0f um, direct %.0f um, box %.0f %.0f %.0f %.0f" \
    $shown $pin_name $class $level $length [distance $port_xy [list $x $y]] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  if {$arrival_source ne "none"} {
    append line [format ", arrival %.1f ps" $value]
  }
  puts $line
  set step 0
  foreach name $chain {
    incr step
    lassign $cell($name) kind level parent gate x_cell y_cell master
    puts [format "clock: branch %d step %2d %-6s %-20s %6.1f %6.1f %s" $shown $step $kind $master $x_cell $y_cell $name]
  }
  puts [format "clock: branch %d step %2d sink   %-20s %6.1f %6.1f %s" $shown [incr step] "" $x $y $pin_name]
  if {$shown == $branch_count} {
    break
  }
}
puts "clock: report complete"
