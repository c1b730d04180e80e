# ==============================================================================
# scan_reorder.tcl : chain order by clock leaf after the tree
# ==============================================================================

set block [ord::get_db_block]

# Flops next to each other in a chain but under different leaves of the tree
# share little of their clock path, and the derates on the rest made most of
# the chains' hold misses. Each chain keeps its flops, its length and its
# domain order, and is stitched again leaf group by leaf group. The groups
# follow the tree depth first, so that neighbouring groups hang under the
# same branch as far down as the tree allows.

# ------------------------------------------------------------------------------
# Cell helpers
# ------------------------------------------------------------------------------

proc repeater {inst} {
  set master [$inst getMaster]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

set members [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set chain [odb::dbIntProperty_find $inst scan_chain]
  set index [odb::dbIntProperty_find $inst scan_index]
  if {$chain eq "NULL" || $index eq "NULL"} {
    error "scan flop [$inst getName] has no chain record"
  }
  dict lappend members [$chain getValue] [list [$index getValue] $inst]
}
if {[dict size $members] != $scan_chains} {
  error "[dict size $members] chains recorded, $scan_chains expected"
}

# ------------------------------------------------------------------------------
# Leaves of the tree, depth first
# ------------------------------------------------------------------------------

# The walk starts at each clock mux in domain order and passes buffers and
# clock gates through their clock input. Loads are taken in name order so
# that runs repeat.
set leaf_rank [dict create]
set visited   [dict create]
proc walk_tree {net} {
  global leaf_rank visited
  if {[dict exists $visited [$net getName]]} {
    return
  }
  dict set visited [$net getName] 1
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [[$iterm getInst] getName] $iterm]
    }
  }
  foreach item [lsort -index 0 $loads] {
    set iterm [lindex $item 1]
    set inst  [$iterm getInst]
    set pin   [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && $pin eq "CLK"} {
      if {![dict exists $leaf_rank [$net getName]]} {
        dict set leaf_rank [$net getName] [dict size $leaf_rank]
      }
    } elseif {([string match ICG* $master] && $pin eq "CLK") || [repeater $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        walk_tree $next
      }
    }
  }
}

foreach pattern $scan_domain_order {
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[regexp $pattern [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          walk_tree [$iterm getNet]
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Order and stitch
# ------------------------------------------------------------------------------

# The repeaters between a scan input and its old source are noted, so that
# those left without loads can go.
proc old_path {net} {
  set cells {}
  while {$net ne "NULL"} {
    set drive [driver $net]
    if {$drive eq "" || ![repeater [$drive getInst]]} {
      break
    }
    lappend cells [$drive getInst]
    set net [[signal_input [$drive getInst]] getNet]
  }
  return $cells
}

proc move_load {load net} {
  if {[$load getNet] eq $net} {
    return 0
  }
  $load disconnect
  $load connect $net
  return 1
}

set moved   0
set chained 0
set stale   {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set listed [lsort -integer -index 0 [dict get $members $chain]]
  set first  [lindex $listed 0 1]
  set in_net [[$first findITerm SI] getNet]

  set groups [dict create]
  foreach item $listed {
    set inst [lindex $item 1]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $leaf_rank $leaf]} {
      error "[$inst getName] is clocked by $leaf, which no clock mux reaches"
    }
    dict lappend groups $leaf $inst
  }
  set keyed {}
  dict for {leaf insts} $groups {
    lappend keyed [list [dict get $leaf_rank $leaf] $insts]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered {*}[lindex $item 1]
  }
  # A chain's output port must be driven by no synchronizer's first stage and
  # by no flop of the crossing logic, whose outputs may reach only their
  # synchronizers. The last flop that is neither moves to the end, so the
  # chain still closes in its last domain.
  set last [expr {[llength $ordered] - 1}]
  while {$last >= 0 && ([regexp $sync_first_stage [[lindex $ordered $last] getName]]
                        || [regexp $scan_end_excluded [[lindex $ordered $last] getName]])} {
    incr last -1
  }
  if {$last < 0} {
    error "chain $chain has no flop to end on"
  }
  set final_flop [lindex $ordered $last]
  set ordered [concat [lreplace $ordered $last $last] [list $final_flop]]

  # Scan inputs move straight onto the QN net of their new predecessor. The
  # cells behind scan_in stay with the port.
  set net $in_net
  set index 0
  foreach inst $ordered {
    set load [$inst findITerm SI]
    if {$index > 0} {
      lappend stale {*}[old_path [$load getNet]]
    }
    incr moved [move_load $load $net]
    [odb::dbIntProperty_find $inst scan_index] setValue $index
    set net [[$inst findITerm QN] getNet]
    incr index
  }
  set port_buffer [[driver [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
  if {![string match $scan_port_prefix* [$port_buffer getName]]} {
    error "scan_out\[$chain\] is driven by [$port_buffer getName], not by its port buffer"
  }
  set end_load [signal_input $port_buffer]
  lappend stale {*}[old_path [$end_load getNet]]
  incr moved [move_load $end_load $net]
  incr chained [llength $ordered]
  puts "scan: chain $chain reordered, [llength $ordered] flops in [dict size $groups] leaf groups"
}
puts "scan: $moved scan inputs and port buffer inputs moved, [dict size $leaf_rank] leaves in the tree"

# ------------------------------------------------------------------------------
# Repeaters left without loads
# ------------------------------------------------------------------------------

# Repeaters that the repair put on the old links may now drive nothing. They
# and their nets go, and so do those that only fed them.
set removed 0
set left [dict create]
foreach inst $stale {
  dict set left [$inst getName] 1
}
while {[dict size $left]} {
  set next [dict create]
  foreach name [lsort [dict keys $left]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [output_net $inst]
    if {$net ne "NULL" && [load_count $net] > 0} {
      continue
    }
    set input [[signal_input $inst] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    if {$input ne "NULL"} {
      set drive [driver $input]
      if {$drive ne "" && [repeater [$drive getInst]]} {
        dict set next [[$drive getInst] getName] 1
      }
    }
  }
  set left $next
}
puts "scan: $removed repeaters without loads removed"
