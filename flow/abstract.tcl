# ==============================================================================
# abstract.tcl : LEF abstract and netlist of the routed block
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_dir $::env(VIEWS_DIR)
file mkdir $out_dir

read_db $::env(FINAL_DB)

write_verilog $out_dir/$design.v

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

# The M8 and M9 straps are both wires and supply pins. Their wires, with the
# vias up to them, are taken out of this session's copy of the layout, which
# is never saved, so that M8 and M9 hold the pins alone and the abstract does
# not block them.
set block  [ord::get_db_block]
set layers {M8 M9}
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer in $layers} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}

set pins 0
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in $layers} {
          incr pins
        }
      }
    }
  }
}
if {$pins == 0} {
  error "no supply pins on $layers"
}
puts "abstract: $pins supply pin shapes on $layers, $removed strap shapes left out"

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every layer that the block uses below M8 is blocked over the whole outline
# but for the pin openings below, so the chip routes nothing across the block
# on M1 to M7.
set run_dir $out_dir/run
file mkdir $run_dir
write_abstract_lef -bloat_occupied_layers $run_dir/bloated.lef

# ------------------------------------------------------------------------------
# Pin openings
# ------------------------------------------------------------------------------

# The writer's obstruction also covers the signal pins, and the chip's router
# then finds no access to them. Each pin is opened on its own layer by one
# track pitch on every side, clipped to the outline.
set die [$block getDieArea]
set width  [$die dx]
set height [$die dy]
array set openings {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getName] in {VDD VSS}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set pitch [$layer getPitch]
      lappend openings([$layer getName]) [list \
        [expr {max(0, [$box xMin] - $pitch)}] [expr {max(0, [$box yMin] - $pitch)}] \
        [expr {min($width, [$box xMax] + $pitch)}] [expr {min($height, [$box yMax] + $pitch)}] \
        [[$bterm getNet] getName]]
    }
  }
}

# An opening must expose no metal but its own net's, so every wire, via,
# strap and cell that comes as close to the edge is held against them.
set band 0
foreach {layer boxes} [array get openings] {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set band [expr {max($band, min($y2, $height - $y1, $x2, $width - $x1))}]
  }
}
proc near_edge {x1 y1 x2 y2} {
  global band width height
  expr {$x1 < $band || $y1 < $band || $x2 > $width - $band || $y2 > $height - $band}
}
proc exposed {layer net x1 y1 x2 y2} {
  global openings
  if {![info exists openings($layer)]} {
    return 0
  }
  foreach box $openings($layer) {
    lassign $box left bottom right top owner
    if {$owner ne $net && $x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
      puts "abstract: $net on $layer at ($x1 $y1 $x2 $y2) lies in the opening of $owner"
      return 1
    }
  }
  return 0
}

set faults 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {![near_edge {*}$box]} {
      continue
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      incr faults [exposed $layer $name {*}$box]
    }
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![$box isVia] && [near_edge {*}$rect]} {
        incr faults [exposed [[$box getTechLayer] getName] $net {*}$rect]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[near_edge {*}$rect]} {
    foreach layer [array names openings] {
      incr faults [exposed $layer [$inst getName] {*}$rect]
    }
  }
}
if {$faults} {
  error "abstract: $faults shapes of other nets lie in pin openings"
}

# Rectangles of the outline less the openings, in bands across the layer's
# routing direction, so that each band is split only where a pin lies.
proc outline_less {width height boxes vertical} {
  if {!$vertical} {
    set boxes [lmap box $boxes {lassign $box x1 y1 x2 y2; list $y1 $x1 $y2 $x2}]
    lassign [list $height $width] width height
  }
  set cuts [list 0 $height]
  foreach box $boxes {
    lappend cuts [lindex $box 1] [lindex $box 3]
  }
  set cuts [lsort -integer -unique $cuts]
  set bands {}
  foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$y1 <= $low && $y2 >= $high} {
        lappend spans [list $x1 $x2]
      }
    }
    set free {}
    set x 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend free [list $x $x1]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < $width} {
      lappend free [list $x $width]
    }
    if {[llength $bands] && [lindex $bands end 2] eq $free} {
      lset bands end 1 $high
    } else {
      lappend bands [list $low $high $free]
    }
  }
  set rects {}
  foreach band $bands {
    lassign $band low high free
    foreach span $free {
      lassign $span x1 x2
      lappend rects [expr {$vertical ? [list $x1 $low $x2 $high] : [list $low $x1 $high $x2]}]
    }
  }
  return $rects
}

# The writer's OBS block gives each layer one rectangle over the outline. It is
# written again with the openings cut out of the pin layers.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set outline [format "     RECT  0 0 %s %s ;" [microns $width] [microns $height]]
set in  [open $run_dir/bloated.lef]
set out [open $out_dir/$design.lef w]
set section ""
set opened 0
while {[gets $in line] >= 0} {
  if {$line eq "  OBS"} {
    set section obs
  } elseif {$section eq "obs" && $line eq "  END"} {
    set section ""
  } elseif {$section eq "obs" && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
    puts $out $line
    if {[gets $in line] < 0 || $line ne $outline} {
      error "abstract: the obstruction on $layer is not the outline: $line"
    }
    if {[info exists openings($layer)]} {
      set vertical [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}]
      foreach rect [outline_less $width $height $openings($layer) $vertical] {
        puts $out "     RECT  [join [lmap value $rect {microns $value}]] ;"
      }
      incr opened [llength $openings($layer)]
    } else {
      puts $out $line
    }
    continue
  } elseif {$section eq "obs"} {
    error "abstract: unexpected line in the obstructions: $line"
  }
  puts $out $line
}
close $in
close $out
set pin_shapes [tcl::mathop::+ {*}[lmap {layer boxes} [array get openings] {llength $boxes}]]
if {$opened != $pin_shapes} {
  error "abstract: $opened of $pin_shapes pin openings written"
}
puts "abstract: [join [lmap {layer boxes} [array get openings] {string cat [llength $boxes] " openings on " $layer}] {, }]"
