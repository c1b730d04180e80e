# ==============================================================================
# eco_expiry_floor.tcl : run-queue floor and turn for expiries, routed database
# ==============================================================================

# An expiry at S0 needs two free entries of the run queue, or one once a run of
# a PDU or a flush has entered the queue since the last expiry reached S1. In
# the routed netlist the run-queue credit reaches the expiry only at one gate,
# which ORs "no credit" with "no expiry held" and "not initialised". Its credit
# input moves from the four-input AND of the inverted credit bits to "no
# credit, or one credit and no turn". The turn is a new scan flop on the clock
# leaf of the credit flops, linked into the nearest chain of the shortest
# length. Every new cell takes the site of fill cells near the logic, no
# placed cell moves, and only the nets whose pins changed are routed again.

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

# S1's valid and operation kind (OP_EXPIRY is 3, bits 174 to 176), and S3's run
proc qn_net {block pattern} {
  return [[[find_one $block $pattern] findITerm QN] getNet]
}
set s1_valid_n [qn_net $block {u_state.s1_valid$*}]
set s1_kind_n  {}
foreach bit {174 175 176} {
  lappend s1_kind_n [qn_net $block [string map [list @ $bit] {u_state.s1_op\\\[@\\\]*}]]
}
set s3_valid_n [qn_net $block {u_state.s3_valid$*}]
set s3_run_n   [qn_net $block {u_state.s3_run$*}]
set s3_kind_n  {}
foreach bit {0 1} {
  lappend s3_kind_n [qn_net $block [string map [list @ $bit] {u_state.s3_run_kind\\\[@\\\]*}]]
}

# The reset of the turn flop is the net of the buffered core reset that the
# next state of credit bit 0 reads.
set anchor     [lindex $credit_flops 0]
set bypass     [find_one $block {u_core_rst_sync.u_bypass}]
set reset_tree [list [[$bypass findITerm Y] getNet]]
for {set i 0} {$i < [llength $reset_tree]} {incr i} {
  foreach iterm [[lindex $reset_tree $i] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
      lappend reset_tree [[$inst findITerm Y] getNet]
    }
  }
}
set next_gate [[[[$anchor findITerm D] getNet] getFirstOutput] getInst]
set reset_net {}
foreach iterm [$next_gate getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $reset_tree [$iterm getNet]] >= 0} {
    set reset_net [$iterm getNet]
  }
}
if {$reset_net eq ""} {
  error "eco: the next state of [$anchor getName] reads no net of the core reset tree"
}
puts "eco: turn flop reset [$reset_net getName]"

# ------------------------------------------------------------------------------
# Scan link and clock of the turn flop
# ------------------------------------------------------------------------------

# The flop goes between two flops of a shortest chain that share a leaf of the
# ungated core clock tree, at the link nearest to the credit flops, and takes
# that leaf. The link then shifts with no skew between its ends, and scan
# inputs hang on the QN net of the flop before, as elsewhere.
proc int_property {inst name} {
  set property [odb::dbIntProperty_find $inst $name]
  return [expr {$property eq "NULL" ? -1 : [$property getValue]}]
}
set clock_root [[[$anchor findITerm CLK] getNet] getName]
regexp {__(\w+)$} $clock_root -> clock_root
set lengths [dict create]
foreach inst [$block getInsts] {
  set chain [int_property $inst scan_chain]
  if {$chain >= 0} {
    dict incr lengths $chain
  }
}
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set anchor_box [$anchor getBBox]
set link {}
set link_distance {}
foreach inst [$block getInsts] {
  set chain [int_property $inst scan_chain]
  if {$chain < 0 || [dict get $lengths $chain] != $shortest} { continue }
  set clock [[$inst findITerm CLK] getNet]
  if {![string match "clknet_leaf_*__$clock_root" [$clock getName]]} { continue }
  set driver [[[$inst findITerm SI] getNet] getFirstOutput]
  if {$driver eq "NULL"} { continue }
  set before [$driver getInst]
  if {[int_property $before scan_chain] != $chain || [[$before findITerm CLK] getNet] ne $clock} { continue }
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - [$anchor_box xMin]) + abs([$box yMin] - [$anchor_box yMin])}]
  if {$link eq "" || $distance < $link_distance} {
    set link $inst
    set link_distance $distance
  }
}
if {$link eq ""} {
  error "eco: no link on a leaf of the core clock in a chain of $shortest flops"
}
set clock_net  [[$link findITerm CLK] getNet]
set link_chain [int_property $link scan_chain]
set link_index [int_property $link scan_index]
set link_net   [[$link findITerm SI] getNet]

