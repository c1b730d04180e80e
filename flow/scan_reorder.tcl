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

# The next scan input or scan port reached from a net through repeaters, as
# {stop pin entry}: the flop or port, its SI pin or none, and the pin on the
# first net by which the way leaves it.
proc next_stop {net} {
  set queue [list [list $net ""]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net entry
    set queue [lrange $queue 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set way [expr {$entry eq "" ? $iterm : $entry}]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $iterm $way]
      }
      if {[repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $way]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list $bterm "" [expr {$entry eq "" ? $bterm : $entry}]]
      }
    }
  }
  error "scan path from [$net getName] reaches no scan input"
}

# ------------------------------------------------------------------------------
# Order and stitch
# ------------------------------------------------------------------------------

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  lassign [next_stop $net] stop first_si
  set in_net [$first_si getNet]
  while {![string match *BTerm* $stop]} {
    lappend members $stop
    set out_net [[$stop findITerm QN] getNet]
    lassign [next_stop $out_net] stop pin out_way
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

  set net $in_net
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  if {[$out_way getNet] ne $net} {
    $out_way disconnect
    $out_way connect $net
  }
  puts "scan: chain $chain reordered, [llength $ordered] flops in [dict size $groups] leaf groups"
}

# ------------------------------------------------------------------------------
# Repeaters left without loads
# ------------------------------------------------------------------------------

set removed 1
set total 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![repeater $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
          odb::dbInst_destroy $inst
          if {$net ne "NULL"} {
            odb::dbNet_destroy $net
          }
          incr removed
        }
        break
      }
    }
  }
  incr total $removed
}
puts "scan: $total repeaters without loads removed"
