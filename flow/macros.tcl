# ==============================================================================
# macros.tcl : node banks, bearer state and timer macros
# ==============================================================================

# ------------------------------------------------------------------------------
# Pin edge and orientation
# ------------------------------------------------------------------------------

# Every signal pin of the three masters lies on one vertical edge. The edge is
# read from the views, and the orientation that turns it east or west follows.
proc pin_edge {master} {
  set left 0
  set right 0
  set width [$master getWidth]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box xMin] < $width / 2} {
      incr left
    } else {
      incr right
    }
  }
  if {$left > 0 && $right > 0} {
    error "[$master getName] has signal pins on both vertical edges"
  }
  return [expr {$left > 0 ? "west" : "east"}]
}

proc facing {master side} {
  if {[pin_edge $master] eq $side} {
    return R0
  }
  return MY
}

# ------------------------------------------------------------------------------
# Macros by query
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set banks       {}
set state_insts {}
set timer_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set kind [$master getName]
  if {$kind eq "fakeram_256x64" && [regexp $bank_pattern $name -> bank]} {
    dict lappend banks $bank $inst
  } elseif {$kind eq "fakeregfile_128x64" && [regexp $state_pattern $name]} {
    lappend state_insts $inst
  } elseif {$kind eq "fakeram7_256x32" && [regexp $timer_pattern $name]} {
    lappend timer_insts $inst
  } else {
    error "macro $name ($kind) fits no region of the floorplan"
  }
}

proc by_name {insts} {
  return [lsort -dictionary -command {apply {{a b} {
    string compare -nocase [$a getName] [$b getName]
  }}} $insts]
}

if {[dict size $banks] != 8 || [llength $state_insts] != 8 || [llength $timer_insts] != 2} {
  error "expected 8 banks, 8 state and 2 timer macros, found\
    [dict size $banks], [llength $state_insts] and [llength $timer_insts]"
}

# ------------------------------------------------------------------------------
# Placement on the site grid
# ------------------------------------------------------------------------------

# A macro's x lies on the site grid and its y on the M4 track grid, where
# every signal pin of the three masters then meets a track. Locations round
# up, so that a gap between macros never comes out below its nominal width.
# put_macro returns the placed box.
proc snap {value pitch origin} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

