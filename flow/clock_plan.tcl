# ==============================================================================
# clock_plan.tcl : core clock gates, leaf drivers and trunk
# ==============================================================================

# The core tree is built to the plan of the specification's clock tree
# chapter. Every register group sits behind one cell placed among its
# registers (a clock gate, or a leaf buffer for the free-running registers),
# the trunk is a placed two-level H-tree of 16 taps, and the tree builder
# joins each tap to the group drivers of its region.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc plan_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock plan: [$inst getName] has no output"
}

proc plan_input {inst} {
  set pin [expr {[plan_gate $inst] ? $::clock_gate_clock_pin : "A"}]
  return [$inst findITerm $pin]
}

# A macro's clock pin lies on its edge, far from its middle, so pins are
# taken where their shapes are, and cells where they stand.
proc plan_centre {iterm} {
  global dbu
  set box [$iterm getBBox]
  if {[$box dx] == 0 && [$box dy] == 0} {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Input capacitance of a pin in fF, from the slow corner's library
proc plan_cap {iterm} {
  global plan_caps
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists plan_caps($key)]} {
    set plan_caps($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return $plan_caps($key)
}

proc plan_point {iterm} {
  return [list $iterm {*}[plan_centre $iterm] [plan_cap $iterm]]
}

proc plan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc plan_gate {inst} {
  return [string match $::clock_gate_pattern [[$inst getMaster] getName]]
}

# Groups by halving along the longer side of their box, until a group has
# at most clock_group_sinks members within clock_group_span on each side,
# and at most clock_group_load fF or one member.
proc plan_groups {points} {
  global clock_group_sinks clock_group_span clock_group_load
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] == 1 || ([llength $points] <= $clock_group_sinks && $width <= $clock_group_span \
        && $height <= $clock_group_span && [plan_load $points] <= $clock_group_load)} {
    return [list $points]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [plan_groups [lrange $sorted 0 [expr {$half - 1}]]] \
                 [plan_groups [lrange $sorted $half end]]]
}

proc plan_fits {points} {
  global clock_group_sinks clock_group_span clock_group_load
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [expr {[llength $points] <= $clock_group_sinks
                && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $clock_group_span
                && [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $clock_group_span
                && [plan_load $points] <= $clock_group_load}]
}

# Halving leaves small groups at the edges of a spread set. The smallest
# group joins the group whose joint box is smallest, while the joint group
# keeps the limits, so that fewer gates and buffers serve the same pins.
proc plan_merge {groups} {
  set done {}
  while {[llength $groups] > 1} {
    set groups [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
    set small [lindex $groups 0]
    set rest [lrange $groups 1 end]
    set best -1
    set best_size 1e9
    set index 0
    foreach other $rest {
      set joint [concat $small $other]
      if {[plan_fits $joint]} {
        set xs [lmap point $joint {lindex $point 1}]
        set ys [lmap point $joint {lindex $point 2}]
        set size [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$size < $best_size} {
          set best $index
          set best_size $size
        }
      }
      incr index
    }
    if {$best < 0} {
      lappend done $small
      set groups $rest
    } else {
      set groups [lreplace $rest $best $best [concat $small [lindex $rest $best]]]
    }
  }
  return [concat $done $groups]
}

proc plan_mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Load of a group in fF: its pins and its wire. A tree over n pins in a box
# runs to about sqrt(n) / 2 times the box's half perimeter, and never less
# than the half perimeter.
proc plan_load {points} {
  global clock_wire_cap
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wire [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) \
                 * max(1.0, sqrt([llength $points]) / 2.0)}]
  return [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 3}]] + $wire * $clock_wire_cap}]
}

