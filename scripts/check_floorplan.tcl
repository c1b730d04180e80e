# ==============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ==============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set target_utilization 58.0
set utilization_margin 0.5
set placed_ceiling     70.0
set target_halo        2.0
set target_top_layer   M7
set target_chains      8
set layer_order        {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc layer_rank {layer} {
  global layer_order
  return [lsearch $layer_order $layer]
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

verdict [expr {abs($core_utilization * 100 - $target_utilization) < 1e-6}] \
  [format "floorplan utilization setting %.1f %%" [expr {$core_utilization * 100}]]
verdict [expr {abs($macro_halo - $target_halo) < 1e-6}] "halo setting $macro_halo um"
verdict [expr {$scan_chains == $target_chains}] "scan chain setting $scan_chains"
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  set top [lindex [split $range -] end]
  verdict [expr {[layer_rank $top] >= 0 && [layer_rank $top] <= [layer_rank $target_top_layer]}] \
    "$kind routing layers $range"
}
foreach layer [list $pin_layer_h $pin_layer_v] {
  verdict [expr {[layer_rank $layer] <= [layer_rank $target_top_layer]}] "pin layer $layer"
}

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

proc read_views {} {
  global platform_dir vt_tags macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

proc areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    } elseif {[string match TAPCELL* [$master getName]]} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [list $cells $taps $macros $core_area]
}

read_views
if {[catch {read_def $::env(DEF)} message]} {
  verdict 0 "layout read: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# The floorplan sized the core from the netlist's own cell area, which its
# record keeps; the placed layout must have that core.
set record [dict create]
set file [open $::env(FLOORPLAN)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set record {*}$line
  }
}
close $file
lassign [areas $block] cells taps macros core_area
set recorded_core [expr {[dict get $record core_width_um] * [dict get $record core_height_um]}]
verdict [expr {abs($recorded_core - $core_area) < 0.01}] \
  [format "core %.3f x %.3f um as the floorplan sized it" [um [$core dx]] [um [$core dy]]]
set floorplan_utilization [expr {100.0 * ([dict get $record cell_area_um2] + $macros) / $core_area}]
verdict [expr {abs($floorplan_utilization - $target_utilization) <= $utilization_margin}] \
  [format "floorplan utilization %.2f %% (netlist cells %.0f, macros %.0f, core %.0f um2)" \
     $floorplan_utilization [dict get $record cell_area_um2] $macros $core_area]
set placed_utilization [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
verdict [expr {$placed_utilization <= $placed_ceiling}] \
  [format "placed utilization %.2f %% (cells %.0f, taps %.0f um2), ceiling %.0f %%" \
     $placed_utilization $cells $taps $placed_ceiling]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - $core_aspect) < 0.01}] [format "core aspect %.3f, long edge south" $aspect]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc pin_side {inst} {
  set master [$inst getMaster]
  set left 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set left [expr {[[$mterm getBBox] xMin] < [$master getWidth] / 2}]
      break
    }
  }
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  return [expr {$left != $mirrored ? "west" : "east"}]
}

set macro_list {}
set cell_list  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_list $inst
  } else {
    lappend cell_list $inst
  }
}
verdict [expr {[llength $macro_list] == 42}] "[llength $macro_list] macros"

set halo_dbu   [expr {round($target_halo * $dbu)}]
set site_dbu   [expr {round($site_width * $dbu)}]
set track_dbu  [expr {round($macro_y_pitch * $dbu)}]
set grid_dbu   [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
if {$grid_dbu < 1} {
  set grid_dbu 1
}
set bad_orient {}
set bad_grid   {}
set bad_fixed  {}
set unfaced    {}
set overlaps   0
foreach inst $macro_list {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
  set x [$box xMin]
  set y [$box yMin]
  if {$x % $grid_dbu || $y % $grid_dbu || ($x - [$core xMin]) % $site_dbu || $y % $track_dbu} {
    lappend bad_grid [$inst getName]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad_fixed [$inst getName]
  }

  # The pin edge must face another macro's pin edge across a channel, and no
  # two macros may stand closer than their two halos.
  set side    [pin_side $inst]
  set reach   [expr {round((max($bank_channel, $state_channel) + 0.5) * $dbu)}]
  set gap_min [expr {2 * $halo_dbu}]
  set faced   0
  foreach other $macro_list {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMin] < [$box xMax] + $gap_min - 1 && $x < [$obox xMax] + $gap_min - 1 &&
        [$obox yMin] < [$box yMax] + $gap_min - 1 && $y < [$obox yMax] + $gap_min - 1} {
      incr overlaps
    }
    if {[$obox yMin] != $y || [pin_side $other] eq $side} {
      continue
    }
    if {$side eq "east"} {
      set gap [expr {[$obox xMin] - [$box xMax]}]
    } else {
      set gap [expr {$x - [$obox xMax]}]
    }
    if {$gap >= $gap_min && $gap <= $reach} {
      set faced 1
    }
  }
  if {!$faced} {
    lappend unfaced [$inst getName]
  }
}
verdict [expr {[llength $bad_orient] == 0}] "macros upright, R0 or MY [lrange $bad_orient 0 3]"
verdict [expr {[llength $bad_grid] == 0}] "macros on the manufacturing, site and M4 track grid [lrange $bad_grid 0 3]"
verdict [expr {[llength $bad_fixed] == 0}] "macros fixed [lrange $bad_fixed 0 3]"
verdict [expr {[llength $unfaced] == 0}] "pin edges face a partner across a channel [lrange $unfaced 0 3]"
verdict [expr {$overlaps == 0}] "no macro within another's halo ([expr {$overlaps / 2}] pairs)"