# The scan enable net of the nearest flop whose net has room under the flow's
# fanout limit, which the floorplan and scan target check holds the scan
# enable tree to.
set link_box [$link getBBox]
set enable_net {}
set enable_distance {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { continue }
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - [$link_box xMin]) + abs([$box yMin] - [$link_box yMin])}]
  if {$enable_net ne "" && $distance >= $enable_distance} { continue }
  set loads 0
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads < $max_fanout} {
    set enable_net [$pin getNet]
    set enable_distance $distance
  }
}
puts "eco: turn flop goes into chain $link_chain ($shortest flops) at index $link_index,\
  before [$link getName], on clock [$clock_net getName], scan enable [$enable_net getName]"

# ------------------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------------------

# Every new gate is a row of the table: instance, master, output net, and its
# input pins with their nets. QN nets carry the inverted register value.
global_route -start_incremental

proc add_cell {block name master_name output pins} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  if {$output eq ""} {
    return $inst
  }
  # A net may not share its name with a cell, which netlist readers refuse
  if {$output eq $name} {
    append output _y
  }
  set net [odb::dbNet_create $block $output]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

# Each new cell goes near a cell of its own, or near the expiry gate
set added {}
set near  [dict create]
proc gate {name master_name output pins {beside {}}} {
  global block added near expiry_gate
  lappend added $name
  dict set near $name [expr {$beside eq "" ? $expiry_gate : $beside}]
  return [add_cell $block $name $master_name $output $pins]
}

# The state pipeline's QN nets are on S1 and S3 paths of full length, so each
# one is read through a buffer placed beside its flop, and gains only that
# buffer's pin.
proc tap {net} {
  set flop [[$net getFirstOutput] getInst]
  return [gate eco_tap[$net getName] BUFx2_ASAP7_75t_L eco_tap[$net getName] [list A $net] $flop]
}

# Fewer than two credits
set credit_low [gate eco_expiry_floor AND3x1_ASAP7_75t_L eco_expiry_credit_low \
  [list A [lindex $credit_nets 1] B [lindex $credit_nets 2] C [lindex $credit_nets 3]]]

# An expiry in S1: valid, kind bits 0 and 1 set, bit 2 clear
set s1_valid_tap [tap $s1_valid_n]
set s1_kind_tap  [lmap net $s1_kind_n { tap $net }]
set s1_pattern [gate eco_expiry_s1_kind NOR3x1_ASAP7_75t_L eco_expiry_s1_kind \
  [list A $s1_valid_tap B [lindex $s1_kind_tap 0] C [lindex $s1_kind_tap 1]]]
set s1_expiry_n [gate eco_expiry_in_s1 NAND2x1_ASAP7_75t_L eco_expiry_in_s1_n \
  [list A $s1_pattern B [lindex $s1_kind_tap 2]]]

# A run of a PDU or a flush entering the run queue (RUN_EXPIRY is 1)
set s3_valid_tap [tap $s3_valid_n]
set s3_run_tap   [tap $s3_run_n]
set s3_kind_tap  [lmap net $s3_kind_n { tap $net }]
set s3_kind0 [gate eco_expiry_s3_kind0 INVx1_ASAP7_75t_L eco_expiry_s3_kind0 \
  [list A [lindex $s3_kind_tap 0]]]
set s3_expiry [gate eco_expiry_s3_kind AND2x2_ASAP7_75t_L eco_expiry_s3_run_expiry \
  [list A $s3_kind0 B [lindex $s3_kind_tap 1]]]
