# ==============================================================================
# eco.tcl : last timing repair on the routed database
# ==============================================================================

# The routed layout is timed on its extracted parasitics in every scene. Where
# setup or hold falls under the stage's margin, a slew, capacitance or
# fanout limit is broken, or a clock leaf gives a clock pin too slow a slew,
# the repair runs on the routed database: fill out,
# incremental global route, repair, legalisation of the new and resized cells
# alone, the wires of every touched net taken up, incremental global route,
# detailed route, fill back. A layout that needs nothing passes unchanged.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl
set out_dir $::env(LAYOUT_DIR)/eco
file mkdir $out_dir

read_db $::env(LAYOUT_DIR)/route/route.odb
source $flow_dir/parasitics.tcl
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer
source $flow_dir/routed_timing.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Modes at each corner
# ------------------------------------------------------------------------------

# The stage times the constraints that the chip receives, in which every port
# delay is a number from one corner's reference register and carries no
# reconvergence credit, so it is never looser than sign-off. Each mode and
# corner gets a mode and scene of its own, because the numbers differ by
# corner. The scenes of the session's corners keep a mode without
# constraints.
set_mode unconstrained
set scenes {}
foreach mode {func shift capture} {
  foreach corner {slow fast} {
    set_mode ${mode}_$corner
    define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $lib_files($corner)
    lappend scenes ${mode}_$corner
  }
}

# ------------------------------------------------------------------------------
# Timing of the routed layout
# ------------------------------------------------------------------------------

time_extracted $out_dir/before.spef

# The reference registers are picked as sign-off picks them, from one corner
# at a time on the extracted layout, so each corner is written in a session of
# its own.
set handoff_dir $out_dir/handoff
set ::env(HANDOFF_DB)   $::env(LAYOUT_DIR)/route/route.odb
set ::env(HANDOFF_SPEF) $out_dir/before.spef
set ::env(HANDOFF_DIR)  $handoff_dir
set ::env(FUNC_SDC)     $::env(SDC)
set sessions {}
foreach {corner code} {slow SS fast FF} {
  set ::env(CORNER) $code
  set command [list [info nameofexecutable] -exit -no_splash -threads [expr {$threads / 2}] \
    $flow_dir/handoff_corner.tcl]
  dict set sessions $code [open "|$command >& $handoff_dir.$code.log" w]
}
dict for {code session} $sessions {
  if {[catch {close $session} message]} {
    error "eco: hand-off constraints at $code failed, see $handoff_dir.$code.log: $message"
  }
}

foreach mode {func shift capture} {
  foreach {corner code} {slow SS fast FF} {
    set_mode ${mode}_$corner
    read_sdc -mode ${mode}_$corner $handoff_dir/${mode}_$code.sdc
    set_propagated_clock [all_clocks]
    set_max_fanout $max_fanout [current_design]
  }
}
set before [report_scene_slack $out_dir before $scenes]
# Slew and capacitance limits come from the libraries and the constraints; the
# fanout limit is the flow's own, which the clock tree's leaves pass by one.
report_check_types -max_slew -max_capacitance -violators > $out_dir/before.electrical.rpt
set file [open $out_dir/before.electrical.rpt]
set electrical [regexp {VIOLATED} [read $file]]
close $file

# The clock tree stage sizes each leaf buffer by its fanout and balances the
# tree on estimated wires. A leaf whose extracted wires give a register or
# macro clock pin a slew above clock_leaf_slew_bound, in any scene, steps up
# clock_leaf_sizes until its pins are within the bound or it is the largest.
# The bound lies under the release target of 50 ps at SS, and is the
# stage's own, so that no earlier stage sees it.
set clock_leaf_slew_bound 47.0
set leaf_cells {}
foreach {fanout cell} $clock_leaf_sizes {
  lappend leaf_cells $cell
}