# ------------------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------------------

set halo_boxes {}
foreach inst $macro_list {
  set box [$inst getBBox]
  lappend halo_boxes [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
                           [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
set intruders {}
set unplaced  0
foreach inst $cell_list {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach halo $halo_boxes {
    lassign $halo hx0 hy0 hx1 hy1
    if {$x0 < $hx1 && $hx0 < $x1 && $y0 < $hy1 && $hy0 < $y1} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict [expr {$unplaced == 0}] "every cell placed ($unplaced not)"
verdict [expr {[llength $intruders] == 0}] \
  "no cell inside a $target_halo um halo ([llength $intruders]: [lrange $intruders 0 2])"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc side_of {bterm} {
  global die
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return none
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

set sides {
  {in_*}           south
  {upd_*}          south
  {dlv_*}          south
  {rel_*}          south
  {ring_clk}       west
  {ring_rst_n}     west
  {ring_in_*}      west
  {scan_in*}       west
  {ring_out_*}     east
  {scan_out*}      east
  {clk}            north
  {rst_n}          north
  {scan_clk}       north
  {scan_en}        north
  {test_mode}      north
}
set misplaced {}
set high_pins {}
set spans [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set side [side_of $bterm]
  if {$side ne $wanted} {
    lappend misplaced "$name $side"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[layer_rank $layer] > [layer_rank $target_top_layer]} {
        lappend high_pins "$name $layer"
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set group [lindex [split $name _] 0]
  if {$side eq "south" && $group in {in upd dlv rel}} {
    if {![dict exists $spans $group]} {
      dict set spans $group [list $centre $centre]
    }
    lassign [dict get $spans $group] low high
    dict set spans $group [list [expr {min($low, $centre)}] [expr {max($high, $centre)}]]
  }
  if {$side eq "north"} {
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    if {abs($centre - $middle) > $north_pin_span * $dbu} {
      lappend misplaced "$name off the north centre"
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] "pins on their sides [lrange $misplaced 0 3]"
verdict [expr {[llength $high_pins] == 0}] "pins at or below $target_top_layer [lrange $high_pins 0 3]"
set ordered 1
set previous -1
foreach group {in upd dlv rel} {
  if {![dict exists $spans $group]} {
    set ordered 0
    break
  }
  lassign [dict get $spans $group] low high
  if {$low <= $previous} {
    set ordered 0
  }
  set previous $high
}
verdict $ordered "south edge west to east: ingress, update, delivery, release"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Signal wires of a routed layout stay at or below the top layer; a placed one
# has none yet, which passes.
set high_wires 0
set file [open $::env(DEF)]
set in_nets 0
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW|FIXED|COVER) (M8|M9|Pad) } $line]} {
    incr high_wires
  }
}
close $file
verdict [expr {$high_wires == 0}] "no signal wire above $target_top_layer ($high_wires)"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# A repeater is any cell of one input and one output that holds no state:
# buffers, and inverters that the repair may also take from the logic.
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

# Chains are traced back from every scan input and from each scan_out port's
# buffer. A scan input must be reached from the QN pin of a scan flop, or from
# its scan_in port, through repeaters alone and an even number of inverters,
# so that no scan connection passes logic and every chain keeps its polarity.
# The repeaters may serve the flop's functional loads too. The answer is
# {kind object cells inverters}, where kind is port, flop, open or logic.
proc scan_source {net} {
  set cells {}
  set inverters 0
  while {$net ne "NULL"} {
    set drive [driver $net]
    if {$drive eq ""} {
      foreach bterm [$net getBTerms] {
        if {[string match scan_in* [$bterm getName]]} {
          return [list port [$bterm getName] $cells $inverters]
        }
      }
      return [list open "" $cells $inverters]
    }
    set inst [$drive getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$drive getMTerm] getName] eq "QN"} {
      return [list flop $inst $cells $inverters]
    }
    if {![repeater $inst]} {
      return [list logic $inst $cells $inverters]
    }
    if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
      incr inverters
    }
    lappend cells $inst
    set net [[signal_input $inst] getNet]
  }
  return [list open "" $cells $inverters]
}

set scan_flops 0
set plain_flops {}
set flop_list {}
foreach inst $cell_list {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    lappend flop_list $inst
  } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    set excluded 0
    foreach pattern $scan_excluded {
      set excluded [expr {$excluded || [string match $pattern [lindex [split $master _] 0]]}]
    }
    if {!$excluded} {
      lappend plain_flops [$inst getName]
    }
  }
}
verdict [expr {[llength $plain_flops] == 0}] \
  "every flop but the reset synchronizers' is a scan flop ([llength $plain_flops]: [lrange $plain_flops 0 2])"

