# ==============================================================================
# scan_reorder.tcl : chain order by clock leaf after the tree
# ==============================================================================

set block [ord::get_db_block]

# Flops next to each other in a chain but under different leaves of the tree
# share little of their clock path, and the derates on the rest made most of
# the chains' hold misses. Each chain keeps its flops, its length and its
# domain order, and is stitched again leaf group by leaf group, the groups in
# the order of their first flop.

# ------------------------------------------------------------------------------
# Trace the chains
# ------------------------------------------------------------------------------

proc repeater {inst} {
  set master [$inst getMaster]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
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

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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

# The source of a scan input, as {source cells}: a scan buffer or the scan_in
# port, and the repeaters passed on the way back. These must feed nothing
# else, so that every one of them carries the scan link alone.
proc scan_source {load} {
  global scan_buffer_prefix
  set cells {}
  set net [$load getNet]
  while {$net ne "NULL"} {
    set drive [driver $net]
    if {$drive eq ""} {
      foreach bterm [$net getBTerms] {
        if {[string match scan_in* [$bterm getName]]} {
          return [list $bterm $cells]
        }
      }
      break
    }
    set inst [$drive getInst]
    if {[string match $scan_buffer_prefix* [$inst getName]]} {
      return [list $inst $cells]
    }
    if {![repeater $inst] || [load_count $net] != 1} {
      error "scan path into [pin_name $load] passes [$inst getName], which is not a scan-only cell"
    }
    lappend cells $inst
    set net [[signal_input $inst] getNet]
  }
  error "scan path into [pin_name $load] has no scan source"
}

# A scan buffer's flop, back from its input through the repair's buffers of
# the flop's output. Those are functional and stay where they are.
proc buffer_flop {buffer} {
  set net [[signal_input $buffer] getNet]
  while {$net ne "NULL"} {
    set drive [driver $net]
    if {$drive eq ""} {
      break
    }
    set inst [$drive getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![repeater $inst]} {
      break
    }
    set net [[signal_input $inst] getNet]
  }
  error "scan buffer [$buffer getName] is fed by no flop"
}

set link_of [dict create]
set flop_of [dict create]
foreach inst [$block getInsts] {
  if {[string match $scan_buffer_prefix* [$inst getName]]} {
    set flop [buffer_flop $inst]
    if {[dict exists $link_of $flop]} {
      error "[$flop getName] has two scan buffers"
    }
    dict set link_of $flop $inst
    dict set flop_of $inst $flop
  }
}

set next_of  [dict create]
set first_of [dict create]
set stale    {}
foreach inst [dict keys $link_of] {
  lassign [scan_source [$inst findITerm SI]] source cells
  if {[string match *BTerm* $source]} {
    dict set first_of [$source getName] $inst
  } else {
    dict set next_of [dict get $flop_of $source] $inst
    lappend stale {*}$cells
  }
}

# Each scan_out has a buffer of its own at the pin, whose input is the load
# that the restitch moves.
set end_of [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_buffer [[driver [$port getNet]] getInst]
  if {![string match $scan_port_prefix* [$port_buffer getName]]} {
    error "scan_out\[$chain\] is driven by [$port_buffer getName], not by its port buffer"
  }
  set load [signal_input $port_buffer]
  lassign [scan_source $load] source cells
  dict set end_of $chain [list [dict get $flop_of $source] $load]
  lappend stale {*}$cells
}

# ------------------------------------------------------------------------------
# Order and stitch
# ------------------------------------------------------------------------------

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
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [dict get $end_of $chain] end_flop end_load
  set inst    [dict get $first_of "scan_in\[$chain\]"]
  set in_net  [[$inst findITerm SI] getNet]
  set members [list $inst]
  while {$inst ne $end_flop} {
    if {![dict exists $next_of $inst] || [llength $members] > [dict size $link_of]} {
      error "chain $chain breaks after [$inst getName]"
    }
    set inst [dict get $next_of $inst]
    lappend members $inst
  }

  set groups [dict create]
  foreach inst $members {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered [concat {*}[dict values $groups]]
  set last [expr {[llength $ordered] - 1}]
  while {$last > 0 && [regexp $sync_first_stage [[lindex $ordered $last] getName]]} {
    set previous [lindex $ordered [expr {$last - 1}]]
    lset ordered [expr {$last - 1}] [lindex $ordered $last]
    lset ordered $last $previous
    incr last -1
  }

  # Only scan inputs and the port buffers' inputs move, each straight onto
  # the link of its new predecessor. The cells behind scan_in stay with the
  # port.
  set net $in_net
  foreach inst $ordered {
    incr moved [move_load [$inst findITerm SI] $net]
    set net [output_net [dict get $link_of $inst]]
  }
  incr moved [move_load $end_load $net]
  incr chained [llength $ordered]
  puts "scan: chain $chain reordered, [llength $ordered] flops in [dict size $groups] leaf groups"
}
if {$chained != [dict size $link_of]} {
  error "$chained of [dict size $link_of] scan flops on the chains"
}
puts "scan: $moved scan inputs and port buffer inputs moved"

# ------------------------------------------------------------------------------
# Scan-only cells left without loads
# ------------------------------------------------------------------------------

# Repeaters that the repair put on the old links now drive nothing. They
# carried only scan links, so they and their nets go.
set removed 0
set left $stale
while {[llength $left]} {
  set kept {}
  foreach inst $left {
    set net [output_net $inst]
    if {$net eq "NULL" || [load_count $net] == 0} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    } else {
      lappend kept $inst
    }
  }
  if {[llength $kept] == [llength $left]} {
    break
  }
  set left $kept
}
puts "scan: $removed scan-only repeaters without loads removed"