# Worst clock pin slew of each leaf buffer over the bound, by instance name
proc slow_leaves {bound leaf_cells} {
  set leaves [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    if {$slew <= $bound} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [get_cells -of_objects $driver]
    if {[get_property $inst ref_name] ni $leaf_cells} {
      continue
    }
    set name [get_full_name $inst]
    if {![dict exists $leaves $name] || [dict get $leaves $name] < $slew} {
      dict set leaves $name $slew
    }
  }
  return $leaves
}

proc worst_clock_slew {} {
  set worst 0.0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set worst [tcl::mathfunc::max $worst [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  }
  return $worst
}

set slow [slow_leaves $clock_leaf_slew_bound $leaf_cells]
puts [format "eco: before, clock pin slew %.1f ps at worst, %d leaf buffers over %.1f ps" \
  [worst_clock_slew] [dict size $slow] $clock_leaf_slew_bound]

set setup_worst [tcl::mathfunc::min {*}[dict values [dict filter $before key *,max]]]
set hold_worst  [tcl::mathfunc::min {*}[dict values [dict filter $before key *,min]]]
set needed [expr {$setup_worst < $eco_setup_margin || $hold_worst < $eco_hold_margin || $electrical
                  || [dict size $slow] > 0}]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, electrical violations %s; margins %.1f and %.1f ps" \
  $setup_worst $hold_worst [expr {$electrical ? "yes" : "no"}] $eco_setup_margin $eco_hold_margin]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

if {$needed} {
  remove_fillers
  set kept [cell_state $block]
  global_route -start_incremental

  # Leaf steps first, so that the timing repair sees the new arrivals. The
  # leaf nets keep their extracted wires until they are routed again.
  for {set round 0} {$round < 3 && [dict size $slow] > 0} {incr round} {
    dict for {name slew} $slow {
      set inst [get_cells $name]
      set cell [get_property $inst ref_name]
      set index [lsearch -exact $leaf_cells $cell]
      if {$index == [llength $leaf_cells] - 1} {
        puts [format "eco: clock leaf %s is the largest size, %s, at %.1f ps" $name $cell $slew]
        continue
      }
      set larger [lindex $leaf_cells [expr {$index + 1}]]
      replace_cell $inst [get_lib_cells */$larger]
      puts [format "eco: clock leaf %s from %s to %s, pin slew %.1f ps" $name $cell $larger $slew]
    }
    set slow [slow_leaves $clock_leaf_slew_bound $leaf_cells]
  }
  puts [format "eco: clock pin slew %.1f ps at worst after the leaf steps" [worst_clock_slew]]

  if {$electrical} {
    repair_design
  }
  # The resizer counts its margins in the library's unit, which is ps here.
  if {$setup_worst < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options

  # Only new and resized cells move in legalisation: every other cell is
  # locked around it.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept $name] && [lindex [dict get $kept $name] 0] eq [[$inst getMaster] getName] \
          && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The wires of every net on a new, resized or moved cell are taken up, so
  # that the router draws them again.
  set touched [dict create]
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept $name] && [dict get $kept $name] eq \
          [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    if {[dict exists $kept $name]} { incr changed } else { incr added }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $added cells added, $changed resized or moved, [dict size $touched] nets taken up"
  global_route -end_incremental

  detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer
  set fillers {}
  foreach tag $vt_tags {
    foreach cell $fill_cells {
      lappend fillers ${cell}_ASAP7_75t_$tag
    }
  }
  filler_placement $fillers
  global_connect
  check_placement
} else {
  puts "eco: nothing to repair"
}

write_db  $out_dir/eco.odb
write_def $out_dir/eco.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# The hand-off numbers of the routed layout still hold, because the repair
# leaves the clock tree alone but for the leaf steps, which the views' own
# hand-off files of the final layout take in.
if {$needed} {
  time_extracted $out_dir/eco.spef
}
puts [format "eco: after, clock pin slew %.1f ps at worst" [worst_clock_slew]]
report_design_area
set after [report_scene_slack $out_dir eco $scenes]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/eco.electrical.rpt
