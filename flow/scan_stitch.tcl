# ==============================================================================
# scan_stitch.tcl : scan chains by location
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# The flops are ordered along a serpentine of horizontal bands and the
# sequence is cut into equal runs, so each chain covers a compact strip and
# the chains differ by one flop at most.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "$count scan flops for $scan_chains chains"
}

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set band      [expr {int(sqrt($core_area / $count) * $scan_band_flops)}]
set keyed     {}
foreach inst $flops {
  set box  [$inst getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set row  [expr {($y - [$core yMin]) / $band}]
  set key  [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $key $inst]
}

# lsort is stable, so sorting by x and then by band keeps x order in a band.
set order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# Each flop's domain is the clock mux that its clock comes from, through clock
# gates and buffers. Domains rank in the order of scan_domain_order.
proc clock_rank {net} {
  global scan_domain_order rank_of
  if {[info exists rank_of($net)]} {
    return $rank_of($net)
  }
  set rank [llength $scan_domain_order]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set index 0
    foreach pattern $scan_domain_order {
      if {[regexp $pattern [$inst getName]]} {
        set rank $index
      }
      incr index
    }
    if {$rank == [llength $scan_domain_order]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A} && [$input getNet] ne "NULL"} {
          set rank [clock_rank [$input getNet]]
        }
      }
    }
  }
  set rank_of($net) $rank
  return $rank
}

# ------------------------------------------------------------------------------
# Cut into chains
# ------------------------------------------------------------------------------

# Within a chain the core domain's flops come first and the ring domain's
# last, each in location order. The one step between domains is timed in
# shift on scan_clk, whose mean arrivals at the two domains the clock tree
# stage brings together with buffers in front of the earlier domain's mux.
# A chain must not end on a synchronizer's first stage, whose value the
# crossing checks take as unsafe at a scan output, so such a flop trades
# places with its predecessor.
set chains {}
set start  0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains ? 1 : 0)}]
  set ranked {}
  foreach item [lrange $order $start [expr {$start + $length - 1}]] {
    set inst [lindex $item 2]
    lappend ranked [list [clock_rank [[$inst findITerm CLK] getNet]] $inst]
  }
  set members {}
  foreach item [lsort -integer -index 0 $ranked] {
    lappend members [lindex $item 1]
  }
  incr start $length
  set last [expr {[llength $members] - 1}]
  while {$last > 0 && [regexp $sync_first_stage [[lindex $members $last] getName]]} {
    set previous [lindex $members [expr {$last - 1}]]
    lset members [expr {$last - 1}] [lindex $members $last]
    lset members $last $previous
    incr last -1
  }
  if {[regexp $sync_first_stage [[lindex $members end] getName]]} {
    error "chain $chain ends on a synchronizer"
  }
  lappend chains $members
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc signal_pin {master direction} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      return [$mterm getName]
    }
  }
  error "[$master getName] has no $direction pin"
}

# A port buffer sits inside the core next to its scan_out pin.
proc place_port_buffer {chain} {
  global scan_port_prefix
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set buffer [$block findInst "$scan_port_prefix$chain"]
  set master [$buffer getMaster]
  set box    [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Each scan input hangs straight on the functional QN net of the flop before
# it. The repair buffers a link only where its length, slew or hold asks for
# it. Every flop records its chain and place in the chain, because the repair
# may move scan loads into the buffer trees of QN, and the restitch after the
# clock tree reads the chains from these records rather than from the wires.
set port_master [[ord::get_db] findMaster $scan_port_cell]
if {$port_master eq "NULL"} {
  error "no scan port cell $scan_port_cell"
}
set port_input  [signal_pin $port_master INPUT]
set port_output [signal_pin $port_master OUTPUT]
set links 0

# The scan outputs come tied low from the netlist: the tie cell and its net
# are removed once no port reads them. Each scan_out gets a buffer of its own
# at the pin, and the port's net is marked, so that the port keeps that
# buffer and a net of its own name. A port on a net of another name comes out
# of the netlist writer as an assign statement.
set chain 0
foreach members $chains {
  set net [port_net "scan_in\[$chain\]"]
  set index 0
  foreach inst $members {
    [$inst findITerm SI] connect $net
    odb::dbIntProperty_create $inst scan_chain $chain
    odb::dbIntProperty_create $inst scan_index $index
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_qn"]
      $output connect $net
    }
    incr index
    incr links
  }
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach inst $drivers {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $tied
    }
  }

  set port_net [odb::dbNet_create $block [$bterm getName]]
  if {$port_net eq "NULL"} {
    error "a net named [$bterm getName] is left from the netlist"
  }
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block $port_master "$scan_port_prefix$chain"]
  [$buffer findITerm $port_input] connect $net
  [$buffer findITerm $port_output] connect $port_net
  place_port_buffer $chain
  $port_net setDoNotTouch 1

  set steps 0
  for {set index 1} {$index < [llength $members]} {incr index} {
    set before [clock_rank [[[lindex $members [expr {$index - 1}]] findITerm CLK] getNet]]
    if {[clock_rank [[[lindex $members $index] findITerm CLK] getNet]] != $before} {
      incr steps
    }
  }
  puts "scan: chain $chain, [llength $members] flops, $steps domain steps, ends at [[lindex $members end] getName]"
  incr chain
}
puts "scan: $links scan inputs on the flops' QN nets, no link buffer"