proc plan_place {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# The smallest cell of a size table {load cell ...} for the group's load
proc plan_size {table load} {
  foreach {most cell} $table {
    if {$load <= $most} {
      return $cell
    }
  }
  return [lindex $table end]
}

proc plan_cell {name master x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  plan_place $inst $x $y
  return $inst
}

proc plan_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc plan_move {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# ------------------------------------------------------------------------------
# Core root
# ------------------------------------------------------------------------------

set core_mux   [$block findInst [mux_cell $core_mux_pattern]]
set root_net   [[plan_output $core_mux] getNet]
set root_loads [plan_loads $root_net]

# ------------------------------------------------------------------------------
# Group drivers
# ------------------------------------------------------------------------------

# Every group of registers hangs behind a leaf buffer at its mean, sized by
# the group's load, because the kit's clock gates drive a few fF at most
# within the slew limit. The gate of a group sits beside its leaf buffer.
set leaves 0
set clock_leaves {}
proc plan_leaf {group} {
  global leaves clock_leaf_sizes
  lassign [plan_mean $group] x y
  set leaf [plan_cell "clock_leaf_$leaves" [plan_size $clock_leaf_sizes [plan_load $group]] $x $y]
  lappend ::clock_leaves $leaf
  set leaf_net [plan_net "clock_leaf_net_$leaves"]
  [plan_output $leaf] connect $leaf_net
  plan_move [lmap point $group {lindex $point 0}] $leaf_net
  incr leaves
  return $leaf
}

# A gate whose registers spread beyond one group is copied, each with the
# enable and test enable of the original and named after it. One gate drives
# up to clock_gate_leaves leaf buffers of its own registers that lie near
# each other, so that fewer gate clock pins load the tree.
set gates_split  0
set gate_copies  0
set group_driver {}
foreach iterm $root_loads {
  set inst [$iterm getInst]
  if {![plan_gate $inst]} {
    continue
  }
  set gate_net [[plan_output $inst] getNet]
  set points [lmap load [plan_loads $gate_net] {plan_point $load}]
  if {[llength $points] == 0} {
    continue
  }
  set leaf_points {}
  foreach group [plan_merge [plan_groups $points]] {
    lappend leaf_points [plan_point [plan_input [plan_leaf $group]]]
  }
  set saved [list $clock_group_sinks $clock_group_span $clock_group_load]
  lassign [list $clock_gate_leaves $clock_gate_span $clock_gate_load] \
    clock_group_sinks clock_group_span clock_group_load
  set gate_groups [plan_merge [plan_groups $leaf_points]]
  lassign $saved clock_group_sinks clock_group_span clock_group_load
  set master [[ord::get_db] findMaster $clock_gate_cell]
  set index 0
  foreach group $gate_groups {
    lassign [plan_mean $group] x y
    set inputs [lmap point $group {lindex $point 0}]
    if {$index == 0} {
      $inst swapMaster $master
      plan_place $inst $x $y
      plan_move $inputs $gate_net
      lappend group_driver $inst
    } else {
      set copy [plan_cell "[$inst getName]_split$index" [$master getName] $x $y]
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$pin isOutputSignal] && $net ne $gate_net} {
          [$copy findITerm [[$pin getMTerm] getName]] connect $net
        }
      }
      set copy_net [plan_net "[$inst getName]_split${index}_gclk"]
      [plan_output $copy] connect $copy_net
      plan_move $inputs $copy_net
      lappend group_driver $copy
      incr gate_copies
    }
    incr index
  }
  if {[llength $gate_groups] > 1} {
    incr gates_split
  }
}
puts "clock plan: $gates_split gates split by location into $gate_copies copies, [llength $group_driver] gates in all"

# The free-running registers and macro pins take a buffer in the gate's
# place, so that every register lies as many cells from the clk port as the
# gated ones.
set points {}
foreach iterm $root_loads {
  if {![plan_gate [$iterm getInst]]} {
    lappend points [plan_point $iterm]
  }
}
set free 0
foreach group [plan_merge [plan_groups $points]] {
  set leaf [plan_leaf $group]
  lassign [plan_mean $group] x y
  set stand_in [plan_cell "clock_free_$free" $clock_free_cell $x $y]
  set stand_in_net [plan_net "clock_free_net_$free"]
  [plan_output $stand_in] connect $stand_in_net
  [plan_input $leaf] connect $stand_in_net
  [plan_input $stand_in] connect $root_net
  lappend group_driver $stand_in
  incr free
}
puts "clock plan: [llength $points] free-running clock pins in $free groups, $leaves leaf buffers in all"

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The root buffer sits beside the mux and drives the centre channel down to
# the H-tree's centre. Each level drives four points at equal distances, so
# the taps are balanced by position. The taps stand at the centres of a 4 x 4
# grid over the core.
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_w  [expr {[$core dx] / double($dbu)}]
set core_h  [expr {[$core dy] / double($dbu)}]