set owed_set [gate eco_expiry_owed_set NOR3x1_ASAP7_75t_L eco_expiry_owed_set \
  [list A $s3_valid_tap B $s3_run_tap C $s3_expiry]]

# Turn flop and its next state
set owed_n [odb::dbNet_create $block eco_expiry_owed_n]
set owed [gate eco_expiry_owed INVx1_ASAP7_75t_L eco_expiry_owed [list A $owed_n]]
set owed_kept [gate eco_expiry_owed_or_set OR2x2_ASAP7_75t_L eco_expiry_owed_or_set \
  [list A $owed B $owed_set]]
set owed_next [gate eco_expiry_owed_next AND3x1_ASAP7_75t_L eco_expiry_owed_next \
  [list A $reset_net B $s1_expiry_n C $owed_kept]]
set turn [gate {u_state.expiry_owed$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L "" \
  [list CLK $clock_net D $owed_next SE $enable_net SI $link_net] $link]
[$turn findITerm QN] connect $owed_n
[$link findITerm SI] disconnect
[$link findITerm SI] connect $owed_n
foreach inst [$block getInsts] {
  if {[int_property $inst scan_chain] == $link_chain && [int_property $inst scan_index] >= $link_index} {
    [odb::dbIntProperty_find $inst scan_index] setValue [expr {[int_property $inst scan_index] + 1}]
  }
}
odb::dbIntProperty_create $turn scan_chain $link_chain
odb::dbIntProperty_create $turn scan_index $link_index

# The credit input of the expiry gate: no credit, or one and no turn. The
# turn flop's QN is read directly, one gate deep like the credit bits, because
# the expiry's request starts S0's longest paths.
set credit_stop [gate eco_expiry_credit_stop AO21x1_ASAP7_75t_L eco_expiry_credit_stop \
  [list A1 $credit_low A2 $owed_n B $zero_net]]
$expiry_pin disconnect
$expiry_pin connect $credit_stop

# ------------------------------------------------------------------------------
# Placement on fill sites
# ------------------------------------------------------------------------------

# Fill cells that abut in a row form a run of free sites. Each new cell, in the
# order of the table, takes the start of the nearest run wide enough for it,
# measured from the middle of the cell it goes beside, and the rest of the run
# stays fill. The fill step closes the gaps that are left.
set rows [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match {FILLER*} $name] && ![string match {DECAP*} $name]} { continue }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set removed  0
set farthest 0
foreach name $added {
  set inst  [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set box   [[dict get $near $name] getBBox]
  set target_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set target_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set first 0} {$first < [llength $cells]} {incr first} {
      set x_start [lindex $cells $first 0]
      set x_end   [lindex $cells $first 1]
      set last    $first
      while {$x_end - $x_start < $width && $last + 1 < [llength $cells] \
               && [lindex $cells [expr {$last + 1}] 0] == $x_end} {
        incr last
        set x_end [lindex $cells $last 1]
      }
      if {$x_end - $x_start < $width} { continue }
      set distance [expr {abs($x_start - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $y $first $last]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no run of fill cells is wide enough for $name"
  }
  lassign $best y first last
  set cells [lsort -integer -index 0 [dict get $rows $y]]
  set taken [lrange $cells $first $last]
  set orientation [[lindex $taken 0 2] getOrient]
  $inst setOrient $orientation
  $inst setLocation [lindex $taken 0 0] $y
  $inst setPlacementStatus PLACED
  foreach cell $taken {
    odb::dbInst_destroy [lindex $cell 2]
    incr removed
  }
  dict set rows $y [lreplace $cells $first $last]
  set farthest [expr {max($farthest, $best_distance)}]
}
puts "eco: [llength $added] cells added on the sites of $removed fill cells,\
  the farthest [expr {$farthest / 1000.0}] um from the cell it goes beside"

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

# Every net on a pin of a new cell, and the expiry gate's old credit net and
# the link's old scan net, lose or gain pins, so their old wires are taken up
# and drawn again.
set touched [dict create]
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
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
puts "eco: [dict size $touched] nets taken up: [join [lsort [dict keys $touched]] {, }]"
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
set after [report_scene_slack $out_dir changed]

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