# Link cells are the repeaters that carry a scan link alone; the others on
# a link also drive functional loads of the flop before it.
set next_of    [dict create]
set first_of   [dict create]
set open       {}
set through    {}
set inverted   {}
set forks      {}
set link_cells [dict create]
set shared     [dict create]
foreach inst $flop_list {
  lassign [scan_source [[$inst findITerm SI] getNet]] kind source cells inverters
  foreach cell $cells {
    if {[load_count [output_net $cell]] == 1} {
      dict set link_cells [$cell getName] 1
    } else {
      dict set shared [$cell getName] 1
    }
  }
  if {$inverters % 2} {
    lappend inverted [$inst getName]
  }
  if {$kind eq "open"} {
    lappend open [$inst getName]
  } elseif {$kind eq "logic"} {
    lappend through "[$inst getName] from [$source getName]"
  } elseif {$kind eq "port"} {
    if {[dict exists $first_of $source]} {
      lappend forks $source
    }
    dict set first_of $source $inst
  } else {
    if {[dict exists $next_of $source]} {
      lappend forks [$source getName]
    }
    dict set next_of $source $inst
  }
}
verdict [expr {[llength $through] == 0 && [llength $inverted] == 0}] \
  "scan inputs fed from a flop or scan_in through repeaters only, polarity kept ([llength $through] through logic, [llength $inverted] inverted [lrange [concat $through $inverted] 0 1])"
puts [format "info  %d link cells carry a scan link alone, %d repeaters on links also drive logic" \
  [dict size $link_cells] [dict size $shared]]

set lengths {}
set chained 0
set chain_faults {}
if {[llength $open]} {
  lappend chain_faults "[llength $open] scan inputs open or fed by no scan source ([lindex $open 0])"
}
if {[llength $forks]} {
  lappend chain_faults "[llength $forks] forks ([lindex $forks 0])"
}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_buffer ""
  if {$port ne "NULL" && [$port getNet] ne "NULL" && [driver [$port getNet]] ne ""} {
    set port_buffer [[driver [$port getNet]] getInst]
  }
  if {$port_buffer eq "" || ![string match $scan_port_prefix* [$port_buffer getName]]} {
    lappend chain_faults "scan_out\[$chain\] has no port buffer"
    lappend lengths 0
    continue
  }
  lassign [scan_source [[signal_input $port_buffer] getNet]] kind source cells inverters
  if {$kind ne "flop" || $inverters % 2} {
    lappend chain_faults "scan_out\[$chain\] fed by $kind, $inverters inverters"
    lappend lengths 0
    continue
  }
  set end_flop $source
  if {![dict exists $first_of "scan_in\[$chain\]"]} {
    lappend chain_faults "scan_in\[$chain\] feeds no flop"
    lappend lengths 0
    continue
  }
  set inst [dict get $first_of "scan_in\[$chain\]"]
  set length 1
  while {$inst ne $end_flop} {
    if {![dict exists $next_of $inst] || $length > $scan_flops} {
      lappend chain_faults "chain $chain breaks after $length flops"
      break
    }
    set inst [dict get $next_of $inst]
    incr length
  }
  if {$inst eq $end_flop && [regexp $sync_first_stage [$end_flop getName]]} {
    lappend chain_faults "chain $chain ends on a synchronizer"
  }
  lappend lengths $length
  incr chained $length
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {[llength $chain_faults] == 0}] "chains traced port to port [lrange $chain_faults 0 3]"
verdict [expr {$chained == $scan_flops && $scan_flops > 0}] "$chained of $scan_flops scan flops on chains"
verdict [expr {$longest - $shortest <= 1}] "chains balanced within one flop ($shortest to $longest)"

set enable_fanout 0
set enables [list [[$block findBTerm scan_en] getNet]]
set enable_sinks 0
while {[llength $enables]} {
  set net [lindex $enables 0]
  set enables [lrange $enables 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend enables [$output getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr enable_sinks
    }
  }
  set enable_fanout [expr {max($enable_fanout, $loads)}]
}
verdict [expr {$enable_sinks >= $scan_flops && $enable_fanout <= $max_fanout}] \
  "scan_en buffered as a tree ($enable_sinks scan enables, largest fanout $enable_fanout)"

puts ""
if {$failures} {
  puts "fail: $failures floorplan or scan targets missed"
  exit 1
}
puts "floorplan and scan targets met"