lassign [plan_centre [plan_output $core_mux]] mux_x mux_y
set root [plan_cell clock_root [lindex $clock_trunk_cells 0] $mux_x [expr {$mux_y - $clock_root_offset}]]
set root_out [plan_net clock_root_net]
[plan_output $root] connect $root_out

set centre_x [expr {$core_x0 + $core_w / 2}]
set centre_y [expr {$core_y0 + $core_h / 2}]
set centre [plan_cell clock_trunk_centre [lindex $clock_trunk_cells 1] $centre_x $centre_y]
[plan_input $centre] connect $root_out
set centre_net [plan_net clock_trunk_centre_net]
[plan_output $centre] connect $centre_net
set clock_trunk_nets [list [$root_out getName] [$centre_net getName]]

set taps {}
foreach {qx qy} {0 0 1 0 0 1 1 1} {
  set branch_x [expr {$core_x0 + $core_w * (1 + 2 * $qx) / 4.0}]
  set branch_y [expr {$core_y0 + $core_h * (1 + 2 * $qy) / 4.0}]
  set branch [plan_cell "clock_trunk_${qx}${qy}" [lindex $clock_trunk_cells 2] $branch_x $branch_y]
  [plan_input $branch] connect $centre_net
  set branch_net [plan_net "clock_trunk_${qx}${qy}_net"]
  [plan_output $branch] connect $branch_net
  lappend clock_trunk_nets [$branch_net getName]
  foreach {tx ty} {0 0 1 0 0 1 1 1} {
    set column [expr {2 * $qx + $tx}]
    set row    [expr {2 * $qy + $ty}]
    set tap_x  [expr {$core_x0 + $core_w * (1 + 2 * $column) / 8.0}]
    set tap_y  [expr {$core_y0 + $core_h * (1 + 2 * $row) / 8.0}]
    dict set taps "$column $row" [list $tap_x $tap_y $branch_net]
  }
}

# The mux now drives the root alone.
foreach iterm [plan_loads $root_net] {
  $iterm disconnect
}
[plan_input $root] connect $root_net

# ------------------------------------------------------------------------------
# Taps and clusters
# ------------------------------------------------------------------------------

# Every group driver goes to the tap of its grid cell. Within a tap's cell the
# drivers are grouped again, and each cluster gets a buffer at its mean, so
# that every register lies eight cells from the clk port.
set tap_points [dict create]
foreach inst $group_driver {
  set input [plan_input $inst]
  lassign [plan_centre $input] x y
  set column [expr {min(3, max(0, int(($x - $core_x0) / ($core_w / 4.0))))}]
  set row    [expr {min(3, max(0, int(($y - $core_y0) / ($core_h / 4.0))))}]
  dict lappend tap_points "$column $row" [plan_point $input]
}