proc put_macro {inst x y orient} {
  global site_width macro_y_pitch core_x0 core_y0 dbu macro_halo core_x1 core_y1
  set x [snap $x $site_width $core_x0]
  set y [snap $y $macro_y_pitch 0.0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {![$core contains [$box getBox]]} {
    error "[$inst getName] leaves the core"
  }
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  create_blockage -inst [$inst getName] -region [list \
    [expr {max($x0 - $macro_halo, $core_x0)}] [expr {max($y0 - $macro_halo, $core_y0)}] \
    [expr {min($x1 + $macro_halo, $core_x1)}] [expr {min($y1 + $macro_halo, $core_y1)}]]
  return [list $x0 $y0 $x1 $y1]
}

# ------------------------------------------------------------------------------
# Node banks
# ------------------------------------------------------------------------------

# A bank is two columns of two macros, link words west and descriptors east,
# with both pin edges on the channel between them. x0 and y0 are the corner of
# the bank's footprint, halos included.
set node_master [[lindex [dict get $banks 0] 0] getMaster]
set node_width  [expr {double([$node_master getWidth]) / $dbu}]
set node_height [expr {double([$node_master getHeight]) / $dbu}]
set bank_width  [expr {2 * $node_width + $bank_channel + 2 * $macro_halo}]
set bank_height [expr {2 * $node_height + 4 * $macro_halo}]
set link_orient [facing $node_master east]
set desc_orient [facing $node_master west]

# Nodes 0 to 255 sit in the lower macro of each column.
proc lower_first {pair} {
  global lower_pattern
  lassign $pair first second
  if {[regexp $lower_pattern [$second getName]] && ![regexp $lower_pattern [$first getName]]} {
    return [list $second $first]
  }
  return $pair
}

proc put_bank {insts x0 y0} {
  global link_pattern macro_halo node_width node_height bank_channel link_orient desc_orient
  set links {}
  set descs {}
  foreach inst [by_name $insts] {
    if {[regexp $link_pattern [$inst getName]]} {
      lappend links $inst
    } else {
      lappend descs $inst
    }
  }
  if {[llength $links] != 2 || [llength $descs] != 2} {
    error "bank of [llength $insts] macros has [llength $links] link macros"
  }
  set links [lower_first $links]
  set descs [lower_first $descs]
  set y [expr {$y0 + $macro_halo}]
  foreach level {0 1} {
    set link [put_macro [lindex $links $level] [expr {$x0 + $macro_halo}] $y $link_orient]
    set desc [put_macro [lindex $descs $level] [expr {[lindex $link 2] + $bank_channel}] \
                [lindex $link 1] $desc_orient]
    set y [expr {[lindex $link 3] + 2 * $macro_halo}]
  }
}

# West and east columns stand on the south strip and reach the north edge.
# Height beyond the two banks opens a channel between them. A smaller netlist
# gives a lower core, and then the strip gives way down to its least height.
set column_gap [expr {$core_y1 - $core_y0 - $south_strip - 2 * $bank_height}]
if {$column_gap < 0} {
  set south_strip [expr {$south_strip + $column_gap}]
  set column_gap 0.0
  puts [format "macros: south strip lowered to %.2f um" $south_strip]
  if {$south_strip < $south_strip_least} {
    error "core height [expr {$core_y1 - $core_y0}] um leaves no room for the bank columns"
  }
}
set lower_y [expr {$core_y0 + $south_strip}]
set upper_y [expr {$core_y1 - $bank_height}]
set east_x  [expr {$core_x1 - $bank_width}]
put_bank [dict get $banks 0] $core_x0 $lower_y
put_bank [dict get $banks 1] $core_x0 $upper_y
put_bank [dict get $banks 6] $east_x  $upper_y
put_bank [dict get $banks 7] $east_x  $lower_y

# North row: banks 3 and 4 flank the centre channel, and spare width is shared
# out on both sides of banks 2 and 5.
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set row_room [expr {($core_x1 - $core_x0 - 2 * $bank_width - $centre_channel) / 2 - 2 * $bank_width}]
if {$row_room < 0} {
  error "core width [expr {$core_x1 - $core_x0}] um leaves no room for the north row"
}
set inner_west [expr {$centre_x - $centre_channel / 2 - $bank_width}]
set inner_east [expr {$centre_x + $centre_channel / 2}]
put_bank [dict get $banks 2] [expr {$inner_west - $bank_width - $row_room / 2}] $upper_y
put_bank [dict get $banks 3] $inner_west $upper_y
put_bank [dict get $banks 4] $inner_east $upper_y
put_bank [dict get $banks 5] [expr {$inner_east + $bank_width + $row_room / 2}] $upper_y

# ------------------------------------------------------------------------------
# Bearer state and timer macros
# ------------------------------------------------------------------------------

# Five pairs face each other across a channel that holds their read and write
# registers: the four regfile pairs as a two by two block, the timer pair east
# of the lower row. The block stands on the south strip beside the west column.
set state_master [[lindex $state_insts 0] getMaster]
set timer_master [[lindex $timer_insts 0] getMaster]
set state_width  [expr {double([$state_master getWidth]) / $dbu}]
set state_height [expr {double([$state_master getHeight]) / $dbu}]
set timer_height [expr {double([$timer_master getHeight]) / $dbu}]
set pair_width   [expr {2 * $state_width + $state_channel + 2 * $macro_halo}]

proc put_pair {west east x0 y0} {
  global macro_halo state_channel
  set box [put_macro $west [expr {$x0 + $macro_halo}] [expr {$y0 + $macro_halo}] \
             [facing [$west getMaster] east]]
  put_macro $east [expr {[lindex $box 2] + $state_channel}] [lindex $box 1] \
    [facing [$east getMaster] west]
}

set pairs_x0  [expr {$core_x0 + $bank_width + $state_corridor}]
set lower_row [expr {$core_y0 + $south_strip}]
set upper_row [expr {$lower_row + max($state_height, $timer_height) + 2 * $macro_halo}]
set states    [by_name $state_insts]
set timers    [by_name $timer_insts]
foreach {pair column row} {0 0 0  1 1 0  2 0 1  3 1 1} {
  set x [expr {$pairs_x0 + $column * ($pair_width + $state_pair_gap)}]
  set y [expr {$row ? $upper_row : $lower_row}]
  put_pair [lindex $states [expr {2 * $pair}]] [lindex $states [expr {2 * $pair + 1}]] $x $y
}
put_pair [lindex $timers 0] [lindex $timers 1] \
  [expr {$pairs_x0 + 2 * ($pair_width + $state_pair_gap)}] $lower_row

if {$upper_row + $state_height + 2 * $macro_halo > $upper_y + 1e-6} {
  error "bearer state block reaches the north row"
}

puts [format "macros: bank %.2f x %.2f um, south strip %.2f um, column gap %.2f um, north row room %.2f um" \
  $bank_width $bank_height $south_strip $column_gap $row_room]
