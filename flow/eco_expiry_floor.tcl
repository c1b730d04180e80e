# ==============================================================================
# eco_expiry_floor.tcl : run-queue floor for expiries on the routed database
# ==============================================================================

# The expiry's request at S0 needs two free entries of the run queue instead of
# one. In the routed netlist the run-queue credit reaches the expiry only at
# one gate, which ORs "no credit" with "no expiry held" and "not initialised".
# Its credit input moves from the four-input AND of the inverted credit bits
# to a new three-input AND of bits 1 to 3, which is "fewer than two credits".
# The new cell takes the site of the nearest fill cell, no placed cell moves,
# and only the nets whose pins changed are routed again.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl
set out_dir $::env(ECO_LAYOUT_DIR)
file mkdir $out_dir

read_db $::env(START_DB)
source $flow_dir/parasitics.tcl
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer
source $flow_dir/modes.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Start timing
# ------------------------------------------------------------------------------

# One extraction model serves both corners. Read with -corner for the slow and
# fast corners alone, the file left the shift and capture scenes without
# parasitics (hold -54 ps there against 8 ps), so it is read once for all.
proc time_corners {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

time_corners $out_dir/start.spef
set start [report_scene_slack $out_dir start]

# ------------------------------------------------------------------------------
# Objects of the change
# ------------------------------------------------------------------------------

proc find_one {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [lsort $nets]
}

set credit_flops {}
set credit_nets  {}
foreach bit {0 1 2 3} {
  set flop [find_one $block [string map [list @ $bit] {u_state.run_credit\\\[@\\\]*}]]
  lappend credit_flops $flop
  lappend credit_nets [[$flop findITerm QN] getNet]
}
set held_nets {}
foreach macro {0 1} {
  set flop [find_one $block [string map [list @ $macro] {u_timer.g_macro\\\[@\\\].held_valid*}]]
  lappend held_nets [[$flop findITerm QN] getNet]
}

# The credit-zero gate reads exactly the four inverted credit bits
set credit_names [lsort [lmap net $credit_nets { $net getName }]]
set zero_gates {}
foreach iterm [[lindex $credit_nets 0] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [input_nets $inst] eq $credit_names} {
    lappend zero_gates $inst
  }
}
if {[llength $zero_gates] != 1} {
  error "eco: [llength $zero_gates] gates read exactly the four credit bits"
}
foreach iterm [[lindex $zero_gates 0] getITerms] {
  if {[$iterm isOutputSignal]} { set zero_net [$iterm getNet] }
}

# The expiry gate reads the credit-zero net and both held expiries
set expiry_pins {}
foreach iterm [$zero_net getITerms] {
  if {![$iterm isInputSignal]} { continue }
  set nets [input_nets [$iterm getInst]]
  if {[lsearch $nets [[lindex $held_nets 0] getName]] >= 0 && [lsearch $nets [[lindex $held_nets 1] getName]] >= 0} {
    lappend expiry_pins $iterm
  }
}
if {[llength $expiry_pins] != 1} {
  error "eco: [llength $expiry_pins] gates read the credit-zero net and both held expiries"
}
set expiry_pin  [lindex $expiry_pins 0]
set expiry_gate [$expiry_pin getInst]
puts "eco: credit-zero net [$zero_net getName], expiry gate [$expiry_gate getName]\
  ([[$expiry_gate getMaster] getName]) pin [[$expiry_pin getMTerm] getName]"

# ------------------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------------------

global_route -start_incremental

set floor_master AND3x1_ASAP7_75t_L
set master   [$db findMaster $floor_master]
set floor    [odb::dbInst_create $block $master eco_expiry_floor]
set low_net  [odb::dbNet_create $block eco_expiry_credit_low]
foreach pin {A B C} net [lrange $credit_nets 1 3] {
  [$floor findITerm $pin] connect $net
}
[$floor findITerm Y] connect $low_net
$expiry_pin disconnect
$expiry_pin connect $low_net

# ------------------------------------------------------------------------------
# Placement on a fill site
# ------------------------------------------------------------------------------

# The target is the middle of the cells that the new gate joins. The nearest
# fill cell at least as wide gives up its site; a wider one leaves a gap that
# the fill step closes again.
set xs {}
set ys {}
foreach inst [concat [list $expiry_gate] [lrange $credit_flops 1 3]] {
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set target_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set target_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

set width [$master getWidth]
set best {}
set best_distance {}
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![string match -nocase {*FILLER*} [$cell getName]] && ![string match {DECAP*} [$cell getName]]} { continue }
  if {[$cell getWidth] < $width} { continue }
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - $target_x) + abs([$box yMin] - $target_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $inst
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "eco: no fill cell is wide enough for $floor_master"
}
set location    [$best getLocation]
set orientation [$best getOrient]
puts "eco: [$best getName] ([[$best getMaster] getName]) removed at [lindex $location 0] [lindex $location 1],\
  [expr {$best_distance / 1000.0}] um from the target"
odb::dbInst_destroy $best
$floor setOrient $orientation
$floor setLocation {*}$location
$floor setPlacementStatus PLACED

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

# The credit nets gain a pin and the credit-zero net loses one, so their old
# wires are taken up and drawn again with the new net.
set touched [concat [lrange $credit_nets 1 3] [list $zero_net $low_net]]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: 1 cell added, 1 fill cell removed, [llength $touched] nets taken up:\
  [join [lmap net $touched { $net getName }] {, }]"
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer

set fillers {}
foreach tag $vt_tags {
  foreach cell $fill_cells {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement -prefix ECO_FILLER_ $fillers
global_connect
check_placement

# ------------------------------------------------------------------------------
# Timing of the changed layout, and repair
# ------------------------------------------------------------------------------

time_corners $out_dir/final.spef
set after [report_scene_slack $out_dir final]

# The change is held to release 1.1's margins, and to its start where that
# already sat below them: a scene that ends under both is repaired as the
# release's own repair stage does, with only new and resized cells legalised.
set needed 0
foreach key [dict keys $after] {
  set margin [expr {[string match *,max $key] ? $eco_setup_margin : $eco_hold_margin}]
  if {[dict get $after $key] < min($margin, [dict get $start $key])} {
    set needed 1
  }
}

if {$needed} {
  remove_fillers
  set kept [dict create]
  foreach inst [$block getInsts] {
    dict set kept [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options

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

  set repaired [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept $name] && [dict get $kept $name] eq \
          [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set repaired [$net getName] $net
      }
    }
  }
  foreach net [dict values $repaired] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: repair took up [dict size $repaired] nets"
  global_route -end_incremental
  detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer
  filler_placement -prefix ECO_FILLER_ $fillers
  global_connect
  check_placement
  time_corners $out_dir/final.spef
  set after [report_scene_slack $out_dir final]
} else {
  puts "eco: nothing to repair"
}

# ------------------------------------------------------------------------------
# Hand-off database
# ------------------------------------------------------------------------------

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final.electrical.rpt

foreach key [lsort [dict keys $start]] {
  puts [format "eco: %-18s start %8.1f ps, after %8.1f ps" $key [dict get $start $key] [dict get $after $key]]
}

write_db      $out_dir/final.odb
write_def     $out_dir/final.def
write_verilog $out_dir/final.v