set clusters 0
set tap_count 0
set clock_clusters {}
set clock_taps {}
set saved [list $clock_group_sinks $clock_group_span $clock_group_load]
dict for {key points} $tap_points {
  lassign [dict get $taps $key] tap_x tap_y branch_net
  lassign [list $clock_cluster_sinks $clock_cluster_span $clock_cluster_load] \
    clock_group_sinks clock_group_span clock_group_load
  set cluster_points {}
  foreach group [plan_merge [plan_groups $points]] {
    lassign [plan_mean $group] x y
    set cluster [plan_cell "clock_cluster_$clusters" [plan_size $clock_cluster_sizes [plan_load $group]] $x $y]
    set cluster_net [plan_net "clock_cluster_net_$clusters"]
    [plan_output $cluster] connect $cluster_net
    plan_move [lmap point $group {lindex $point 0}] $cluster_net
    lappend cluster_points [plan_point [plan_input $cluster]]
    lappend clock_clusters $cluster
    incr clusters
  }

  # A grid cell with more clusters than one tap drives within its load
  # gets further taps at the same point.
  lassign [list $clock_tap_sinks 1e9 $clock_tap_load] clock_group_sinks clock_group_span clock_group_load
  set part 0
  foreach group [plan_groups $cluster_points] {
    set name "clock_tap_[join $key {}]_$part"
    set tap_net [plan_net "${name}_net"]
    plan_move [lmap point $group {lindex $point 0}] $tap_net
    lappend group [list {} $tap_x $tap_y 0.0]
    set tap [plan_cell $name [plan_size $clock_tap_sizes [plan_load $group]] $tap_x $tap_y]
    [plan_input $tap] connect $branch_net
    [plan_output $tap] connect $tap_net
    lappend clock_trunk_nets [$tap_net getName]
    lappend clock_taps $tap
    incr part
    incr tap_count
  }
}
lassign $saved clock_group_sinks clock_group_span clock_group_load
puts "clock plan: [llength $group_driver] group drivers under $clusters cluster buffers on $tap_count taps"

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# Taps and clusters with light loads come out early. Each is made smaller, a
# size at a time down its table, while the latest register below it stays
# within clock_balance_margin of the latest of the core.
proc plan_registers {net} {
  set pins {}
  foreach iterm [plan_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![plan_gate $inst])} {
      lappend pins [get_pins "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
    } else {
      lappend pins {*}[plan_registers [[plan_output $inst] getNet]]
    }
  }
  return $pins
}

proc plan_latest {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

proc plan_slew {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
}

# The latest branches step up a size at a time while it makes them earlier.
proc plan_speed_up {insts table} {
  global clock_balance_margin plan_core_latest
  set resized 0
  foreach inst $insts {
    set pins [plan_registers [[plan_output $inst] getNet]]
    set latest [plan_latest $pins]
    if {$latest < $plan_core_latest - $clock_balance_margin} {
      continue
    }
    set cells [lmap {most cell} $table {set cell}]
    set index [lsearch $cells [[$inst getMaster] getName]]
    while {$index >= 0 && $index < [llength $cells] - 1} {
      set before [[$inst getMaster] getName]
      replace_cell [$inst getName] [lindex $cells [expr {$index + 1}]]
      set faster [plan_latest $pins]
      if {$faster > $latest - 1.0} {
        replace_cell [$inst getName] $before
        break
      }
      set latest $faster
      incr resized
      incr index
    }
  }
  return $resized
}

proc plan_balance {insts table} {
  global clock_balance_margin clock_balance_slew plan_core_latest
  set resized 0
  foreach inst $insts {
    set pins [plan_registers [[plan_output $inst] getNet]]
    set cells [lmap {most cell} $table {set cell}]
    set index [lsearch $cells [[$inst getMaster] getName]]
    while {$index > 0} {
      set before [[$inst getMaster] getName]
      replace_cell [$inst getName] [lindex $cells [expr {$index - 1}]]
      if {[plan_latest $pins] > $plan_core_latest - $clock_balance_margin
          || [plan_slew $pins] > $clock_balance_slew} {
        replace_cell [$inst getName] $before
        break
      }
      incr resized
      incr index -1
    }
  }
  return $resized
}

# A cluster still early after the sizes have stepped down gets a buffer in
# front of it, one cell more on its way from clk.
proc plan_delay {insts cell} {
  global clock_delay_margin plan_core_latest
  set delayed 0
  foreach inst $insts {
    set pins [plan_registers [[plan_output $inst] getNet]]
    if {[plan_latest $pins] >= $plan_core_latest - $clock_delay_margin} {
      continue
    }
    set input [plan_input $inst]
    set net [$input getNet]
    lassign [plan_centre $input] x y
    set delay [plan_cell "clock_delay_$delayed" $cell $x $y]
    set delay_net [plan_net "clock_delay_net_$delayed"]
    $input disconnect
    $input connect $delay_net
    [plan_output $delay] connect $delay_net
    [plan_input $delay] connect $net
    if {[plan_latest $pins] > $plan_core_latest} {
      $input disconnect
      [plan_input $delay] disconnect
      $input connect $net
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
      continue
    }
    incr delayed
  }
  return $delayed
}

